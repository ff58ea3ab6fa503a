Run 32: the compact build's trial through global route
=======================================================

Revision C's RTL synthesised at the base's settings (60 ps into the store
queue), then laid out through placement, the clock tree and global route in
the 188.46 x 94.23 um slot at 60% utilization, with scan flops, spares, gates,
OCV and uncertainty in, on the flow of ``2c89690``. The three layouts differ
only in where the store SRAM row stands: where the released macro rules put
it, and two and three strap steps (5.76 um each) west. The placer's target
density was 0.72 in all three.

.. list-table::
   :header-rows: 1

   * - store row
     - released position
     - 2 steps west
     - 3 steps west
   * - overlap with the return row
     - 54.4 um
     - 42.9 um
     - 37.1 um
   * - west channel to the core edge
     - 32.4 um
     - 20.9 um
     - 15.1 um
   * - placed setup, l2_clk
     - +98.9 ps
     - +78.2 ps
     - +57.7 ps
   * - SRAM clock advance at FF after the tree
     - 65.4 ps
     - 58.3 ps
     - 56.4 ps
   * - global route overflow
     - 1 edge (horizontal)
     - 0
     - 0
   * - setup after global route and repair
     - not reached
     - +39.3 ps
     - +24.3 ps
   * - floorplan check
     - passes
     - passes
     - fails
   * - utilization at the floorplan, placed, after the last stage
     - 60.2%, 62.3%, 64.1% (clock tree)
     - 60.2%, 62.3%, 64.2%
     - 60.2%, 62.7%, 64.1%

The released position stopped in global route on one edge over capacity::

    violation type: Horizontal congestion
    comment: capacity:18 usage:19 congestion:1
    bbox = (62.7000, 35.9100) - (63.2700, 36.4800) on Layer -
    FLOW-FAIL: global route overflows on 1 gcell edges

Three steps west failed the floorplan check, which keeps at least 16 um of
tapped rows between an SRAM row and the core edge::

    PASS utilization: 60.2% at the floorplan
    FAIL channels_north: 15.1, 20.4, 20.4, 20.4, 20.4, 47.6 um

The overflowed edge lies 40 um west of the return row, outside the overlap,
where no SRAM narrows the cut. A single edge on one seed is thin evidence, so
the released position and two steps west were placed again with the second
placement seed (``gp_seed 2``) and taken through global route:

.. list-table::
   :header-rows: 1

   * - seed 2
     - released position
     - 2 steps west
   * - placed setup
     - +58.9 ps
     - +46.7 ps
   * - global route overflow
     - 0
     - 0
   * - setup after global route and repair
     - +24.0 ps
     - +50.4 ps
   * - cells after global route
     - 51,606
     - 52,707

So the released position routes at one seed in two, and two steps west
routed at both with the better setup after global route each time (+39.3 and
+50.4 ps against +24.0 ps). The build keeps two steps west (``north_row_shift
2`` in ``flow/compact_settings.tcl``) with seed 1. Its
usage by layer, from the picture's session, and the base's:

.. list-table::
   :header-rows: 1

   * - layer
     - base (run 28)
     - compact
   * - M2
     - 40.9%
     - 44.2%
   * - M3
     - 29.9%
     - 36.3%
   * - M4
     - 31.5%
     - 36.7%
   * - M5
     - 9.4%
     - 14.4%
   * - M6
     - 15.0%
     - 22.5%
   * - M7
     - 0.2%
     - 0.5%
   * - wire length
     - 540,138 um
     - 519,870 um

The loop check on the global-route database (placement estimate) and the
worst path of each family::

    CHECK loop_slack FAIL 70.1 ps worst gather slack at SS (reserve 60 ps), ...; 57.8 ps from the
      gather term's registers and the compare to any endpoint; placement estimate, propagated clocks;
      58.3 ps worst at SRAM inputs (limit 0 ps), ...; 62.0 ps worst at 16 SRAM gate enables ...;
      70.1 ps worst into the stcx check's cone (151 endpoints, 0 below the reserve), 101.7 ps from
      the back-invalidate registers; below: gather term
    FAMILY gather_loop               70.1 ps
    FAMILY gather_term              119.7 ps
    FAMILY store_sram_inputs         74.2 ps
    FAMILY return_sram_inputs        58.3 ps
    FAMILY store_read_gate           62.0 ps
    FAMILY return_read_gate          65.5 ps
    FAMILY core_to_l2                48.4 ps

The compare's 57.8 ps fell 2.2 ps short of the reserve at this estimate. The
same check on the base's global-route database gives 53.8 ps there (79.6 ps
gather, 76.5 ps stcx cone, 31.2 ps at the SRAM inputs), and the base closed
at 81.6 ps once routed, so detailed routing started with the released margin
and Vt mix. The routed layout is recorded in run 33.

Flow changes checked in this run
--------------------------------

* The floorplan check now takes its outline and utilization from the build's
  settings. Revision A's and the base's floorplan and spare stages, run again
  into scratch folders, gave ``1_floorplan.def`` and ``3_scan_swap.def`` byte
  for byte as in the build folder (runs 23 and 28).
* The spare stage stops on a cluster centre outside the core. Run with the
  base's grid of fixed microns in the compact slot, it stopped as it must::

      FLOW-FAIL: spare cluster at 199 16 um lies outside the core

Not checked here: IR drop, power and the sign-off groups, which wait for the
routed layout.
