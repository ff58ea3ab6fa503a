Elder-L2IF plan
===============

Elder-L2IF is the core-to-L2 interface unit of a 48-core server processor,
one unit per SMT4 core. It takes the core's loads, stores, larx and stcx pairs
and sync barriers through an asynchronous FIFO, orders them against each other
in a store queue and a load queue, gathers stores into 32-byte granules, and
sends them to the L2 over a credit channel. Load lines come back into
ECC-protected SRAM and leave for the core one 128-bit beat per cycle. The block
is one flat ASAP7 level named ``elder_l2if`` of about 53,000 placed instances
and 8 SRAM macros, clocked at 900 MHz on the L2 side. What is seen at its ports
is given in the Elder-L2IF interface specification, and this plan covers how it
is built.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - clocks
   * - ``l2_clk``
     - 1111 ps (900 MHz)
     - 33 / 8 ps
     - everything but the FIFO write side
   * - ``core_clk``
     - 1000 ps (up to 1.0 GHz)
     - 30 / 8 ps
     - FIFO write side, request input register, ``core_req_ready``

The two clocks are asynchronous. Setup is signed off at SS (0.63 V, 100 C) and
hold at FF, with 5% OCV on cells and nets. The SRAMs have a typical view only,
so their arcs carry a 10% derate and every figure that rests on them is an
estimate.

.. list-table::
   :header-rows: 1

   * - reset
     - assertion and release
     - clears
   * - ``l2_rst_n``
     - asserted asynchronously, released through a two-flop synchronizer
     - the L2 domain except the FIFO read side and the record of work owed to
       the core
   * - ``core_rst_n``
     - asserted asynchronously, released through a two-flop synchronizer in
       each domain
     - the FIFO, the core-side registers, and orphan marking in the owed record

All other flops reset synchronously, because the ASAP7 scan flops have no
asynchronous reset. The reset synchronizers are plain ``DFFASRHQNx1`` flops and
are bypassed in test mode. The reset signals derived from them, and what each
one gates, are listed in the Elder-L2IF interface specification, Resets.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - use
   * - ``func``
     - 0
     - 0
     - 1111 / 1000 ps
     - operation
   * - ``capture``
     - 1
     - 0
     - 10 ns both
     - stuck-at capture
   * - ``shift``
     - 1
     - 1
     - 10 ns both
     - scan shift at 100 MHz

Units
-----

Flop counts are derived from the fields that each unit holds, at
``SQ_DEPTH`` = 64.

.. list-table::
   :header-rows: 1
   :widths: 20 60 12

   * - unit
     - content
     - flops
   * - request FIFO
     - 8 entries of 212 bits (1,696), input register (213), two 4-bit Gray
       pointers and their two-flop synchronizers (24), ready (1)
     - 1,934
   * - stage R and decode
     - request (212), valid, decoded class (2)
     - 215
   * - store queue entries
     - 64 entries of 109 bits: valid, open, sent, write-pending, class (2),
       thread (2), granule ``ra[41:5]`` (37), byte enables (32), load mask (32)
     - 6,976
   * - store queue control
     - tail, retire and drain pointers (6 each), one-hot drain pointer (64),
       unsent count (7), SRAM write register (180)
     - 269
   * - load queue
     - 32 entries of 80 bits: valid, sent, hold, thread (2), ttype, len,
       ``ra`` (42), wimg, user, endian, dependency (7), beats received (4),
       critical flags (4); send order of 32 tags (172)
     - 2,732
   * - owed record
     - per tag: live, thread, beats sent (4), orphan; per thread: stcx and sync
       state (7)
     - 284
   * - reservations
     - 4 threads of valid and line address (37)
     - 148
   * - sync sequencer
     - 4 threads of a 2-bit state
     - 8
   * - request arbiter
     - credits (2 x 5), load wait count (9), last grant, beat state, grant
       stage (70), beat 1 hold (144), L2 request port registers (213)
     - 448
   * - return path
     - L2 return (154) and status (51) registers, selection stage (12), result
       wait count (9), per-thread results (12), core return port registers
       (144), stall (1)
     - 383
   * - configuration
     - gather enable, watermark (7), thread gather disables (4)
     - 12
   * - reset synchronizers
     - plain flops, outside the scan chains
     - 11
   * - **total**
     -
     - **13,420**

The store queue holds more than half of the flops and is written first. Each
store entry costs about 400 placed instances with its compare, merge, load mask
and buffers, which is what the depth rule below works with.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 6 20 56

   * - macro
     - count
     - use
     - organisation
   * - ``fakeregfile_64x64``
     - 4
     - store data
     - row = store entry, SRAM *k* holds granule bytes 8k to 8k+7, bit mask
       from the byte enables
   * - ``fakeregfile_64x64``
     - 1
     - store attributes
     - row = store entry, 28 of 64 bits used (ttype, tag, len, wimg, user,
       endian, ``ra[4:0]``)
   * - ``fakeregfile_128x64``
     - 3
     - load return lines
     - row = 4 x tag + beat, two (72,64) SEC-DED words per beat (144 bits)
       spread over the three

Every macro is a two-port register file with one write and one read per
cycle, so the store queue takes one entry in and one out, and the return path
one beat in and one out, in every cycle. The RTL reaches them through
``l2if_sram_64x64`` and ``l2if_sram_128x64``. Every signal pin is on the west
edge on M4, and the Liberty gives 218 ps read clock-to-output and 50 ps setup
and hold, typical only.

Size and floorplan
------------------

Cell estimate
~~~~~~~~~~~~~

* Flops: 13,420, of which 13,409 are scan flops.
* Clock gates: about 120 (64 store entries, 32 load entries, 8 FIFO entries,
  port and stage registers).
* Combinational cells: about two per flop, 26,500. The compare against 64
  store entries and 32 load entries, the FIFO read multiplexer and the
  per-entry merge logic are most of it.
* Synthesized: about 40,000 cells.
* Added by placement, the clock trees, timing repair and hold fixing: about
  13,000, mostly buffers on the wide fanouts of stage R, the drain pointer and
  the pops. Placed instances are counted as sign-off's ``placed_cells``, which
  leaves out fill, decap and taps.

Area and outline
~~~~~~~~~~~~~~~~

Cell areas are from the ASAP7 LEF (row height 0.27 um).

.. list-table::
   :header-rows: 1

   * - item
     - unit area (um2)
     - count
     - area (um2)
   * - scan flop ``SDFHx1`` (1.35 um)
     - 0.365
     - 13,409
     - 4,888
   * - reset flop ``DFFASRHQNx1``
     - 0.379
     - 11
     - 4
   * - clock gate ``ICGx1``
     - 0.262
     - 120
     - 31
   * - combinational cell, average
     - 0.09
     - 26,500
     - 2,385
   * - ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - 234.1
     - 5
     - 1,170
   * - ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 280.9
     - 3
     - 843
   * - **total**
     -
     -
     - **9,321**

The average combinational cell is taken as 0.09 um2, between a ``NAND2xp5``
(0.058) and an ``AO22x1`` (0.131). A plain ``DFFHQNx1`` is 0.292 um2, so full
scan costs about 980 um2.

At 48% utilization the core needs 9,321 / 0.48 = 19,420 um2, which as a 2:1
rectangle is 197 x 98.5 um. With a 1.08 um core margin the die is about
200 x 100 um (core 197.8 x 97.8 um, 48.2%). The 13,000 instances added after
synthesis, at about 0.07 um2 each (``BUFx2`` 0.073, ``HB1xp67`` 0.058), bring
it to about 53%. The outline is fixed at the first synthesis from the measured
cell area.

The first outline was sized from the synthesized netlist with plain flops,
and the scan swap after the floorplan took utilization from 48.6% to 53.8%
(run 13). At RTL freeze the die became 210.06 by 105.03 um (core 207.9 by
102.87 um, 381 rows), which puts the floorplan with its scan flops back at
48%.

Placement
~~~~~~~~~

The long side runs west (core) to east (L2), following the data flow.

* West band: FIFO storage and write side, core return port registers, SEC-DED
  correction, ``core_clk`` and ``core_rst_n`` at mid-height.
* Centre: store queue entries and compare, load queue, dependency masks,
  reservations and sync sequencer.
* East band: arbiter, L2 request, return and status registers, ``l2_clk`` and
  ``l2_rst_n`` at mid-height.
* North edge: the five store SRAMs in one row over the centre, pins facing west
  toward the queue.
* South edge, east half: the three load SRAMs in one row, pins facing west
  toward the return scheduler.

SRAMs keep a 1 um halo and stand at least 16 um apart, with a channel of the
same width on the pin side of each row and toward the east edge. A 16 um
channel leaves 14 um row segments between halos, which get a tap at each end
and room for the pin escapes (208 signal pins on 28 um of each macro edge) and
for the hold buffers of the fallback below. At 18 um the north row spans
5 x 8.36 + 4 x 18 = 114 um of the 198 um core width, and the south row
3 x 8.36 + 2 x 18 = 61 um. The rows are 28 and 33.6 um deep, which leaves about
34 um of rows between them where they overlap.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - edge tracks (94 um usable)
     - pin spacing
   * - west
     - core request (213 in, 1 out), core return (144 out, 1 in), clock, reset
     - 361
     - M4, M6
     - 1,958 on M4 (0.048 um), 1,468 on M6 (0.064 um)
     - 0.26 um
   * - east
     - L2 request (214 out), return (154 in), status (51 in), clock, reset
     - 421
     - M4, M6
     - as west
     - 0.22 um
   * - south
     - ``scan_in``, ``scan_out`` (16 each), ``scan_en``, ``test_mode``
     - 34
     - M5
     - outside the south SRAM row
     - about 4 um

With pins alternating between M4 and M6, the east edge puts one pin on every
ninth M4 track and every seventh M6 track, 12% of the edge tracks. Pins follow
the bus order of the data flow. On both edges the request buses sit above the
clock pins and the return buses below them, so the L2 return bus enters next
to the south SRAMs.

Layers and the M7 reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M7, and M8 and M9 carry power only. Every third M7 track is
left empty over the whole block for the top level's feedthroughs. Across
197.8 um that is 1,030 of 3,091 M7 tracks. The vertical layers M3, M5 and M7
give 27.8 + 20.8 + 15.6 = 64.2 tracks per um, so the reservation takes 5.2, or
8% of the vertical capacity and 4% of M2 to M7 together. The cost falls on
long north-south wires, which lose a third of their least resistive layer
(M7 at 12.5 ohm/um against 19.3 on M5). The block's long routes, the 144-bit
return path and the SRAM-to-L2 drain path, run east-west on M4 and M6 and are
not affected directly. Power via stacks pass M7 on the two free tracks of each
group of three, so the reserved tracks stay empty.

Timing budgets
--------------

Registered paths
~~~~~~~~~~~~~~~~

An ``l2_clk`` register-to-register path has 1111 - 33 = 1078 ps. After
clock-to-output (60 ps, ``SDFHx1`` LVT at SS), setup (25 ps) and the 5% late
derate, about 945 ps is left for cells and wire, roughly 25 gate levels at
SS. Clock skew and OCV on the uncommon part of the tree come out of this.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers, so insertion
delay does not enter them. Every port is registered at the block edge, and
sign-off needs a buffer at each port that switches.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside
     - left inside
   * - ``core_req_*`` in
     - ``core_clk``
     - 400 ps
     - 1000 - 400 - 30 - 25 setup - 30 skew = 515 ps
   * - ``core_req_ready`` out
     - ``core_clk``
     - 400 ps
     - 1000 - 400 - 30 - 60 clock-to-output - 30 skew = 480 ps
   * - ``core_ret_*`` out
     - ``l2_clk``
     - 400 ps
     - 1111 - 400 - 33 - 60 - 30 = 588 ps
   * - ``core_ret_stall`` in
     - ``l2_clk``
     - 400 ps
     - 1111 - 400 - 33 - 25 - 30 = 623 ps
   * - ``l2_req_*`` out
     - ``l2_clk``
     - 550 ps
     - 1111 - 550 - 33 - 60 - 30 = 438 ps
   * - ``l2_ret_*``, ``l2_stat_*`` in
     - ``l2_clk``
     - 550 ps
     - 1111 - 550 - 33 - 25 - 30 = 473 ps

A register at the edge needs 30 to 60 ps of buffer and wire, so setup at the
ports has ample room. Hold is the closer check. The minimum outside delay is
zero, so an input register clocked *d* ps after the mean needs *d* + 8 ps,
less its own hold time, from pin to D at FF. The port buffer and wire give
about 15 ps. Input registers are therefore balanced to the early side of the
30 ps window, and any that end late get a hold buffer (at most 419 inputs).
``core_req_ready`` is the AND of its register and the core-side reset state,
one gate after a flop.

Allocate-or-merge loop
~~~~~~~~~~~~~~~~~~~~~~

The loop runs from stage R and the entry flops through the compare and the
decision back to the entry flops, in one cycle.

.. list-table::
   :header-rows: 1

   * - step
     - levels
     - SS (ps)
   * - stage R clock to output
     -
     - 60
   * - granule fanout to 64 store and 32 load entries
     - 3
     - 105
   * - 37-bit compare (XOR and AND tree)
     - 4
     - 140
   * - gather term (open, thread, gatherable, enabled)
     - 1
     - 35
   * - 64-way OR of the gather terms
     - 3
     - 105
   * - allocate-or-merge decision
     - 1
     - 35
   * - decision fanout to 64 entries
     - 2
     - 70
   * - entry next-state logic
     - 2
     - 70
   * - wire across the store queue, out and back
     -
     - 120
   * - setup
     -
     - 25
   * - **total**
     - **16**
     - **765**

With the 5% derate and 33 ps uncertainty this is about 840 ps, so we expect
some 250 ps of slack at placement. That margin covers clock OCV, RVT cells and
detours. After routing, every entry's gather path must keep at least 60 ps of
slack at SS, because revision B puts one more gate (about 42 ps at SS) on it
with the clock tree frozen. Whether a stage R request enters depends only on
flops, so the FIFO read is outside the loop. The configuration registers feed
the loop from flops as well.

SRAM paths
~~~~~~~~~~

The SRAM clock pins run 85 ps ahead of the register mean at SS (see Clocking).
That shortens paths into the SRAMs and lengthens paths out of them.

* Into an SRAM: 1111 - 33 - 85 - 55 (setup with the 10% derate) = 938 ps.
  The longest input is the load-SRAM read address from the return selection
  (about 10 levels over 128 beats), near 470 ps.
* The store SRAMs read the drain pointer's row in every cycle. The grant
  depends on the loop, and this keeps it away from the SRAM pins. A read of
  a row that is still being written is never granted, because of the
  write-pending bit.
* Store drain: 218 ps read, with the derate 240, plus about 100 um to the
  east edge and a beat select, near 400 ps against 1163 ps available.

SEC-DED path
~~~~~~~~~~~~

Each check bit covers 26 data bits (21 from the weight-3 columns and 5 from
the weight-5 columns) plus itself, so the syndrome takes five XOR2 levels. Data
correction adds two levels of decode and one XOR, and the error flags three
levels of OR and one more gate.

.. list-table::
   :header-rows: 1

   * - step
     - SS (ps)
   * - SRAM read clock to output, 218 + 10%
     - 240
   * - syndrome, decode and flags (11 levels)
     - 385
   * - wire to the west edge, about 150 um, buffered
     - 120
   * - return select and setup
     - 60
   * - **total, with 5% on all but the SRAM**
     - **835**

Against 1111 - 33 + 85 = 1163 ps the slack is about 330 ps. This figure rests
on the typical-only SRAM model and is an estimate.

Clock crossing
~~~~~~~~~~~~~~

Paths from the FIFO storage and the write pointer into ``l2_clk``, and from the
read pointer into ``core_clk``, are bounded by ``set_max_delay`` 1000 ps (one
core period) with the clock latency ignored and the hold check removed. That
keeps the skew between Gray bits below one write period, and an entry is
settled before it becomes visible two ``l2_clk`` edges after its write.

Clocking
--------

* One tree per clock. ``l2_clk`` drives about 11,500 flops, 110 clock gates
  and 16 SRAM clock pins. ``core_clk`` drives about 1,930 flops and the 8
  FIFO entry gates.
* Port registers sit within 30 ps of the mean arrival at every corner.
* Clock gates are ``ICGx1`` behind ``l2if_clock_gate``, and are held open by
  ``scan_en``.
* SRAM clock pins are left out of the tree build and then hung on the
  register tree one buffer stage above the leaves. That makes them at least
  45 ps early at FF (about 85 ps at SS). Data must then reach an SRAM input
  no earlier than -45 + 50 + 8 = 13 ps after the mean at FF, and an ordinary
  launch at the mean gives about 34 ps, so hold is met with some 20 ps to
  spare. Setup into the SRAMs is checked at SS with that advance.
* Where the advance cannot be had, one or two hold buffers go on each SRAM
  input. There are 1,142 inputs, so up to about 2,300 instances, which come out
  of the placed-instance budget.
* Hold at FF on every SRAM input pin is listed in each routed run's record.

Power
-----

.. list-table::
   :header-rows: 1

   * - part
     - TT (mW)
   * - SRAMs, 8 at 3 mW
     - 24
   * - clock trees and flop clock pins, with gating
     - 9
   * - logic and flop data switching
     - 9
   * - leakage (SLVT at most 28% of instances)
     - 3
   * - **total**
     - **45**

The grid is a mesh on M8 (horizontal) and M9 (vertical) only. M9 straps are
1.6 um wide, one per net every 11.52 um, and are the block's supply pins over
their whole length. M8 straps are 0.12 um wide, one per net every 10.8 um,
midway between two rails, so that no M9-to-rail stack passes through one.
Single-column via stacks join the M9 straps to the M1 and M2 rails at every
crossing. No supply strap runs on M3 to M7.

Each SRAM is placed under one M9 strap of each net. Where a strap crosses one
of the macro's M4 supply stripes, seven via stacks from M4 to M9 stand on the
free M7 tracks (0.192 um apart). The grid generator gives such a stack a V5
cut in its middle column only, so the power-grid script adds the other six.

The limit is the specification's 3% static drop per rail, 21 mV at 0.7 V. The
logic current is about 16 mA. Sign-off takes each SRAM at 8 mW, the
specified 3 mW on top of its Liberty clock-pin power, so 11.4 mA a macro, and
attaches that current to each supply stripe at the macro's centre. The first
estimate below takes the logic at twice its mean density (3.5 uA/um2) and the
layer and via resistances that sign-off uses (0.487 ohm/sq on M4, 11.8 ohm a
V4 or V5 cut, 8.2 a V6 or V7 cut, 6.3 a V8 cut).

.. list-table::
   :header-rows: 1

   * - segment
     - model
     - drop (mV)
   * - M1 and M2 rails in parallel (27.9 ohm/um)
     - 1.9 uA per um, fed every 11.52 um from both sides, j r P\ :sup:`2` / 8
     - 0.9
   * - stack M2 to M9 (80.7 ohm a stack)
     - 41 uA a stack
     - 3.3
   * - **logic, worst spot**
     -
     - **4.2 (0.6%)**
   * - seven stacks M4 to M9 in parallel (6.6 ohm)
     - 0.63 mA a stripe (18 stripes a net on a 64 x 64 macro)
     - 4.2
   * - M4 stripe from the strap to the macro's centre (about 2.7 um, 13.7 ohm)
     - 0.63 mA
     - 8.6
   * - **SRAM, worst**
     -
     - **12.8 (1.8%)**

With one V5 cut a stack, as the grid generator left it, that cut carried the
whole stripe current, and sign-off measured 5.4% in run 13.

Because the M9 straps are pins, sign-off sees no drop along them. At the top
level, a 1.6 um strap 98 um long (24.5 ohm) fed only at its two ends would
carry 64 / 9.2 = 7.0 mA and drop I R / 8 = 21.5 mV by itself, the whole 3%. The
top level must therefore feed the straps along their length, and its own drop
adds to ours.

Throughput and latency
----------------------

The targets are one core request read per cycle, one return beat per cycle
and one store entry drained every two cycles (a store entry is two beats at the
L2 port). The workload run reports them as ``FIGURE request_rate_pct``,
``return_rate_pct``, ``drain_rate_pct`` and ``crit_return_cycles``, and the
specification asks for at least 99.5% of each rate.

FIFO depth
~~~~~~~~~~

An entry freed by an L2-side read is reused after this round trip, with the
core at 1.0 GHz:

* The read pointer passes two ``core_clk`` flops with up to one period of
  phase, at most 2 ns, and ``core_req_ready`` rises at that edge.
* The transfer into the input register and the write into the FIFO take 2 ns.
* The write pointer passes two ``l2_clk`` flops, at most 2.2 ns.
* The read follows in the next L2 cycle, 1.1 ns.

The round trip is 6.3 ns on average and 7.3 ns at most, 6.6 L2 cycles.
Because ``core_req_ready`` counts the input register against the 8 entries, 8
entries cover a round trip of 8 L2 cycles. The FIFO therefore sustains one read
per L2 cycle with one entry to spare. The core clock is faster than the L2
clock, so the FIFO runs full and the core is throttled by ``core_req_ready``.

Credit loops
~~~~~~~~~~~~

With 16 store credits and one entry every two cycles, a credit must come back
within 32 cycles of its grant. We use four of them (grant to beat 0 at the
port, and the pop from the port to a usable credit), so the L2 must return
``l2_stat_st_pop`` within 28 cycles of beat 0. Loads are limited by the return
port to one line every four cycles, so 16 load credits cover a round trip of
64 cycles.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - cycles
     - limit
   * - FIFO read to L2 request port, load
     - 4
     - 6
   * - FIFO read to L2 request port, store
     - 5
     - 6
   * - critical beat, L2 return port to core return port
     - 4
     - 4

The cycle-by-cycle steps are in the Elder-L2IF interface specification,
L2 request port and Core return port.

Store-queue depth
-----------------

``SQ_DEPTH`` may be from 48 to 64. It is set once, at the first synthesis, to
the value whose placed-instance count comes nearest 53,000, counting the
synthesized cells and the additions measured at the first placement. At about
400 placed instances an entry, a step of 8 entries moves the count by about
3,200 and the whole range by about 6,400. At 48 entries the flop count falls
to 11,676. The counts measured at that synthesis, and the depth chosen, are
recorded in the runs record.

Test
----

* Full scan. Every flop but the 11 reset synchronizer flops is a scan flop.
* 16 chains, each within one clock domain and stitched by placement. Two
  chains on ``core_clk`` of about 960 flops and 14 on ``l2_clk`` of about 820.
  A load takes under 10 us at 100 MHz.
* Clock gates take ``scan_en`` on their test enable.
* The SRAMs are outside the chains.
* In test mode the reset synchronizers are bypassed and the reset ports act
  directly.

Revision B
----------

Revision B is a functional ECO on the routed revision A database, delivered
alongside revision A. An entry that has been oldest in the store queue (at the
drain pointer, valid and not sent) for 16 cycles stops accepting gathers, so
it drains at the next free slot. A 5-bit counter counts the cycles in which
the entry at the drain pointer waits, restarts when the pointer moves and
stops at 16. Its top bit is the aged signal. Each entry's gather condition
is ANDed with NOT (its one-hot drain bit AND aged), and no other entry state
changes. Either reset also restarts the counter. The store queue survives a
core reset, so the counter takes the core reset one flop after its L2-side
synchronizer, from the reset controller's existing late flop. The rule is
given cycle by cycle in the Elder-L2IF interface specification, Revision B.

.. list-table::
   :header-rows: 1

   * - item
     - instances
   * - counter flops
     - 5
   * - counter logic
     - 20
   * - gather terms, one an entry
     - 64
   * - buffers for the aged signal
     - 15
   * - **total**
     - **about 105**

The ECO keeps the clock tree, SRAMs and existing flops frozen, and adds or
moves at most 400 instances. We expect about 105, against the plan's first
estimate of 170, which leaves some 300 for timing repair and for cells that
have to move to make room. Its five new flops have a synchronous reset like
the rest of the store queue. The ECO makes them scan flops (SDFH), hangs them
on existing ``l2_clk`` leaf nets and puts them into one existing ``l2_clk``
chain, which grows by five, so the test patterns of that chain are generated
again.

The new term is one gate on every entry's gather path, about 42 ps at SS (44
ps with the 5% derate). Its inputs are aged, the count's top bit masked by the
store-queue grant of the cycle before, and the entry's drain bit, all a gate or
two from flops, so only the new gate lengthens the loop. The gather term also
reaches the drain candidate, the grant and the pointers and credits behind it.
Against the gate we keep at least 60 ps of routed slack at SS in revision A on
every gather path and on every path through a ``gather_select`` net, which
leaves at least 16 ps with the clock tree frozen. The project's loop-slack check
measures both, and holds revision B to those 16 ps.

The count restarts from the arbiter's send flag, which is the store-queue grant
of the cycle before. In that cycle aged is masked, and the next count is 1 when
the entry now at the drain pointer is valid and unsent (the unsent count is not
zero), else 0. That gives the count of rule 1 of the specification, and the
counter's next state reads only registers, so the ECO copies no part of the
grant logic.

The ECO attaches to revision A by name. Each entry's gather term is a kept net
(``gather_select``), which the flow holds do-not-touch through repair, and the
new gate takes over its loads. The counter's cone ends at the registers and the
reset synchronizers' kept legs.

Revision A prepares for the ECO:

* the drain pointer is kept one-hot (it also selects the drain candidate), so
  the new term is local to each entry;
* every gather path, and every path through a ``gather_select`` net, keeps at
  least 60 ps of routed slack at SS;
* leaf buffers in the store-queue region keep room for more sinks, and free
  sites are spread over that region rather than gathered in one place.

The RTL change is a patch applied to a copy of the frozen source, and revision
B has its own sign-off configuration with the same limits.

The 1000 MHz grade
------------------

The 1000 MHz grade runs ``l2_clk``, which the block shares with the mesh stop,
at 1000 ps, the DDR5-8000 memory rate over eight. It is revision B's RTL
implemented again from synthesis, not an ECO, and it takes the same slot of
the top level as the released block. The level keeps the name ``elder_l2if``,
with the clocks, modes and port prefixes of revision A. Revisions A and B stay
as released in release 1.0.

What changes and what stays
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the ``l2_clk`` period in ``func`` changes, from 1111 ps to 1000 ps, and
with it the bound on the clock crossings, from 1000 ps to 800 ps (see Clock
crossings below). Every other target holds as written for revision B:

* setup at SS (0.63 V, 100 C) and hold at FF, with 5% OCV, 33 ps and 30 ps of
  setup uncertainty and 8 ps of hold uncertainty
* ``core_clk`` at 1000 ps, and scan shift at 100 MHz in 16 chains
* the die of 210.06 by 105.03 um, the ports, pins and pin order, and the 8
  SRAMs
* the M7 reservation, SLVT at most 28% of instances, and 3% static IR drop per
  rail with each SRAM taken at 3 mW
* the cycle counts (FIFO read to the L2 request port at most 6, a critical
  beat at most 4) and the throughput per cycle

The clock tree and placement are built again. No ECO follows the grade, so
the 60 ps loop reserve of revision A is dropped and the flow holds no net for
an ECO. The grade needs positive slack at every corner and in every mode,
nothing more. Its locked limits are those of revision B with ``l2_clk`` at
1000 ps, and add goals on the die width and height. Its sign-off
configuration has a frozen table against revision A's final DEF that keeps
ports, pins, pin order and outline only, because the clock tree and placement
are rebuilt.

RTL may be restructured only where every port stays cycle-identical to
revision B's reference model. Each such change is a patch applied to a copy of
revision B's sources under ``build/grade/src``, so that the released sources do
not move, and is listed in RTL restructuring, The 1000 MHz grade.

Budgets at 1000 ps
~~~~~~~~~~~~~~~~~~

A register-to-register path on ``l2_clk`` has 1000 - 33 = 967 ps. After
clock-to-output, setup and the 5% derate, about 840 ps is left for cells and
wire, some 22 gate levels at SS against 25 at 900 MHz. The outside port
budgets stay at 400 and 550 ps, since they are delays outside the block (the
abutting load-store unit, the wire to the mesh stop across the core). With the
terms of Ports above, the ports keep:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - left inside at 1000 ps
   * - ``core_req_*`` in, ``core_req_ready`` out
     - ``core_clk``
     - 515 ps and 480 ps, as released
   * - ``core_ret_*`` out
     - ``l2_clk``
     - 1000 - 400 - 33 - 60 - 30 = 477 ps
   * - ``core_ret_stall`` in
     - ``l2_clk``
     - 1000 - 400 - 33 - 25 - 30 = 512 ps
   * - ``l2_req_*`` out
     - ``l2_clk``
     - 1000 - 550 - 33 - 60 - 30 = 327 ps
   * - ``l2_ret_*``, ``l2_stat_*`` in
     - ``l2_clk``
     - 1000 - 550 - 33 - 25 - 30 = 362 ps

The table below takes the worst path of each family from the released
layouts. Slacks are setup at SS in ``func``. They come from the sign-off
reports of run 20, which rebuilt runs 16 and 19 byte for byte and gave the
timing of runs 17 (revision A) and 19 (revision B). The loop figures are the
project's loop-slack check in the records of runs 17 and 19. With the released
clock tree every ``l2_clk`` figure is 111 ps lower at 1000 ps, and every
crossing figure is 200 ps lower under the grade's 800 ps bound. Figures for
paths that touch an SRAM rest on its typical-only model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - family, released worst path
     - released, A / B
     - at 1000 ps, A / B
     - how the grade closes it
   * - gather loop, entry flops through the compare and the decision to the
       entry state (loop-slack check, runs 17 and 19)
     - +109.1 / +68.0 ps
     - -1.9 / -43.0 ps
     - revision B's term synthesized into the loop, LVT and SLVT cells on the
       loop cone
   * - paths through the gather term to any endpoint, worst at
       ``u_arbiter.store_credit_q[4]`` in A (loop-slack check, runs 17 and 19)
     - +96.3 / +47.5 ps
     - -14.7 / -63.5 ps
     - as the loop
   * - store SRAM read enable, through the compare, the merge and the drain
       grant to ``u_attributes`` ``ren_in``, with the SRAM clock 156 ps ahead
       of the launching flop in B (A run 20, B run 19)
     - +100.1 / +65.9 ps
     - -10.9 / -45.1 ps
     - revision B's term folded into the loop, LVT and SLVT cells on the loop
       cone, and the store SRAMs' clock advance held to what their hold needs
       if that is not enough, SRAM input pins as endpoints of the loop-slack
       check
   * - return SRAM read address and enable, from the beat scheduler's
       selection flops to ``u_line_check`` ``raddr_in`` (run 20)
     - +83.4 / +82.8 ps
     - -27.6 / -28.2 ps
     - LVT and SLVT cells on the selection cone, and no more return SRAM
       advance than this path allows
   * - SRAM writes, store ``wmask_in`` from ``write_be_q`` and return
       ``wdata_in`` from the L2 return register (run 20)
     - +289.8 and +613.9 ps, both
     - +178.8 and +502.9 ps
     - nothing
   * - SEC-DED, return SRAM read, syndrome and flags into ``core_ret_ue``
       (``core_ret_ce`` +102.4 ps, ``core_ret_data`` +220.6 ps) (runs 17 and
       19)
     - +66.3 ps, both
     - -44.7 ps
     - LVT and SLVT cells on the SEC-DED cone, more return SRAM advance
   * - drain to the L2 request registers: no store SRAM path is the worst
       into any of them, and their worst, from the L2 reset synchronizer,
       bounds it (run 20)
     - at least +181.3 / +171.8 ps
     - at least +70.3 / +60.8 ps
     - nothing, and it pays for the store SRAMs' smaller advance
   * - L2 ports, ``l2_req_data[44]`` out and ``l2_ret_data[4]`` in (run 20)
     - +182.7 / +182.9 ps out, +304.5 / +304.4 ps in
     - +71.7 / +71.9 ps out, +193.5 / +193.4 ps in
     - nothing
   * - core ports on ``l2_clk``, ``core_ret_tag[1]`` out and
       ``core_ret_stall`` in (run 20)
     - +251.2 / +251.4 ps out, +327.5 / +327.3 ps in
     - +140.2 / +140.4 ps out, +216.5 / +216.3 ps in
     - nothing (the ``core_clk`` ports keep +193.9 and +307.7 ps)
   * - FIFO storage into ``l2_clk``, ``g_entry[5].word_q[206]`` to
       ``u_owed_record.live_q[31]``, 758 ps routed (run 20)
     - +212.3 ps, both, against 1000 ps
     - +12.3 ps against 800 ps
     - 800 ps bound, worst path reported from the trial placement
   * - Gray pointers into their synchronizers, write and read (run 20)
     - +801.2 and +728.4 ps, both, against 1000 ps
     - +601.2 and +528.4 ps against 800 ps
     - 800 ps bound

Three families fail at 1000 ps with the released layouts: the gather loop and
the paths through the gather term, the SRAM inputs that hang on the loop or on
the beat scheduler, and the SEC-DED flags. The rest pass, the FIFO storage
path by the smallest margin.

Gather loop
~~~~~~~~~~~

Revision B's ECO put its gate after the kept ``gather_select`` net, with the
64-load aged net beside it, and run 19 measured 41 ps lost on the gather paths
and 49 ps on the paths through the term. The grade's copy of the RTL drops the
keep on ``gather_select`` and ``gather_open``, which is there only for the
ECO (``gather_select`` is revision A's hook, ``gather_open`` revision B's
gated term), so synthesis can fold the term into the compare's AND tree. The term's
inputs (aged and the entry's drain bit) are a gate or two from flops, so we
expect the grade to start near revision A's figures (-1.9 and -14.7 ps) rather
than revision B's.

The rest comes from faster cells. The released layouts are 2.4% and 2.5% SLVT
(1,247 of 50,994 and 1,271 of 51,097 placed cells, run 20). The loop and
SEC-DED cones are about 11,000 cells, and synthesis and repair may use LVT and
SLVT cells on them. At about 51,000 placed cells, 28% allows 14,280 SLVT
cells, so the limit holds even if every cell of both cones were SLVT.

The loop-slack check takes SRAM input pins as endpoints in the grade, so that
the read enable path is measured with the loop. It holds no reserve and fails
below zero.

SRAM clocks
~~~~~~~~~~~

The released tree clocks every SRAM at least 71.8 ps ahead of the register
mean at FF (run 20). For the store SRAMs
that is more than their hold needs, and it takes time from the read enable
path, which ends at an SRAM clocked early. On revision B's worst path the
attribute SRAM's clock was 127 ps ahead of the register mean at SS (run 20).
Holding the store SRAMs to the 45 ps at FF that Clocking asks for, about
85 ps at SS, would give some 40 ps back to the read enable, and the drain path
out of them would lose the same 40 ps from at least +60.8 ps. With the
released advance, hold at FF into the SRAMs was +57.4 ps at worst (run 20, the
attribute SRAM's write data), and the SRAM check goes on listing hold at FF on
every SRAM input pin. The grade's trial placement (run 21) left the read
enable about 40 ps with the released advance once the term was folded into the
loop, so the grade keeps the released SRAM branches and cuts the store SRAMs'
advance only if the routed read enable needs it. The read address already comes from
``drain_index_q`` (+516.4 ps at 1000 ps), so only the read enable, which is
formed from the drain grant, rides on the loop.

The return SRAMs work the other way round. More advance helps the SEC-DED
path out of them ps for ps, and costs the read address and enable from the
beat scheduler the same amount. At 1000 ps the two stand at -44.7 and
-27.6 ps in revision A, so the advance only decides where the shortfall falls,
and about 72 ps must come from faster cells on the two cones together. The
return SRAMs get more advance only as far as their read address keeps positive
slack, and the beat scheduler's selection cone gets LVT and SLVT cells as well
as the SEC-DED cone. Their writes, at +502.9 ps, do not limit it.

Clock crossings
~~~~~~~~~~~~~~~

The released constraints bound the crossings at 1000 ps, one core period (see
Clock crossing). With both clocks at 1000 ps, a bound equal to the source
period leaves no room for the 33 ps of uncertainty, and two bits of successive
Gray values can arrive in the wrong order. The grade bounds both Gray pointers
and the FIFO storage paths at 800 ps. The released paths would meet it, the
storage path by only +12.3 ps, so its worst path is reported from the grade's
trial placement on. Revisions A and B keep their released 1000 ps bound, and
the grade's run record quotes their routed worst delay on these paths beside
it.

Power and IR drop
~~~~~~~~~~~~~~~~~

Power rises with the clock, by about 11% in its dynamic part. Of run 17's
75.2 mW at TT, 1.1 mW is leakage and 24 mW is the 3 mW per SRAM that
sign-off adds at a fixed value, so we expect about 81 mW, plus the leakage of
the added LVT and SLVT cells.

Static IR drop follows the current. Run 17 measured 1.94% on VDD, at a store
SRAM, and 1.84% on VSS. The SRAM current rises by about 7%, since its 5 mW of
Liberty clock-pin power scales with the clock and the 3 mW does not, and the
logic current by 11%. We therefore expect about 2.1 to 2.2% on VDD, within the
3%. That is still below the 2.40% from which the integration notes set the top
level's share, so the share stands.

The low-power build of revision B
---------------------------------

The low-power build is revision B's function at the released clocks
(``l2_clk`` 1111 ps, ``core_clk`` 1000 ps, scan at 10 ns), built again from
synthesis in the same slot, with every SRAM clock pin behind a gate of its
own. It is signed off by ``signoff/elder_l2if_lp.toml``, whose locked limits
are revision B's with the die width and height as goals and power at TT on
the workload at most 55 mW. Revisions A and B and the 1000 MHz grade stay as
released.

What changes and what stays
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ports, pins, pin order, outline, SRAMs, 16 scan chains, M7 reservation,
SLVT ceiling, IR limit, cycle counts and throughput are revision B's. The
sign-off configuration keeps ports, pins, pin order and outline against
revision A's final DEF in a frozen table, as the grade's does.

The sources are a copy of revision B's under ``build/lp/src`` with two
patches applied: the grade's (the keep attribute off ``gather_select`` and
``gather_open``, so that synthesis folds revision B's term into the compare),
then the build's own in ``lp/``. No ECO follows, so the loop keeps no reserve
and synthesis no store-queue margin, as in the grade.

The constraints are revision B's, and ``constraints/elder_l2if_lp.sdc`` holds
only what the build changes: both FIFO pointers and the storage paths are
bounded at 800 ps instead of one core period, which left no room for the
30 ps of ``core_clk`` uncertainty (see The 1000 MHz grade, Clock crossings).
A path delay set again between the same two clocks replaces the earlier one.
Sign-off reads both files for each mode. The flow and synthesis take one
constraints file, so make joins the two in the same order into
``build/lp/src``.

Power by part
~~~~~~~~~~~~~

Sign-off's power report by instance for revision B in release 1.1 (run 23,
TT, on the workload) splits as below. The script ``scripts/report_power_parts.py``
makes the table from that report and fails unless the parts add up to
sign-off's ``power_mw``.

.. list-table::
   :header-rows: 1

   * - part
     - revision B, run 23 (mW)
     - low-power budget (mW)
   * - SRAM clock pins and internal power
     - 38.78
     - 13.3
   * - SRAM pin switching
     - 0.12
     - 0.1
   * - SRAM leakage
     - 1.03
     - 1.0
   * - SRAM fixed power, 3 mW a macro
     - 24.00
     - 24.0
   * - flops
     - 5.83
     - 5.8
   * - clock tree buffers and register clock gates
     - 3.21
     - 3.3
   * - logic
     - 2.26
     - 2.3
   * - **total**
     - **75.23**
     - **49.8**

The kit's register file charges 1.345 pJ on each rising and each falling
edge of each clock pin, whatever its enables say, so 2.69 pJ a cycle, and a
pin on the free-running clock costs 2.42 mW at 900 MHz. The workload holds the store SRAMs' read enable high in
26.6% of cycles and their write enable in 37.5%, and the return SRAMs' read
and write enables in 37.9% each (sign-off's activity run of release 1.1).
With each pin ticking only when its port is enabled, the five store SRAMs
take 5 x 2.42 x (0.266 + 0.375) = 7.8 mW and the three return SRAMs
3 x 2.42 x (0.379 + 0.379) = 5.5 mW. The 16 gates replace eight branch buffers
and add about 0.1 mW. That leaves about 5 mW under the 55 mW for what the
estimate misses. A superset enable costs 2.42 mW a pin for its duty above
the port's own, so about 1.2 mW for every 10 points on the five store read
pins. The plan's store superset, any entry unsent, is high in 76.2% of the
workload's cycles against the port's 26.6% (the clock-edge run's control), so
it would add 6.0 mW and end at 55.8 mW, over the limit. The return superset,
not stalled and any beat received and unsent, adds edges in 1.0% of cycles
on three pins, under 0.1 mW. A superset is taken only if its measured edge
rate keeps the estimate at about 50 mW (review LP-6).

The SRAM gate
~~~~~~~~~~~~~

Each SRAM port has its own gate, ``l2if_sram_clock_gate``, inside the SRAM
wrapper. It is enabled by the port's clock enable and held open by
``scan_en``. The macro's ``ren_in`` and ``wen_in`` stay on the exact port
enables. The register file reads and writes nothing on an edge whose enable
is low, so a gate that ticks in more cycles than its port is enabled changes
no port.

The gate replaces the branch buffer beside each SRAM (a ``BUFx6f`` in
revision B, about 29 ps at FF and 54 ps at SS), so it must drive the 25 fF
clock pin as fast. The register groups' ``ICGx1`` gives about 76 ps at FF and
179 ps at SS into 25 fF, with a slew past the macro's 227 ps limit (review
LP-1). The SRAM gate is therefore an ``ICGx5``. The RTL names the
regular-threshold cell, the only one with a simulation model in the kit, and
the clock-tree stage swaps it for the SLVT cell when it places it beside the
SRAM, level with the pin it drives.

Each row buffer drives its row's gates directly. In the first trial (run 24)
with regular-threshold gates and the row buffer below the north row, the
north row's net ran up the side of every SRAM to its pin edge and the store
SRAM pins came out only 25.5 to 44.5 ps ahead of the register mean at FF,
under the 45 ps their hold needs. With SLVT gates and the row buffer level
with the pins, the trial's clock tree put every SRAM pin 65.9 to 88.5 ps ahead
at FF and 121.7 to 141.0 ps at SS. The project's SRAM check holds the 16
gated pins to at least 45 ps at FF and checks their slew.

Enable timing
~~~~~~~~~~~~~

A gate's enable is checked at the gate's clock pin, which is ahead of the
SRAM pin by the gate's delay, against the gate's setup instead of the SRAM's.
Review LP-2 put the cost at about 75 ps against the released enables. The
four families stand as follows in the trial after the clock tree (run 24,
SS, placement parasitics):

.. list-table::
   :header-rows: 1

   * - family
     - enable
     - slack at the gate (ps)
   * - store write
     - ``write_valid_q``, a flop
     - +543.0
   * - store read
     - the drain grant, through the compare and the merge
     - +43.4
   * - return write
     - ``beat_valid``, from the return register
     - +583.0
   * - return read
     - ``read_beat``, from the beat scheduler's selection flops
     - +62.5

We recover in this order, cheapest in power first, and stop where the routed
enables are positive:

#. the grade's patch, which folds revision B's term into the compare (taken,
   since it costs nothing)
#. store SRAM advance held to the 45 ps at FF that their hold needs, worth
   about 35 ps at SS on the store read enable (not needed in the trial)
#. a superset enable, only where still short and only within the power
   budget above (not needed in the trial)

The 16 gate enables are endpoints of the loop-slack check, with a limit of
0 ps.

A superset enable must be a shallow function of the current cycle's flops
that is high in every cycle that reads: any entry unsent for the store reads,
not stalled and any beat received and unsent for the return reads. One formed
a cycle early, or from an entry being complete, misses the first read after
an idle gap (review LP-3): a lone store is granted while its entry is still
open, and a critical beat written in one cycle is read in the next.

Verification
~~~~~~~~~~~~

The build runs the locked testbench's twelve runs of revision A and four of
revision B. In files of its own it adds directed cases of the first read after
an idle gap on each SRAM kind, and a clock-edge run. At each SRAM port, with
``scan_en`` low, that run asks for a clock edge in every cycle whose port
enable is set and none in a cycle whose gate enable is clear, and prints each
port's edge rate. It does not ask for edges in exactly the enabled cycles,
which a correct superset would fail (review LP-4). A gate stuck open changes
nothing at the ports, so only this run sees it, and mutants of a gate stuck
open and stuck closed must fail it. Equivalence of the routed netlist with the
build's RTL is proved with the gates in both.

In shift the gates are held open by ``scan_en``. In capture they follow the
enables, which come from scanned flops. The gates are sinks of the
``l2_clk`` tree and not in any chain.

Sign-off schedule
~~~~~~~~~~~~~~~~~

Run 23 peaked at 36 GB with three sign-offs side by side on five cores each,
and the machine has 48 GB and 15 cores. ``make signoff`` therefore runs the
three released sign-offs together and the low-power build's after them on all
15 cores, and logs the memory in use every 10 s (review LP-5).

Revision C: a metal-only ECO on the low-power build
---------------------------------------------------

The low-power build becomes the tapeout base. It keeps its RTL, constraints
and function and is built again from synthesis with spare cells and an ECO
reserve, and it is still signed off by ``signoff/elder_l2if_lp.toml``.
Revision C, the invalidate granule of the specification (configuration bit
``data[24]``), is then made on the base's routed database as a metal-only ECO
and signed off by ``signoff/elder_l2if_revc.toml``, which includes the same
locked limits. Release 1.2's layout of the low-power build stays buildable
from its released commit ``19b0986``.

Spare cells
~~~~~~~~~~~

A cluster holds what a small late change needs: a register with a load enable
and a synchronous reset, a multiplexer, a two-level AND-OR and an equality
bit.

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - use
   * - ``SDFHx1``
     - 2
     - a register, in a scan chain
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gating, a reset term
   * - ``NOR2x2``
     - 1
     - a gate with a few loads
   * - ``INVx1``
     - 3
     - polarity
   * - ``AOI22x1``, ``OAI22x1``, ``AO22x1``
     - 2 each
     - a multiplexer, an AND-OR
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - an equality bit
   * - ``BUFx4``
     - 1
     - a long wire
   * - ``HB1xp67``
     - 1
     - hold on a short path into a spare flop
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - the cluster's inputs

That is 22 cells a cluster, all RVT. 24 clusters stand on a grid of eight
columns 27 um apart (x = 10 to 199 um) and three rows 36 um apart (y = 16, 52
and 88 um), so that every point of the core has a cluster within about 23 um.
The north row falls in the channels between the store SRAMs and the south row
beside the return SRAMs, and a cluster whose centre meets an SRAM or a channel
mouth moves sideways to the nearest free run of sites. The grid does not
follow the loop's cells, so no cluster is placed inside the compare. The west
column lies in the FIFO band and clocks its spare flops from ``core_clk``;
the others take ``l2_clk``. In all, 528 cells, 48 of them flops, about 1% of
the placed cells.

The clusters are placed by ``flow/spares.tcl`` at the end of the floorplan
stages, once the taps stand and the scan flops are swapped in, on legal
sites, and locked, so they count in the utilization
at the floorplan and placement, repair and the tree work round them. Every
gate input sits on the cluster's tie pair, alternately high and low, and its
output is open. The gates and ties are do-not-touch, so repair neither sizes,
buffers nor removes them. The spare flops take their clock from the root net
of their clock and ``scan_en``, with ``D`` tied low, so the tree hangs them on
an ungated leaf and stitching puts them in the chains: a flop used later ticks
in every cycle, changes no clock net and stays scanned. They are not
do-not-touch, because the tree builder stops on such a sink. Their leakage and
clock pins are charged to power by sign-off.

ECO reserve
~~~~~~~~~~~

The base takes back revision A's 60 ps at SS. Synthesis holds every path into
the store queue to 60 ps (the released margin), and the loop-slack check holds
the gather endpoints and the stcx check's cone to it: the entries' valid and
open flops, ``tail_q``, ``count_q``, ``unsent_q``, ``free_q``,
``write_valid_q`` and the enable of the store write gate. The cone is timed on
every path into it, and the paths from the back-invalidate registers are
reported apart, since the ECO lengthens them. The base carries no hook net or
keep attribute for revision C.

Where revision C lands
~~~~~~~~~~~~~~~~~~~~~~

Synthesis builds each of the five compares of the back-invalidate address
(the four threads' reservations and the stcx check) as an ``AO221x1`` that
gives the mismatch of bit 0 in AND-OR form, ``inv0'·line0 + inv0·line0'``,
with ``!inv_valid`` on its third input. One pin reads bit 0 of
``u_status_input.inv_addr`` inverted and the other reads it true, each through
the register's ``QN`` and its inverters. Forcing both of those pins low removes
the bit-0 term, so bit 0 compares equal, which is what the RTL's multiplexer
on bit 0 gives. The ECO drives the five inverted pins from
``NOR2(inv0, granule)`` and the five true pins from ``NOR2(inv0', granule)``,
with ``inv0`` made again by a spare inverter from the register's ``QN``. Two
NOR2 gates replace the ten multiplexers that a literal reading of the plan
would take, and no reservation register gains a load. The inverters that fed
the compares before are left without loads.

The configuration bit is a spare flop near the return path's registers,
loaded from ``data_q[24]`` on a packet and cleared by the L2 reset:

* packet = NOR2(``cfg_q``', ``valid_q``'), from the registers' ``QN``
* select' = AOI22(packet, ``data_q[24]``, packet', granule), the complement of
  the packet's bit on a packet and of the held bit otherwise
* D = NOR2(select', reset), with reset the nearest buffered copy of
  ``l2_reset`` (the net into ``l2_reset_late``)
* granule = INV(``QN``), twice: one for the compares and one for the long wire
  back to the load logic, so that wire stays off the loop

Eleven spares in all: five in the cluster nearest the return path's registers
(``spare_0_7``), the flop, three inverters and one NOR2 in the cluster
nearest the compares (``spare_1_7``), and the second NOR2x2 in the next
cluster (``spare_1_6``). The flop sits by the compares, because its path to
them is in the loop, while its load logic has a whole cycle. ``flow/revc_eco.py`` derives every
pin from the base DEF (the compares are the cells that read bit 0 in both
senses, and the stage stops unless it finds exactly five ``AO`` cells),
picks the nearest free spares and writes the patched database.

Layers
~~~~~~

The new wires stay on M1 to M4 with vias V1 to V3. The kit's pins are on M1
and M2, so the router reaches them on M1 and V1, and a connection of up to
50 um needs a layer each way and one more to cross the rows' M2 and M3
traffic. M5 to M9 and V4 to V8 keep the base's wiring exactly, which also
keeps every reserved M7 track clear. The
stage places, sizes, buffers and fills nothing. It cuts only the wires that
land on a pin that leaves its net (a tie or a compare input), with the branch
that led only there, and routes only the new connections. In the router's
session every other net is special wiring, which it keeps and routes round.
The nets that gain or lose a pin, and the other nets of the five compare
cells, stay ordinary nets there, but only where all their wires lie on M1 to
M4: the router may then redraw a patch or a stub of theirs on those layers,
and the stage stops if any of their wires above M4 would change. A new load
may join only such a net, which is why the reset is taken from the nearest
buffered copy wired on M1 to M4 alone. The spliced database must pass the
router's own check with no violation.
on the net and joined to the net's wiring there.

Timing of the changed path
~~~~~~~~~~~~~~~~~~~~~~~~~~

The change lengthens the stcx path from the back-invalidate register by a
spare inverter, a NOR2x2 and their wires, and adds a new startpoint, the
granule flop. A timing session on the base before the ECO, and on revision C
after it, each with its own extracted parasitics (``make revc-timing``),
gives:

.. list-table::
   :header-rows: 1

   * - path, SS setup
     - base (ps)
     - revision C (ps)
   * - through the five compare pins, worst
     - +196.3
     - +111.9
   * - from ``inv_addr[0]`` through the compares
     - +196.3
     - +137.7
   * - from the granule flop through the compares
     -
     - +111.9
   * - into the granule flop
     -
     - +717.4

So the inverter, the NOR2x2 and about 10 um of wire cost 58.6 ps on the
register's path, within the 60 ps reserve, and the granule flop's path keeps
111.9 ps. A first mapping put the flop beside the load logic, 37 um from the
compares, with one INVx1 driving both the compares' NOR2 gates and the long
wire back, and left 45.6 ps. The worst endpoint of both is
``u_store_queue.open_q[29]``. Hold at FF through the compares is +165.9 ps,
and into the granule flop +69.2 ps from ``data_q[24]``, so the cluster's hold
buffer is not needed. The whole block's worst setup and hold in the flow's
session are unchanged by the ECO (+43.9 ps and +4.9 ps).

Sign-off schedule
~~~~~~~~~~~~~~~~~

Run 27 peaked at 43.8 GB with three sign-offs side by side, less than 4 GB
short of the machine's 48 GB, and a fourth and fifth configuration come with
the base and revision C. ``make signoff`` therefore runs two at a time on
seven cores each (revisions A and B, then the grade and the base) and
revision C last on all 15, and logs the memory in use every 10 s. With the
base's and revision C's sign-offs side by side in run 30, one reading of the
memory in use gave 28 GB.

The compact build: revision C in a smaller slot
-----------------------------------------------

The next chip's tile plan asks for the unit in a smaller slot, and the block
is placed 48 times. The compact build is revision C's function built again
from synthesis at 60% utilization at the floorplan, as a new tapeout base
with spares and the 60 ps reserve. It builds into ``build/compact`` and is
signed off by ``signoff/elder_l2if_compact.toml``, which includes the locked
``signoff/elder_l2if_compact.limits.toml``. Its RTL is revision C's, with the
invalidate granule synthesized into the compares. It has no patch of its own
in ``compact/``, because the routed layout met every loop and SRAM target
with the released synthesis margin and Vt mix. Revisions A
and B, the grade, the base and revision C stay as released.

Slot
~~~~

The base put 10,308 um2 of cells, taps, spares and SRAMs into its floorplan,
48.2% of its 21,387 um2 core. At 60% that needs 17,180 um2 of core. A 2:1 die
of 188.46 by 94.23 um (3,490 sites by 349 rows) with revision A's 1.08 um
margin has a core of 186.30 by 92.07 um, 17,152 um2, so the same content
fills 60.1% of it. The die is 17,759 um2, 4,304 um2 (19.5%) less than revision
A's 22,063 um2, or 0.21 mm2 over the 48 copies.

The floorplan check and the spare grid take the outline and the utilization
from the build's settings (``flow/compact_settings.tcl``), with revision A's
slot and 48% as the defaults, so the released five do not move. Their
floorplan and spare stages were run again after the change and came out byte
for byte.

SRAM placement
~~~~~~~~~~~~~~

The released macro rules place the store row in the middle of the north edge
and the return row against the east end of the south edge. In the compact
outline that leaves the two rows overlapping over 54.4 um in x (48.7 um in the
base), with 28.4 um between their halos (39.2 um). The SRAMs block M1 to M4,
so a vertical cut through the overlap crosses 592 M4 tracks between the
halos against 817 in the base, and 1,438 M6 tracks over the whole core height
against 1,608.

The store row can move west by strap steps of 5.76 um, so that each SRAM
still spans an M9 strap of each net. The check keeps at least 16 um of tapped
rows between the row and the core edge, which allows two steps (20.9 um) and
not three (15.1 um). The return row is already 18.8 um from the east core
edge, so it cannot move east by a step. We took the placed trial through
global route with the store row where the released rules put it and two and
three steps west (run 32):

.. list-table::
   :header-rows: 1

   * - store row
     - overlap
     - placed setup
     - global route overflow
     - setup after global route
     - floorplan check
   * - released position
     - 54.4 um
     - +98.9 ps
     - 1 horizontal edge
     - not reached
     - passes
   * - 2 steps west
     - 42.9 um
     - +78.2 ps
     - none
     - +39.3 ps
     - passes
   * - 3 steps west
     - 37.1 um
     - +57.7 ps
     - none
     - +24.3 ps
     - fails (15.1 um channel)

The released position overflowed one horizontal edge at (62.7, 35.9) um, 40
um west of the return row and level with its top, outside the overlap. A cut
there crosses no SRAM, so the move does not widen it. It changes where the
placer puts the store queue's logic, which then leaves that cut less loaded.
With a second placement seed the released position routed with no
overflow too, at +24.0 ps after global route, against +50.4 ps two steps
west. Two steps west routed at both seeds with the better setup after global
route each time, though it gives up about 20 ps of placed setup a step. The build keeps the store
row two steps west. The placer's target density rises from 0.62 to 0.72 with
the utilization, which leaves 7.8 points above the routed 64.2% (10.7 in the
base). The layer adjustments stay as
released (M4 at 0.1, M6 at 0.0, the rest 0.25), and so does the M7
reservation.

Usage and overflow by layer after global route, from the picture's session,
which routes the database again with the flow's layers and adjustments:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - usage, base
     - usage, compact
     - overflow, compact
   * - M2
     - horizontal
     - 40.9%
     - 44.2%
     - 0
   * - M3
     - vertical
     - 29.9%
     - 36.3%
     - 0
   * - M4
     - horizontal
     - 31.5%
     - 36.7%
     - 0
   * - M5
     - vertical
     - 9.4%
     - 14.4%
     - 0
   * - M6
     - horizontal
     - 15.0%
     - 22.5%
     - 0
   * - M7
     - vertical
     - 0.2%
     - 0.5%
     - 0

The global route's wire length fell from 540,138 um to 519,870 um (3.8%,
against the 10% that the linear size would give), and the usage rose by about
a fifth on M2 to M4 and by half on M5 and M6. M6, the layer already at an
adjustment of 0.0, carries 22.5% of its capacity. The hottest
gcells lie in the channel between the rows west of the return SRAMs, where
the compares and the store queue's entry logic sit, and under the mouths of
the store row (``doc/images/compact_congestion.png``). None is over
capacity.

.. image:: images/compact_congestion.png
   :width: 100%

Pins
~~~~

The west and east edges are 94.23 um long. The released pin script spreads
each bus group over its half of the edge, 3 um in from the corners and 1 um
either side of the clock and reset pins, alternating M4 and M6 in bus order.
The 361 core pins lie 0.38 to 0.45 um apart on each layer (0.43 to 0.51 um in
the base), and the 421 L2 pins 0.29 to 0.34 um apart (0.32 to 0.38 um), at
least six M4 and five M6 tracks. The scan and test pins stay on the south
edge in M5, in the spans free of the return SRAMs. Port order is unchanged,
which the sign-off's frozen check holds against the base.

Power grid
~~~~~~~~~~

The grid is built by the released script from the new outline: rails on M1
and M2, M8 straps 0.12 um wide at a 10.8 um pitch, M9 straps 1.6 um wide at
an 11.52 um pitch, the SRAM stacks from M4 to M9 under both straps of each
SRAM, and the supply pins on the M9 straps. The compact die has 16 M9 straps
of each net against 18 in the base. The same current over a quarter less area
raises the current density by about a quarter, but each M9 strap carries
only 12.5% more and is 10% shorter, so we expected about the base's drop.
Sign-off read 1.50% on VDD and 1.65% on VSS (1.25% and 1.58% in the base)
against 3%, and 50.0 mW at TT on the workload (49.7 mW). The rise is all in
the clock network (3.28 against 2.96 mW), whose tree has more buffers for
more sinks per area, while the wire capacitance fell by 1%.

Timing budget
~~~~~~~~~~~~~

Between runs 13 and 15 the loop slack moved by about 6 ps a point of
utilization, so twelve points could cost some 70 ps, which would take the
base's 93.2 ps loop and stcx slack near 20 ps. We planned to win it back with
a larger synthesis margin on the store queue's paths, LVT and SLVT cells on
the compare and the OR tree, and RTL restructuring where the paths asked for
it. The trial with scan flops, gates, OCV and uncertainty in showed far less
loss. On the global-route database, with placement estimates, the loop check
failed by 2.2 ps (57.8 ps from the compare against 60 ps), where the base had
failed by 6.2 ps at the same point and then gained 28 ps once routed. Every
other family had more slack than the base's at that point, so detailed
routing started with the released synthesis margin of 60 ps and the released
Vt mix, and the routed layout met the reserve. The runs 13 to 15 figure mixed
RTL and grid changes with the density.

.. list-table::
   :header-rows: 1

   * - at SS
     - base, global route (estimate)
     - compact, global route (estimate)
     - base, routed
     - compact, routed
   * - gather endpoints
     - 79.6 ps
     - 70.1 ps
     - 93.2 ps
     - 89.5 ps
   * - compare to any endpoint
     - 53.8 ps
     - 57.8 ps
     - 81.6 ps
     - 85.9 ps
   * - stcx cone
     - 76.5 ps
     - 70.1 ps
     - 93.2 ps
     - 85.9 ps
   * - return SRAM inputs
     - 31.2 ps
     - 58.3 ps
     - 43.9 ps
     - 66.6 ps
   * - SRAM gate enables
     - 51.4 ps
     - 62.0 ps
     - 66.5 ps
     - 74.2 ps

The estimate at global route is pessimistic for both (the base gained 28 ps
on the compares once routed). The routed compact keeps 25.9 ps over the 60 ps
reserve on its worst loop endpoint, with the granule term in the stcx cone.
The return SRAMs' read address, which the reserve does not cover, is 22.7 ps
better than the base's. SLVT is 3.6% of the placed cells against 28%, so Vt remains an
unused lever. The SRAM clock pins are at least 58.3 ps ahead of the register mean at FF
after the tree (46.6 ps in the base) and 69.0 ps after routing (63.7 ps),
against the 45 ps their hold needs.

Spares and reserve
~~~~~~~~~~~~~~~~~~

The mix, clocking, scan and count are the base's: 22 cells a cluster, 24
clusters, 528 cells with 48 flops. The grid is derived from the core: eight
columns and three rows, each cluster in the middle of its share, so the
centres stand 23.29 um apart across (x = 12.72 to 175.74 um) and 30.69 um
apart up (y = 16.43, 47.12 and 77.81 um). No point of the core is more than
19.3 um from a centre. A cluster that meets an SRAM or a channel mouth moves
to the nearest free run, so on the routed layout the farthest placed cell is
20.3 um from its nearest cluster (``make compact-spares``, which fails above
21 um and fails on a copy with one cluster removed). The base's grid of fixed
microns would have put its east column at x = 199 um, outside the compact
die, and the spare stage now stops on a cluster centre outside the core.

Revision C's change cost 58.6 ps on the path from the back-invalidate
register through a spare inverter, a NOR2x2 and about 10 um of new wire. We
measured the cost of one spare gate at the compact grid's reach directly
(``make compact-spare-cost``): a spare NAND2x1, and then the NOR2x2, of each
cluster in turn is spliced before the worst gather endpoint of the routed
layout (``open_q[59]``, at 85.3, 38.7 um), its first input on the endpoint's
net and its output on the endpoint, and the endpoint is timed at SS on
placement estimates before and after.

.. list-table::
   :header-rows: 1

   * - cluster
     - distance (straight, Manhattan)
     - NAND2x1
     - NOR2x2
   * - ``spare_1_3``
     - 8.3 um, 10.1 um
     - 33.2 ps
     - 41.5 ps
   * - ``spare_1_4``
     - 22.7 um, 29.3 um
     - 97.1 ps
     - 80.7 ps
   * - ``spare_0_3``
     - 22.8 um, 24.7 um
     - 82.4 ps
     - 73.2 ps
   * - ``spare_1_2``
     - 26.6 um, 33.4 um
     - 112.8 ps
     - 97.1 ps

The cost grows by about 3 ps a micron of detour beyond the cell's own 25 to
30 ps, so one x1 gate fits the 60 ps reserve only within about 15 um of the
endpoint, and the NOR2x2 drives the return leg better but loads the
endpoint's driver with its larger input. At the grid's full reach of 20 um
one gate costs 75 to 95 ps on these estimates, above the reserve, which the
architecture's reasoning from revision C's path did not foresee. The loop
endpoint flops (valid, open, unsent, free, tail and count) lie 10 to 19 um
from their nearest cluster (median 14.5 um), and 63 of 150 lie beyond 15 um.
A change there needs the slack above the reserve (25.9 ps on the routed
layout) or a gate in the nearest cluster with the longer leg on the spare's
output. The estimates read the endpoint 19 ps worse than the routed SPEF
does, so the routed cost is likely lower. Keeping every loop endpoint within
15 um would take about 40 clusters, which the grid's count and reach above do
not ask for, so we leave the grid as derived and list the cost as open.

Sign-off schedule
~~~~~~~~~~~~~~~~~

``make signoff`` builds all six configurations and signs them off two at a
time on seven cores each: revisions A and B, then the grade and the base,
then revision C and the compact build. Run 31 peaked at 36.6 GB of the
machine's 48 GB with two side by side (MB over 1,000, where make's summary
line divides by 1,024 and printed 35.7 GB), and revision C alone at 15 cores
near 26 GB. Figures below are make's. The compact build adds
a layout of about 8 minutes, and revision C's sign-off moves from 15 cores
(36 minutes in run 31) to 7 beside the compact build's, as long as a pair of
run 31 (about 50 minutes). We expect about 215 minutes in all and a peak
near that of run 31's pairs, which the release run measures. The project's
checks, benches and equivalence of every configuration follow.

Tapeout of the compact base
---------------------------

The compact build is the next chip's tapeout base. Before its base masks, three
things that a chip team checks at tapeout were still open: spares that can
carry a one-cell change on the compare-and-enter loop, Liberty models checked
against the block's own timing, and a release run that shows each project
check failing on a bad input. No function, clock, port, pin order, outline or
limit changes. Revisions A and B, the grade, the base and revision C keep their
layouts, and their Liberty views are written again without derates (see Timing
models below). The compact build is laid out again from synthesis with the new
spare plan. Release 1.4's layout of it stays buildable from ``4a7b4f7``.

Where the loop endpoints lie
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop check holds 2,327 pins to the 60 ps reserve: the gather endpoints
(the D pins of the 64 ``valid_q``, ``open_q`` and ``pending_q`` flops and the
2,048 ``mask_q`` flops, and the enables of the 64 entry clock gates) and the
stcx cone beyond them (``tail_q``, ``count_q``, ``unsent_q``, ``free_q``,
``write_valid_q`` and the store write gate). On release 1.4's routed layout
they spread over 132 by 62 um, x = 21.7 to 154.0 um and y = 10.9 to 72.5 um,
which is most of the core west of the return SRAMs and under the store row.
The mask flops set that spread, because each entry's 32 byte enables sit beside
its data path. The 8 x 3 grid leaves each loop endpoint a median 12 um in
Manhattan distance from its nearest spare of each loop kind, and the farthest
26.8 um (run 35).

.. list-table:: Release 1.4's layout, by the new reach check (run 35)
   :header-rows: 1

   * - kind
     - farthest endpoint
     - endpoints beyond 12 um
   * - NAND2
     - 26.5 um
     - 1,174 of 2,327
   * - NOR2
     - 26.1 um
     - 1,069
   * - INV
     - 26.6 um
     - 1,160
   * - AOI22
     - 26.5 um
     - 1,114
   * - OAI22
     - 26.4 um
     - 1,108
   * - AO22
     - 26.8 um
     - 1,145

The cost of one spare cell
~~~~~~~~~~~~~~~~~~~~~~~~~~

A splice puts the spare's first input on the endpoint's net, holds its other
inputs at their non-controlling values from the cluster's ties (an AOI22, for
instance, then inverts its A1 input) and drives the endpoint alone from its
output. Both sides are timed at SS on placement estimates, as in release 1.4,
because a routed SPEF has no parasitics for the new net and would price any
splice at the bare gate delay. The cost is the largest loss of slack over the
endpoint and every other load of the spliced net.

The measurements on the trial layouts and the rebuilt layout (runs 35 and 36)
show that the cost does not follow the Manhattan distance as closely as release
1.4's single endpoint suggested. Below 6 um every kind costs 40 to 57 ps, and
beyond that the spread between endpoints is larger than the growth with
distance. A typical failing splice (``mask_q[37][28]``, a NAND2x2 about 9 um
away on a trial layout) breaks down as follows:

* the NOR2x1 that drives the endpoint now drives 7.8 fF instead of 0.6 fF,
  because placement estimates put about 0.8 fF on each micron of the detour,
  and its delay grows from 48 to 93 ps,
* the spare sees a 100 ps input slope and takes 72 ps,
* the flop's setup time grows from 21 to 43 ps with the 77 ps slope at D.

So most of the cost sits in the endpoint's own driver and in the slope at the
flop, not in the spare. The rebuilt layout, ranked 40 deep by both orders
(79 endpoints, 474 splices), gives these costs:

.. list-table:: Cost of one spare cell by kind, rebuilt compact layout (run 36)
   :header-rows: 1

   * - kind
     - spare within 6 um (median, worst)
     - 6 to 9 um
     - 9 to 12 um
     - above 60 ps
   * - NAND2 (loop x2, grid x1)
     - 50, 64 ps
     - 56, 73 ps
     - 54, 84 ps
     - 29 of 79
   * - NOR2 (x2, grid x1 and x2)
     - 45, 57 ps
     - 54, 65 ps
     - 47, 71 ps
     - 14
   * - INV (x3, grid x1)
     - 40, 49 ps
     - 47, 61 ps
     - 40, 67 ps
     - 3
   * - AOI22 (x1)
     - 45, 57 ps
     - 55, 64 ps
     - 45, 74 ps
     - 14
   * - OAI22 (x1)
     - 45, 58 ps
     - 56, 68 ps
     - 48, 76 ps
     - 23
   * - AO22 (loop x2, grid x1)
     - 45, 56 ps
     - 53, 62 ps
     - 64, 71 ps
     - 36

Within 6 um the loop clusters' cells cost 40 to 57 ps and the grid's x1 cells
up to 64 ps (a NAND2x1), so even 6 um does not hold every kind within 60 ps.
The grid's x1 AO22 and NAND2 are the costliest at 9 to 12 um.

Loop clusters
~~~~~~~~~~~~~

Each loop cluster holds one NAND2x2, NOR2x2, INVx3, AOI22x1, OAI22x1 and
AO22x2 with a TIEHI and a TIELO, eight cells in two rows, every input on a tie
and outputs open, locked and do-not-touch. These are the strongest cells of
each kind that the flow allows, since the spare drives the return leg of the
detour. The clusters serve a one-cell change: the AOI22 or OAI22 is the
two-level term.

The stage ``7_loop_spares`` (``flow/loop_spares.tcl``) runs after the clock
tree and before global route. It finds the loop endpoints by name, as the loop
check does, marks each endpoint that has no grid spare of every kind within
12 um in Manhattan distance, and covers those endpoints greedily with cluster
centres at most 9 um away, ties going to the first endpoint in the database's
instance order, so the stage repeats exactly (two builds in different folders
gave the same routed DEF, run 36). The 3 um between the cover radius and the reach is
left for legalization and the moves of repair. The clusters are placed in two
rows about each centre, legalized by detailed placement with everything else,
and locked. In the same stage each x1 gate that drives a loop endpoint takes
the x2 cell of its own function (2,137 gates), since the driver carries the
detour wire. The larger inputs load the gather buffers ahead of them, so the
stage reads -93.6 ps on ``l2_clk`` against +33.0 ps after the tree, and the
repair at global route takes that back by resizing 1,908 cells down, among
them most of the raised drivers: on the routed layout 1,349 of the 2,327
endpoint drivers are x1 again, 1,189 of them NOR2x1. The raise therefore
helps only where the repair left it. On the rebuilt layout the stage gives
33 clusters of 8, 264 cells, and with the grid's 528 a total of 792 spares,
1.51% of the 52,411 placed cells. The cover keeps 3 um of margin, so 12 of
the 33 clusters could each be dropped alone without breaking the 12 um reach
on the routed layout. The reach check counts the clusters, and its selftest
drops one that the reach needs.

We first inserted the clusters after global placement, as the task asks, but
the tree stage moved the entry clock gates by up to 28 um (``g_entry[52]``'s gate
from 106.7, 38.1 to 95.0, 54.8 um), which left ten to thirteen gate enables
beyond the reach. After the tree the endpoints move by 0.54 um at most (37 of
2,327 move at all between the stage and the routed DEF), so the stage runs
after the tree, which departs from the plan for that reason. Its legalization
moves clock buffers by up to 1.13 um, and the clock check on the routed
layout (port registers within 9.6 ps of their clock's mean) covers that.

.. list-table:: Three attempts at global route (run 35) and the rebuilt layout (run 36)
   :header-rows: 1

   * - attempt
     - clusters
     - reach (farthest, beyond 12 um)
     - cost check (above 60 ps, worst)
     - loop at global route
   * - 1: after global placement, x1 and x2 mix, 27 clusters
     - 216 cells
     - not run
     - 22 of 72 on loop spares only, 101.1 ps
     - 63.8 ps gather, 29.0 ps to any endpoint
   * - 2: stronger mix (NAND2x2, INVx3, AO22x2)
     - 216 cells
     - 19.1 um, 10 to 13 endpoints
     - 37 of 120, 77.3 ps
     - 90.7 ps, 62.5 ps
   * - 3: after the tree, drivers to x2, 33 clusters
     - 264 cells
     - 11.9 um, none
     - 18 of 120, 80.0 ps
     - 76.4 ps, 69.2 ps
   * - 3 routed, ranked 40 deep (run 36)
     - 264 cells
     - 11.9 um, none
     - 119 of 474, 83.8 ps
     - 103.0 ps, 69.4 ps after routing

On the rebuilt layout the released check, ranked 40 deep, finds 119 of 474
splices above 60 ps, the worst 83.8 ps (a grid NAND2x1 before
``mask_q[37][4]``). The cost check stays open under ``compact_spare_cost`` in
``signoff/pending``. A greedy cover of the
2,327 routed endpoints needs 50 clusters at 9 um without the grid's help
(1.8% of the placed cells with the grid), and 116 to 158 clusters at 5 and
4 um, which is what a 6 um reach would take, or 2.8% to 3.4%. Even that
would not clear every grid x1 cell. A higher synthesis margin on the store
queue would raise the drivers further, but the drivers already take x2 and the
slope at the flop and the spare's own delay stay. The routed loop keeps
69.4 ps at its worst endpoint (``unsent_q[3]``, in the stcx cone) and 103.0 ps
at the gather endpoints. Every one of the 474 splices above left at least
23.7 ps of slack on the spliced net on the same estimates, so each measured
one-cell change still meets timing, but it may take the slack above the
reserve, which the reserve was meant to leave for a second fix.

Two gates in series
~~~~~~~~~~~~~~~~~~~

Revision C's inverter and NOR2x2 with their wire cost 58.6 ps. A second gate in
series adds at least its own delay and slope, about 20 to 30 ps, to the 40 to
60 ps of the first, so a two-gate change on a loop endpoint costs 70 to 90 ps
and needs the slack above the reserve. The rebuilt layout keeps at least
103.0 ps at the gather endpoints, which covers such a change, and 69.4 ps at
the worst endpoint of the stcx cone (``unsent_q[3]``), which does not without
another fix in the same change, a resized driver for one.

Hold after routing
~~~~~~~~~~~~~~~~~~

The rebuilt layout left one port register, ``u_request_fifo.input_q[15]``, at
-2.8 ps of hold at FF after detailed routing (4.3 ps at global route), with
494 ps of setup. The scripted stage ``10_hold_eco`` reads the routed
database, extracts it, puts delay cells (HB1) ahead of every endpoint under
5 ps whose setup keeps 100 ps, legalizes them with every other cell locked,
routes the changed nets again and writes the final database, failing on any
negative hold that remains. One cell took the pin to 13.5 ps in a session
with FF alone, with no router violation. The worst hold of the layout is then
4.9 ps at ``input_q[209]`` at FF alone and 5.6 ps in the stage's own session
of both corners. The views' FF session, which drops ``set_driving_cell``,
reads -0.7 ps at the same pin, because it drives the port with an ideal
slope. Sign-off times the pin with the driving cell (run 36).

Timing models
~~~~~~~~~~~~~

Each configuration's Liberty models are compared with the flat routed netlist
and its SPEF at SS and FF (``make model-compare`` and the ``eco-``,
``grade-``, ``lp-``, ``revc-`` and ``compact-`` targets). The first
comparison showed the models' input check arcs carrying the block's derates
while the clock-to-output arcs carried none, so the inputs differed by 15 to
27 ps with the derates off. The views now remove the derates before the model
is written, and the models agree with the flat timing within 1.23 ps at every
port. The chip's top restores the derates with 28 ps (SS) and 16 ps (FF) at
every input and 5% of the clock-to-output arc plus 0.5 ps at every output.
The input figure is 5% of the largest sum of data path and capture
insertion, 285 and 255 ps at ``core_req_valid`` at SS. The integration notes
give the margins, what the models leave out, and the results.

Sign-off schedule
~~~~~~~~~~~~~~~~~

``make signoff`` keeps release 1.4's shape: the layouts of all six, then
sign-off two at a time, then each configuration's checks, benches and
equivalence. After each configuration's checks it now runs that
configuration's selftests and bench mutants (``selftests``, ``eco-``,
``grade-``, ``lp-``, ``revc-`` and ``compact-selftests``) and its model
comparisons, and at the end the compact build's cost check, whose failure is
reported as open while it stands in ``signoff/pending``. Run 34 took 204
minutes with a peak of 36.0 GB. The selftests and mutants took 32 minutes
when timed one configuration at a time on the layouts in hand, and the twelve
model comparisons about 3 minutes, so we expect about 240 minutes and the
same peak, inside the six hours and 12 GB below the machine's 48 GB. The
release run measures both and records each phase.
