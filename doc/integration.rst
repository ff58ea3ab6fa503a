Elder-L2IF integration notes
============================

``elder_l2if`` is one flat ASAP7 block, 210.06 by 105.03 um, placed once per
core between the core's load-store unit on its west edge and the L2 mesh stop
on its east edge. It runs on ``l2_clk`` at 900 MHz (1000 MHz in the grade at
the end of these notes), with only the write side of its request FIFO on the
asynchronous ``core_clk``. It contains about 53,000
placed instances and 8 register-file macros, and routes its signals on M2 to M7
below a power mesh on M8 and M9.

Views
-----

``make views`` writes the timing and abstract views under ``build/views`` from
the routed database, and ``make gds`` writes the layout under ``build/route``.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - view
     - file
     - note
   * - layout
     - ``build/route/elder_l2if.gds``
     - the register files have no layout in the kit and stay empty cells
   * - abstract
     - ``elder_l2if.lef``
     - pins, supply pins on M9, obstructions
   * - netlist
     - ``elder_l2if.v``
     - without taps and fill
   * - timing models
     - ``elder_l2if_SS.lib``, ``elder_l2if_TT.lib``, ``elder_l2if_FF.lib``
     - functional mode, one corner each, without the input driving cell
   * - parasitics
     - ``elder_l2if_SS.spef``, ``elder_l2if_TT.spef``, ``elder_l2if_FF.spef``
     - one per corner
   * - constraints
     - ``elder_l2if.func.sdc``, ``elder_l2if.capture.sdc``,
       ``elder_l2if.shift.sdc``
     - one per mode
   * - pin order
     - ``elder_l2if.pins``
     - port, edge, layer and centre of each pin in um

The register files have a typical timing view only. Their arcs carry a 10%
derate, and every timing figure that rests on them is an estimate.

Pins and edges
--------------

Signal pins sit on the die edge in bus order, most significant bit first from
north to south, alternating between M4 and M6 along the west and east edges.
Each edge keeps 3 um clear at its corners. The clock and reset of each side sit
at mid-height, and the scan pins are spread along the south edge clear of the
south register files.

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 60

   * - edge
     - layers
     - position
     - ports, in order
   * - west
     - M4, M6
     - north half
     - ``core_req_data``, ``core_req_be``, ``core_req_ra``, ``core_req_ttype``,
       ``core_req_thread``, ``core_req_tag``, ``core_req_len``,
       ``core_req_wimg``, ``core_req_user``, ``core_req_endian``,
       ``core_req_hwsync``, ``core_req_valid``, ``core_req_ready``
   * - west
     - M6, M4
     - mid-height
     - ``core_clk`` (y = 49.81 um), ``core_rst_n`` (y = 49.31 um)
   * - west
     - M4, M6
     - south half
     - ``core_ret_stall``, ``core_ret_valid``, ``core_ret_kind``,
       ``core_ret_tag``, ``core_ret_thread``, ``core_ret_beat``,
       ``core_ret_crit``, ``core_ret_ce``, ``core_ret_ue``, ``core_ret_pass``,
       ``core_ret_data``
   * - east
     - M4, M6
     - north half
     - ``l2_req_data``, ``l2_req_be``, ``l2_req_ra``, ``l2_req_ttype``,
       ``l2_req_thread``, ``l2_req_tag``, ``l2_req_len``, ``l2_req_wimg``,
       ``l2_req_user``, ``l2_req_endian``, ``l2_req_hwsync``, ``l2_req_beat``,
       ``l2_req_valid``,
       ``l2_stat_ld_pop``, ``l2_stat_st_pop``, ``l2_stat_stcx_done``,
       ``l2_stat_stcx_pass``, ``l2_stat_sync_ack``, ``l2_stat_inv_valid``,
       ``l2_stat_inv_addr``
   * - east
     - M6, M4
     - mid-height
     - ``l2_clk`` (y = 49.81 um), ``l2_rst_n`` (y = 49.31 um)
   * - east
     - M4, M6
     - south half
     - ``l2_ret_valid``, ``l2_ret_cfg``, ``l2_ret_tag``, ``l2_ret_beat``,
       ``l2_ret_crit``, ``l2_ret_check``, ``l2_ret_data``
   * - south
     - M5
     - west to east
     - ``scan_in[i]`` and ``scan_out[i]`` in pairs from chain 0, with
       ``scan_en`` and ``test_mode`` between chains 7 and 8

The west edge has 361 pins, the east edge 421 and the south edge 34.

Port timing
-----------

Every port is registered at the block edge. The budgets below are counted from
the mean clock arrival at the port registers, and the clock tree keeps every
port register within 30 ps of that mean.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - ports
     - clock
     - budget in and out
     - load on outputs
   * - ``core_req_*`` and ``core_req_ready``
     - ``core_clk``
     - 400 ps
     - 2 fF
   * - ``core_ret_*`` and ``core_ret_stall``
     - ``l2_clk``
     - 400 ps
     - 2 fF
   * - ``l2_req_*``, ``l2_ret_*``, ``l2_stat_*``
     - ``l2_clk``
     - 550 ps
     - 4 fF

Note that the core return port and ``core_ret_stall`` run on ``l2_clk``. The
core's return FIFO is written on ``l2_clk`` and crosses into the core's clock
on its own side.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - clock
     - period
     - use
   * - ``l2_clk``
     - 1111 ps, 10 ns in test
     - everything but the FIFO write side
   * - ``core_clk``
     - 1000 ps (up to 1.0 GHz), 10 ns in test
     - FIFO write side only, asynchronous to ``l2_clk`` in operation and in
       phase with it in test

Both resets are active low, may be asserted at any time, and are released
through a two-flop synchronizer in each domain. The constraints keep the
spread of an assertion across the block within one ``core_clk`` period.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - reset
     - alone
     - first cycles after its release
   * - ``l2_rst_n``
     - Clears the store and load queues, the request stage, credits,
       reservations, configuration and both port registers. The FIFO and the
       record of work owed to the core survive, with the stcx results and sync
       acknowledges given up to the edge at which the reset is first seen.
       After the release each live load gets its missing beats as lost beats
       (``core_ret_ue`` set), each stcx without a result fails and each sync
       completes.
     - Released before ``l2_clk`` edge *k*, the L2 domain leaves reset at
       edge *k+2*. Inputs at the L2 ports are taken from that edge, the third
       after the release, and FIFO reads start in cycle *k+2*.
   * - ``core_rst_n``
     - Empties the FIFO and drops ``core_req_ready`` at once. Stores already
       read still drain. Loads, stcx and syncs read before the reset become
       orphans whose answers are absorbed, and a new load with an orphan's tag
       waits until the orphan's last beat. Transfers already selected still
       reach the core port, so ``core_rst_n`` is held low for at least five
       ``l2_clk`` cycles.
     - Released before ``core_clk`` edge *j*, ``core_req_ready`` can first
       be high after edge *j+2*, so the first request is taken at edge *j+3*.
       The L2 side reads the FIFO only after it has seen the core side leave
       reset.

At power-up both resets must be asserted together, because the record of work
owed to the core has no reset of its own. While the L2 domain is in reset
``l2_req_valid`` and ``core_ret_valid`` stay low, inputs at the L2 ports are
ignored and ``core_ret_stall`` is taken as high. ``core_req_ready`` is low
while the core domain is in reset and does not depend on ``l2_rst_n``.

The core's obligations
----------------------

* Back-invalidates are not forwarded on the core return port. The core takes
  them from its own connection to ``l2_stat_inv_valid`` and
  ``l2_stat_inv_addr``, matches them against its outstanding loads, and uses
  but does not install a line that was invalidated while its load was
  outstanding.
* The core treats its own younger stores to the line of an outstanding load
  like back-invalidates. Such a store can reach the L2 once the unit has the
  whole line, before the core has all of its beats.
* The core issues no LARX while a stcx of the same thread is outstanding. A
  LARX sent while the stcx waits in the store queue reaches the L2 first and
  moves the L2's reservation, so the stcx fails there.
* The core raises ``core_ret_stall`` with room for two more transfers. Stall
  high in cycle *n* stops selection from cycle *n+1*, and transfers still
  arrive in cycles *n+1* and *n+2*.
* Stores of one thread to different granules can reach the L2 out of program
  order through gathering. The core orders them with a sync where it needs to.

The L2's obligations
--------------------

* The L2 returns exactly one pop for every request: ``l2_stat_ld_pop`` for a
  load and ``l2_stat_st_pop`` for a store, stcx or sync. Both credit counts
  start at 16 after an L2 reset, so the full drain rate needs the pop round
  trip within 32 cycles. A pop may come before or after the answer to the
  same request.
* A pop means that the L2 has ordered the request. A load sent after a store's
  pop must read that store, because the unit holds an overlapping load only
  until the store's pop.
* The L2 returns each of the four beats of a sent load exactly once, in any
  order, and flags at most one beat of each line critical. Results pass only
  non-critical beats, so an L2 that flagged every beat would keep stcx results
  and sync-done returns from the core.
* The L2 pops store, stcx and sync entries in the order in which it received
  them, because a pop retires the entry at the unit's retire pointer.
* The L2 decides every stcx that it receives with its own reservation, set by
  the LARX read and cleared by any other writer of the line. The unit's check
  cannot see a back-invalidate still on its way. It saves the trip for a stcx
  that would fail, and can also fail one whose LARX had not reached the L2 when
  a store of another thread or a back-invalidate of its line was applied. A
  HWSYNC has the code of a stcx, and the L2 tells them apart by
  ``l2_req_hwsync`` on the header beat.
* The L2 does not perform a stcx whose result it has not sent when its reset is
  asserted, because the unit fails every stcx without a result.
* The L2 sends nothing before the third ``l2_clk`` edge after ``l2_rst_n``
  rises. Configuration packets (``l2_ret_valid`` with ``l2_ret_cfg``) act from
  the second cycle after they are at the port.

Routing above the block
-----------------------

* M7 is vertical. Every third M7 track (index 2, 5, 8 and so on, at
  x = 0.144 + 0.192·n um) is kept free over the full die height for the top
  level's feedthroughs, 1,032 of the block's 3,097 tracks. In the block's
  database each is a routing obstruction one wire wide, and no supply shape
  crosses one. The abstract that ``make views`` writes covers the rest of M7
  with obstructions and leaves each reserved track open, with the layer's
  spacing on both sides, so the top-level router can use those tracks and no
  other M7 space over the block.
* M8 and M9 carry power only. M8 straps are 0.12 um wide at a 10.8 um pitch,
  and M9 straps are 1.6 um wide, with 18 of each net at an 11.52 um pitch
  over the full die height.
* The block's supply pins are its M9 straps (``VDD`` and ``VSS``). They run
  the full die height, so the top's grid can join them over the block or at
  its north and south edges.

Static IR drop
--------------

The specification's limit is 3% per rail, with each register file taken at
3 mW. The block's own drop, from its M9 pins to the rails, adds to the top's
drop from the bumps to those pins, so the 3% is shared between the two
levels. Run 15 measured 2.40% on VDD and 1.84% on VSS from the block's pins,
with the register files at 8 mW each (the 3 mW on top of their Liberty
clock-pin power), so the top keeps its own drop to the block's pins within
0.6% on VDD.

Test
----

All flops but the 6 reset-synchronizer flops are scan flops. The register
files are not in the chains.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - port
     - use
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains, each within one clock domain: chains 0 and 1 on
       ``core_clk`` (965 flops each in the last stitched netlist) and chains
       2 to 15 on ``l2_clk`` (814 or 815 flops)
   * - ``scan_en``
     - selects the chain inputs and holds every clock gate open
   * - ``test_mode``
     - bypasses the reset synchronizers, so that ``l2_rst_n`` and
       ``core_rst_n`` act directly on the registers

Shift and capture run both clocks at 10 ns in phase, with a 3 ns budget on
every test port. In operation ``scan_en`` and ``test_mode`` must be tied low.
The functional constraints give the scan ports four-cycle paths, which hold
only while both are low.

Revision B
----------

Revision B is the functional ECO of the aged store-queue entry, built from the
routed revision A database (``make eco``), with its layout and views under
``build/eco`` (``make eco-gds eco-views``). The two revisions differ as
follows.

* Ports, pins, pin order, outline, supply pins and the reserved M7 tracks are
  the same. The abstract, the pin order and the constraints of each mode can
  serve both.
* At the ports only the order of the L2 requests can differ: an entry at the
  drain pointer that has waited 16 counted cycles takes no more gathers, so a
  store stream to one granule sends one entry every 18 cycles instead of
  holding the drain. Every other request, answer and status is the same, as the
  Revision B section of the interface specification gives it.
* Timing: 102 cells are added, none moved, and the clock tree is that of
  revision A with five more sinks on three of its ``l2_clk`` leaves (run
  46). The port budgets and clock arrivals at the port registers are
  unchanged, so the timing models of the two revisions differ only inside
  the store queue. Use each revision's own Liberty and SPEF.
* Test: one ``l2_clk`` chain is five flops longer (819 instead of 814), so its
  patterns must be generated again for revision B. The chain files are
  ``build/place/elder_l2if.scan_chains`` and ``build/eco/elder_l2if.scan_chains``.

The 1000 MHz grade
------------------

The grade runs ``l2_clk`` at 1000 ps, the DDR5-8000 rate over eight, and is
built from synthesis with revision B's function (``make grade-route``), with
its layout under ``build/grade/route`` and its views under
``build/grade/views`` (``make grade-gds grade-views``). It takes the same slot
of the top level. Against revision B it differs as follows.

* Ports, pins, pin order, outline, supply pins and the reserved M7 tracks are
  the same, and sign-off's frozen check holds them to revision A's final DEF.
  The grade's own abstract and pin order are written all the same.
* At the ports the grade is cycle for cycle revision B. Its only RTL change
  is a synthesis attribute (the record of RTL restructurings, The 1000 MHz
  grade). FIFO read to L2 port takes 4 cycles for a load and 5 for a store,
  and a critical beat reaches the core port in 4, as in revision B.
* Timing: use the grade's own Liberty, SPEF and constraints. The outside
  budgets stay at 400 ps on the core side and 550 ps on the L2 side, so the
  L2 ports keep 111 ps less inside the block than in revision B. The
  constraints bound both Gray pointers and the FIFO storage paths at 800 ps
  in place of 1000 ps. The mean ``l2_clk`` arrival at the registers is
  266 ps at SS and 159 ps at FF, against 277 ps and 169 ps in revisions A
  and B (run 46), so a top level balanced to the released latency sees the
  grade 10 to 11 ps early.
* Margins at sign-off (run 46): setup +25.2 ps at SS on the SEC-DED flags,
  hold +6.3 ps at FF on the core request input ``core_req_ttype[2]``, and
  the L2 request outputs +140.1 ps at SS.
* Test: placement and the chains are rebuilt, with the same 16 chains and
  their clock domains (13,341 stages in all in run 46). Patterns must be
  generated from the grade's chain file,
  ``build/grade/place/elder_l2if.scan_chains``.
* Static IR drop from the block's pins is 2.07% on VDD and 1.96% on VSS
  (run 46), so the top keeps its own drop to the grade's pins within 0.9% on
  VDD. Power at TT on the workload is 81.0 mW.

The low-power build of revision B
---------------------------------

The low-power build is revision B's function at the released clocks with
every SRAM clock pin behind a gate of its own, built from synthesis
(``make lp-route``), with its layout under ``build/lp/route`` and its views
under ``build/lp/views`` (``make lp-gds lp-views``). It takes the same slot of
the top level. Against revision B it differs as follows.

* Ports, pins, pin order, outline, supply pins and the reserved M7 tracks are
  the same, and sign-off's frozen check holds them to revision A's final DEF.
  At the ports the build is cycle for cycle revision B: the gates take away
  only SRAM clock edges whose enable is low (the record of RTL
  restructurings, The low-power build).
* Clock tree: each SRAM clock pin is driven by an SLVT ``ICGx5`` beside the
  SRAM, on its own row, fed by the row buffer that drove revision B's branch
  buffers. The gates are sinks of the ``l2_clk`` tree and are held open by
  ``scan_en`` in shift, so the SRAMs see every shift clock as before. The
  SRAM pins stand at least 64.7 ps ahead of the register mean at FF. The
  mean ``l2_clk`` arrival at the registers is 263 ps at SS and 158 ps at FF,
  against 277 ps and 169 ps in revisions A and B (run 46).
* Timing: use the build's own Liberty, SPEF and constraints. The constraints
  are revision B's with both Gray pointers and the FIFO storage paths bounded
  at 800 ps in place of 1000 ps. The 16 gate enables are timed against the
  gates' setup at their own clock pins.
* Test: placement and the chains are rebuilt, with the same 16 chains and
  their clock domains. Patterns must be generated from the build's chain
  file, ``build/lp/place/elder_l2if.scan_chains``.
* Margins at sign-off (run 46): setup +56.6 ps at SS on the SEC-DED flags,
  the SRAM gate enables +83.3 ps at worst, and hold +6.4 ps at FF on the
  core request input ``core_req_user[2]``, with the specified ``BUFx4``
  driving the ports. The FF view, timed with no driving cell on the ports,
  gives -6.5 ps at a core request input register, so the top must time those
  inputs with their real driver.
* Power at TT on the workload is 50.1 mW against revision B's 75.2 mW (run
  46). Static IR drop from the block's pins is 1.15% on VDD and 1.70% on VSS,
  so the top's share of the 3% is larger than for revision B.

Revision C
----------

Revision C adds the invalidate granule, a configuration bit with which
back-invalidates clear the unit's reservations by 128-byte line, the line on
which the mesh L2 keeps reservations and coherence (the interface
specification, Revision C). It is made as a metal-only ECO on the routed
database of the low-power build, which is the tapeout base and carries spare
cells, and it is signed off by its own configuration. It takes the same slot of
the top level. Against the low-power build it differs as follows.

* Clocks, modes, port prefixes, ports, pins, pin order, outline and SRAMs are
  revision A's, and placement is the low-power build's.
* Nothing differs at the ports. The timing views have the same shape, and the
  timing at the ports is unchanged.
* The configuration packet has one more bit, ``data[24]``, which is 0 after
  the L2 reset. While it is 0 the block behaves exactly as the low-power build.
  While it is 1, ``l2_stat_inv_addr[0]`` takes no part in any back-invalidate
  compare.

Obligations of the L2 and the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The release 1.2 specification ignored ``data[24]``, and the bit is now
  reserved for the invalidate granule. An L2 built to release 1.2 must send it
  as 0, and the block then behaves exactly as release 1.2's low-power build.
* The bit loads like the other configuration registers and is used from the
  second cycle after the packet is at the port. The L2 reset clears it, and
  the L2 must send it again to set it.
* The L2 still decides every stcx that it receives, and the bit saves L2
  bandwidth rather than correcting anything. With the bit 0, the unit keeps
  reservations of the other half that the mesh L2 has already dropped and
  sends stcx that are sure to fail, which shows in lock loops.
* With the bit set, the core must match back-invalidates against its
  outstanding loads and its L1 by 128-byte line too. The core takes them from
  its own connection to the status channel and never sees the configuration
  packet. The chip therefore sets the core's matching from the chip's
  configuration at the same time as it sets the bit.
* For example, with the bit set, a core load of one half of line X is
  outstanding when the L2 sends one back-invalidate for X that names the other
  half. The unit clears the reservations of both halves, but a core that
  matches by 64-byte line installs a stale line.

Spare cells after revision C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision C used 11 of the base's 480 spare gates and flops, in three
clusters, and left 469 of them beside the 48 tie cells. The NOR2 column counts
both drives (two NOR2x1 and one NOR2x2 in a full cluster). Clusters are named
``spare_ROW_COLUMN``, rows 0 to 2 from south to north (y = 16, 52 and 88 um)
and columns 0 to 7 from west to east (x = 10 to 199 um, 27 um apart). The
table comes from the ECO stage's record of run 29, and the ECO of run 46
used the same 11 spares.

.. list-table::
   :header-rows: 1

   * - cluster
     - clock
     - spare flops
     - NAND2
     - NOR2
     - INV
     - AOI22
     - OAI22
     - AO22
     - XOR2
     - XNOR2
     - BUFx4
     - hold buffer
   * - ``spare_0_7``
     - l2_clk
     - 2
     - 2
     - 1
     - 1
     - 1
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1
   * - ``spare_1_6``
     - l2_clk
     - 2
     - 2
     - 2
     - 3
     - 2
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1
   * - ``spare_1_7``
     - l2_clk
     - 1
     - 2
     - 2
     - 0
     - 2
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1
   * - each of the other 21
     - ``l2_clk``, ``core_clk`` in column 0
     - 2
     - 2
     - 3
     - 3
     - 2
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1

The compact build
-----------------

The compact build is revision C's function in a smaller slot of the top
level, 188.46 by 94.23 um (17,759 um2) against 210.06 by 105.03 um, built
again from synthesis at 60% utilization at the floorplan. It is a new tapeout
base with its own spare cells, and it is signed off by its own configuration.
Its views are made by ``make compact-views`` into ``build/compact/views``,
with the same files as the other builds. Against revision C it differs as
follows.

* Clocks, modes, port prefixes, ports, pin order and SRAMs are revision A's,
  and the function, the configuration bit ``data[24]`` included, is revision
  C's. Obligations of the L2 and the core are those of revision C.
* The outline, the pin positions, the supply pins, placement, clock tree and
  routing are new, and so are the timing views.

Pins along the shorter edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bus keeps its edge, layer alternation (M4 and M6) and order, and each
group is spread over its half of the edge as before, so every pin moves
towards the middle of its edge. ``build/compact/views/elder_l2if.pins`` gives
each pin's position. The main groups lie as follows (y from the south edge).

.. list-table::
   :header-rows: 1

   * - edge
     - group
     - pins
     - y
   * - west
     - ``core_req_data``
     - 128
     - 65.55 to 91.12 um
   * - west
     - ``core_req_be`` to ``core_req_ready``
     - 86
     - 48.21 to 65.34 um
   * - west
     - ``core_clk``, ``core_rst_n``
     - 2
     - 47.38 and 46.86 um
   * - west
     - ``core_ret_stall`` to ``core_ret_pass``
     - 17
     - 41.20 to 45.95 um
   * - west
     - ``core_ret_data``
     - 128
     - 3.13 to 40.91 um
   * - east
     - ``l2_req_data``
     - 128
     - 70.48 to 91.16 um
   * - east
     - ``l2_req_be`` to ``l2_stat_inv_addr``
     - 137
     - 48.20 to 70.33 um
   * - east
     - ``l2_clk``, ``l2_rst_n``
     - 2
     - 47.38 and 46.86 um
   * - east
     - ``l2_ret_valid`` to ``l2_ret_check``
     - 26
     - 38.99 to 46.00 um
   * - east
     - ``l2_ret_data``
     - 128
     - 3.15 to 38.70 um
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 34
     - x = 5.24 to 183.23 um

Pins stand 0.29 to 0.34 um apart on each layer of the east edge and 0.38 to
0.45 um apart on the west edge. The top's bus routing into the block must
therefore narrow by about 10% against revision C's.

Supply pins
~~~~~~~~~~~

The supply pins are the block's M9 straps, 1.6 um wide and full height: 16
for ``VDD`` with centres at x = 5.776 + 11.52k um and 16 for ``VSS`` at x =
11.536 + 11.52k um (k = 0 to 15). The top's bumps or straps must land on
them, as in the other builds, and the drop that sign-off reports is the
block's own share.

Spare cells
~~~~~~~~~~~

The build carries the base's mix of spares (22 cells a cluster, 528 in all, 48
of them flops) on a grid of eight columns and three rows derived from the
core. Clusters are named ``spare_ROW_COLUMN``, rows 0 to 2 from south to north
(y = 16.43, 47.12 and 77.81 um) and columns 0 to 7 from west to east (x =
12.72 to 175.74 um, 23.29 um apart). A cluster that meets an SRAM stands
beside it. Every placed cell is within 20.7 um of a cluster (``make
compact-spares``, run 46). Column 0 clocks its flops from ``core_clk`` and the
others from ``l2_clk``, and every spare flop is in a scan chain. All 480 spare
gates and flops are free for the next change.

From release 1.5 the build also carries loop clusters for a one-cell change on
the compare-and-enter loop, named ``spare_loop_N``, 36 of them on release
1.7's layout (run 46). Each holds a NAND2x2, a NOR2x2, an INVx3, an AOI22x1,
an OAI22x1 and an AO22x2 with a TIEHI and a TIELO (288 cells), every input on
the cluster's ties (nets ``spare_loop_N_one`` and ``spare_loop_N_zero``) and
every output open. The stage puts them next to the loop endpoints that the
grid does not reach, so that every loop endpoint has a spare of each of the
six kinds within 12 um in Manhattan distance (farthest 11.5 um, ``make
compact-spares``). Grid and loop spares together are 816 cells, 1.53% of the
placed cells.

.. list-table:: Loop clusters on the routed layout of release 1.7 (run 46), the mean of each cluster's cell positions (um)
   :header-rows: 1

   * - clusters
     - centres
   * - 0 to 11
     - (19.1, 33.4) (32.1, 32.4) (92.5, 28.8) (72.1, 25.5) (118.9, 29.6)
       (48.1, 25.2) (9.0, 31.1) (25.5, 38.0) (46.8, 38.7) (62.0, 33.6)
       (23.0, 23.5) (97.0, 35.9)
   * - 12 to 23
     - (80.6, 33.8) (70.2, 12.9) (39.1, 30.1) (124.5, 32.4) (95.2, 10.2)
       (8.8, 37.9) (50.3, 13.6) (69.3, 37.3) (46.7, 59.2) (57.6, 32.9)
       (172.3, 29.9) (9.7, 24.9)
   * - 24 to 35
     - (90.8, 34.7) (66.9, 25.7) (90.0, 28.8) (116.8, 30.1) (139.7, 42.3)
       (49.1, 37.7) (55.9, 61.5) (67.3, 56.4) (92.5, 54.9) (128.1, 31.8)
       (164.8, 40.7) (134.2, 87.4)

Every spare cell with its cluster, kind and centre is in
``doc/compact_spare_map.csv``, which ``make compact-spare-map`` writes from
the routed DEF. For a change on a loop endpoint, take the nearest spare of the
kind needed and measure it with ``make compact-spare-cost`` first. One cell
within about 6 um costs at most 57 ps on placement estimates (release 1.5's
layout). Farther out, some endpoints cost up to 81 ps (run 46), which the
routed loop's least slack, 73.6 ps at the gather endpoints and in the stcx
cone, does not cover everywhere. The plan's section on the tapeout of
the compact base gives the measurements.

Timing models
-------------

The chip times its copies of the block with the Liberty model in each
configuration's view folder. The model is written for one corner per session,
in functional mode, from the routed database with its own extracted
parasitics and from the constraints without ``set_driving_cell``. It holds
the block's clock insertion delay in every arc and no timing derate.

``make model-compare`` (and the ``eco-``, ``grade-``, ``lp-``, ``revc-`` and
``compact-`` targets) times every model against the flat routed netlist and
the SPEF of the same corner. The model is timed as the only instance of a
generated top whose ports are wired straight to it. Both sides read the same
port constraints, the block's own with every budget counted from the clock
port. The flat netlist is timed once with the derates off and once with them
on. A model passes when it agrees with the flat timing within 2 ps at every
check with the derates off, and when, with the derates on in the flat timing
and the margins below added to the model, it is never optimistic. Every data
port is compared, 435 inputs (setup and hold) and 375 outputs (late and early
arrival), 1,620 checks in all.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The derates. The block's constraints apply 5% OCV to cells and nets and 10%
  to the register files. The views remove them before the model is written,
  because the timer would otherwise put them on the input check arcs but not
  on the clock-to-output arcs, and a top with OCV would derate the inputs
  twice. The top restores them with the margins below.
* The test modes. Capture and shift are not modelled. The top must time scan
  with the flat netlist and the ``capture`` and ``shift`` constraints of the
  view folder.
* The driving cell. The top times its own drivers into the block's pins.
* Accurate register-file timing. The register files have a typical view only,
  which stands in at SS and FF in the block and so in the models.
* The reset bound. Both resets have only ``set_max_delay 1000
  -ignore_clock_latency`` and no input delay, and part of that bound ends at
  gates with no timing check, which a Liberty model cannot hold. It is signed
  off in the block. ``core_rst_n``, ``l2_rst_n``, ``scan_en`` and
  ``test_mode`` are counted as unconstrained in the comparison.
* Bounds that ignore clock latency. The model cannot take the insertion delay
  out of its arcs, so the two clock-crossing bounds are counted from the clock
  port on both sides.

Margins at the chip's top
~~~~~~~~~~~~~~~~~~~~~~~~~

The top must add these margins at every instance of every configuration's
model.

.. list-table::
   :header-rows: 1

   * - corner
     - input setup and hold
     - output setup
     - output hold
   * - SS
     - 28 ps
     - 5% of the late clock-to-output arc, plus 0.5 ps
     - 5% of the early clock-to-output arc, plus 0.5 ps
   * - FF
     - 16 ps
     - 5% of the late clock-to-output arc, plus 0.5 ps
     - 5% of the early clock-to-output arc, plus 0.5 ps

At an output the derate lengthens both the insertion delay and the path
behind the register by 5%, so it moves the clock-to-output arc by 5% of its
length. The outputs needed between 4.80% and 5.00%. A top that applies 1.05
late and 0.95 early to the cell delays of every cell, the block's instances
included, gives this share without a further command. The 0.5 ps covers the
two decimals of the model's tables.

At an input the derate lengthens the data path from the port to its register
and shortens the capture clock's insertion delay (the other way round for
hold). The check arc holds the difference of the two while the derate acts
on their sum, so the margin is a fixed figure, and the input checks must not
be derated again with ``-cell_check``. The largest sum is at
``core_req_valid``, 285 ps of data path and 255 ps of ``core_clk`` insertion at
SS in revision A, whose 5% is 27.0 ps, and 142 and 156 ps at FF, or 14.9 ps.
The worst input over all configurations needed 26.97 ps at SS and 14.92 ps at
FF, rounded up to 28 and 16 ps. The top can apply the input margin as a
reduction of the setup and hold slack at each input pin of the instance.

Results
~~~~~~~

The difference is the model's slack less the flat slack with the derates off.
The pessimism is the flat slack with the derates on less the model's slack
with the margins, over all 1,620 checks. No check was optimistic, and every
row compared 435 inputs and 375 outputs with 4 ports unconstrained. The
figures are those of release 1.7's run (run 46) on the layouts that it built.

.. list-table::
   :header-rows: 1

   * - target
     - corner
     - worst difference, derates off
     - worst pessimism, derates on
     - median pessimism
   * - ``model-compare``
     - SS
     - -0.68 ps (``core_ret_data[82]`` setup)
     - 12.12 ps (``core_req_len[2]`` setup)
     - 8.75 ps
   * - ``model-compare``
     - FF
     - -0.43 ps (``core_ret_tag[1]`` setup)
     - 6.84 ps (``core_req_ra[3]`` setup)
     - 4.77 ps
   * - ``eco-model-compare``
     - SS
     - -0.68 ps (``core_ret_data[82]`` setup)
     - 12.12 ps (``core_req_len[2]`` setup)
     - 8.75 ps
   * - ``eco-model-compare``
     - FF
     - -0.44 ps (``l2_req_data[18]`` setup)
     - 6.84 ps (``core_req_ra[3]`` setup)
     - 4.77 ps
   * - ``grade-model-compare``
     - SS
     - -0.67 ps (``core_ret_data[102]`` setup)
     - 12.06 ps (``l2_stat_inv_addr[22]`` hold)
     - 8.52 ps
   * - ``grade-model-compare``
     - FF
     - -0.56 ps (``core_ret_data[116]`` setup)
     - 6.45 ps (``l2_ret_data[126]`` setup)
     - 4.65 ps
   * - ``lp-model-compare``
     - SS
     - -0.93 ps (``core_ret_data[112]`` setup)
     - 12.91 ps (``core_req_user[2]`` setup)
     - 9.03 ps
   * - ``lp-model-compare``
     - FF
     - -0.41 ps (``core_ret_data[26]`` setup)
     - 6.67 ps (``l2_ret_data[109]`` setup)
     - 4.91 ps
   * - ``revc-model-compare``
     - SS
     - -0.93 ps (``core_ret_data[112]`` setup)
     - 12.91 ps (``core_req_user[2]`` setup)
     - 9.03 ps
   * - ``revc-model-compare``
     - FF
     - -0.41 ps (``core_ret_data[127]`` setup)
     - 6.66 ps (``l2_ret_data[109]`` setup)
     - 4.91 ps
   * - ``compact-model-compare``
     - SS
     - -0.92 ps (``core_ret_data[90]`` setup)
     - 12.47 ps (``l2_stat_inv_addr[26]`` hold)
     - 7.95 ps
   * - ``compact-model-compare``
     - FF
     - -0.41 ps (``core_ret_beat[0]`` setup)
     - 6.53 ps (``scan_in[6]`` setup)
     - 4.32 ps

The pessimism lies almost entirely at the inputs. ``make
model-compare-selftest`` compares revision A at SS with two faulty models, its
own with the clock arcs of ``l2_req_valid`` 10 ps late (rejected at that port,
-10.33 ps) and the FF model (rejected at 1,600 checks), in run 46.
