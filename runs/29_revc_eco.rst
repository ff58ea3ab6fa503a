Run 29: revision C as a metal-only ECO on the base
===================================================

``make revc-eco`` on run 28's routed base, with the stage of ``4edc000``
(``flow/revc_eco.py``, ``flow/revc_route.tcl``, ``flow/revc_finish.tcl``).
The stage derives the pins from the base DEF, maps the change onto the
nearest spares, cuts the wires at the pins that leave their nets, routes the
new connections in a session where every other net is special wiring, splices
the new wires into the base DEF and checks the result with the router's own
checker. It took about 90 s a try on 8 threads.

Tries
-----

.. list-table::
   :header-rows: 1

   * - try
     - what changed
     - result
   * - 1
     - first stage, on the base before its tie nets were renamed
     - the router's session refused the held wiring: a special wire must be an
       even number of units wide, and patches converted as wires were not
   * - 2
     - odd patches held one unit wider; each new load on a wired net routed as
       a link to the nearest pin of that net
     - 7 to 26 violations left: false shorts at every link's anchor pin,
       minimum area on the cut nets, held fixed; two links shared one anchor
       (review RC-6, RC-7)
   * - 3
     - nets that gain a pin routed as ordinary nets with their wires, and the
       splice refuses any change above M4
     - the router rerouted ``_019390_`` and the reset net ``net3834``, whose
       wires reach M5 and M6, and the splice stopped
   * - 4
     - a new load may join only a net wired on M1 to M4 alone, the reset taken
       from its nearest such buffered copy and ``inv0`` made again by a spare
       inverter from the register's ``QN``; pruning by free ends; the compares'
       other nets joined in
     - 0 violations in the session and 0 in the spliced database, but the
       flop's path through the compares kept 45.6 ps at SS (review RC-10)
   * - 5
     - the flop and its inverters by the compares, a second inverter for the
       wire back to the load logic, NOR2x2 for both compare gates
     - 0 violations, +111.9 ps on the flop's path, the layout signed off
       (run 30)

Try 5
-----

::

    ECO 5 compares, 11 spares, 28 pins moved, 10 new nets, 28 links to nets with wires, 0 nets routed again
    ECO spliced 10 new nets and 28 links, layers M1 M2 M3 M4 V1 V2 V3
    DRC 0 router violations
    WIRING 0 faults
    ANTENNA 0 violations
    SLACK eco l2_clk: 43.9 ps
    HOLD eco: 4.9 ps at u_store_queue.valid_q[13]$_SDFF_PP0_/SI

The 28 "links" are the nets that the router's session held as ordinary nets:
the 12 that gain or lose a pin and are wired on M1 to M4 alone, and the other
nets of the five compare cells. Two nets that lose pins, ``_019390_`` and
``net1113`` (the compares' two inverted copies of bit 0), reach M5 and stay
special wiring; their cut ends were pruned back to the next junction.

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - cluster
     - farthest other pin on its nets (um)
   * - packet = NOR2(cfg', valid')
     - NOR2x2
     - ``spare_0_7``
     - 19.7
   * - packet'
     - INVx1
     - ``spare_0_7``
     - 0.0 (spares only)
   * - ``data_q[24]``
     - INVx1
     - ``spare_0_7``
     - 10.7
   * - select'
     - AOI22x1
     - ``spare_0_7``
     - 0.0 (spares only)
   * - D = NOR2(select', reset)
     - NOR2x1
     - ``spare_0_7``
     - 58.6 (a load of the reset's buffered copy)
   * - granule flop
     - SDFHx1
     - ``spare_1_7``
     - 50.9 (its scan neighbour)
   * - granule, for the compares
     - INVx1
     - ``spare_1_7``
     - 1.3
   * - granule, back to the load logic
     - INVx1
     - ``spare_1_7``
     - 1.4
   * - ``inv0`` from the register's ``QN``
     - INVx1
     - ``spare_1_7``
     - 5.4
   * - NOR2(inv0, granule), to the inverted pins
     - NOR2x2
     - ``spare_1_7``
     - 10.2
   * - NOR2(inv0', granule), to the true pins
     - NOR2x2
     - ``spare_1_6``
     - 32.5

Nets touched: 10 new (``revc_*``), and 12 existing ones whose pins changed:
the ties ``spare_0_7_one``, ``spare_0_7_zero``, ``spare_1_6_one``,
``spare_1_6_zero``, ``spare_1_7_one`` and ``spare_1_7_zero``, the register
outputs of ``cfg_q``, ``valid_q``, ``data_q[24]`` and ``inv_addr[0]``, the
granule flop's ``QN`` (its scan hop), the reset copy, and the two inverted
copies of bit 0 that lost the compares. Layers changed: M1 to M4 and V1 to
V3, nothing above.

Timing of the changed path
--------------------------

``make revc-timing``, each database with its own extracted parasitics:

::

    TIMING before SS setup: 196.3 ps from u_status_input.inv_addr[0]$_DFF_P_/QN to u_store_queue.open_q[29]$_SDFF_PP0_/D
    TIMING before FF hold: 132.4 ps from u_status_input.inv_addr[0]$_DFF_P_/QN to u_reservation.valid_q[1]$_SDFFE_PP0P_/D
    TIMING after SS setup: 111.9 ps from spare_1_7_sdfhx1_1/QN to u_store_queue.open_q[29]$_SDFF_PP0_/D
    TIMING after FF hold: 165.9 ps from spare_1_7_sdfhx1_1/QN to u_reservation.valid_q[1]$_SDFFE_PP0P_/D
    TIMING after SS setup into the granule flop: 717.4 ps from u_return_path.cfg_q$_SDFF_PP0_/QN
    TIMING after FF hold into the granule flop: 69.2 ps from u_return_path.data_q[24]$_DFF_P_/QN
    TIMING after SS setup from the back-invalidate register: 137.7 ps to u_store_queue.open_q[29]$_SDFF_PP0_/D

No spare buffer or hold buffer was needed. In try 4 the flop's path read
+45.6 ps: the flop's ``QN`` drove the 37 um wire back to the load logic
(142.9 ps to its output) and one INVx1 drove both compare gates, 27 um apart
(113.2 ps).

Not checked here
----------------

The stage writes the base's wiring of every untouched net back from the base
DEF text, so it cannot change it, but nothing compares those nets on M1 to M4
after the splice; sign-off's frozen check keeps M5 to M9 and V4 to V8.

Sign-off and checks (run 30)
----------------------------

``SIGNOFF PASS elder_l2if_revc: 29 passed`` on try 5, with ``--record``.
Sign-off's frozen check against the base's final DEF:

::

    frozen base_layers pass 0 changes
    frozen clock_tree pass 0 changes
    frozen ports pass 0 changes          (pins, pin_order and outline alike)
    frozen layer/M5 pass 0 changes       (M6 to M9 and V4 to V8 alike)
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 27

The 27 rerouted nets are the 10 new ones and 17 of the 28 that the router's
session held as ordinary nets; the other 11 came back as they were.

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 28)
     - revision C
   * - setup at SS, sign-off
     - +63.7 ps
     - +63.7 ps (the same path)
   * - hold at FF, sign-off
     - +4.9 ps
     - +4.9 ps
   * - loop slack at SS into the stcx cone
     - +93.2 ps
     - +66.0 ps, +137.7 ps from the back-invalidate registers
   * - power at TT on the workload
     - 49.69 mW
     - 49.69 mW
   * - IR drop, VDD and VSS
     - 1.25%, 1.58%
     - 1.25%, 1.58%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

``make revc-checks`` passed every check of the base on this layout, the scan
shift through all 16 chains included (13,381 stages, the granule flop among
them). ``make revc-lec`` first gave no answer ("no relation between the
registers was found") after 19 minutes, because the checker pairs registers by
name and the granule register is a spare flop. With the flop given the RTL
register's name in the checker's copy of the netlist, it proved the two equal
in 2 minutes. A name changes no function, and sign-off's own equivalence and
RTL checks, which need no such map, passed on the netlist as built.
