Run 33: the compact build, routed and signed off
=================================================

The layout of run 32 with the store row two strap steps west, taken through
detailed routing with the flow of ``2c89690`` (the later commits up to
``4a7b4f7`` change checks, reports and documents, not a layout stage). The
RTL is revision C's, synthesised with the base's settings, and nothing was
repaired by hand.

Layout
------

::

    SPARE 528 cells in 24 clusters, 48 flops
    SLACK place l2_clk: 78.2 ps
    CLOCK cts SRAM FF: clock pins 58.3 to 81.9 ps ahead of the register mean
    SLACK global_route l2_clk: 39.3 ps
    DRC 10 router violations after the first pass, 15 nets routed again
    DRC 0 router violations
    STAGE 9_route: 115.4 s, 52117 cells, 8 macros, 3221 taps, 54593 fill
    SLACK route l2_clk: 66.6 ps
    HOLD route: 7.9 ps at u_request_fifo.g_entry[0].word_q[138]$_DFF_P_/SI
    CLOCK route SRAM FF: clock pins 69.0 to 79.7 ps ahead of the register mean

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 28, sign-off of run 31)
     - compact build
   * - die
     - 210.06 x 105.03 um, 22,063 um2
     - 188.46 x 94.23 um, 17,759 um2
   * - utilization at the floorplan, routed
     - 48.2%, 51.3%
     - 60.2%, 64.2%
   * - placed cells
     - 51,588
     - 52,117
   * - SLVT share
     - 2.3%
     - 3.6%
   * - wire length (sign-off)
     - 427,222 um
     - 409,288 um
   * - setup at SS, hold at FF (sign-off)
     - +63.7 ps, +4.9 ps
     - +76.5 ps, +7.1 ps
   * - gather endpoints, compare, stcx cone at SS
     - 93.2, 81.6, 93.2 ps
     - 89.5, 85.9, 85.9 ps
   * - stcx cone from the back-invalidate registers
     - 140.4 ps
     - 140.4 ps
   * - return SRAM inputs, SRAM gate enables
     - 43.9 ps, 66.5 ps
     - 66.6 ps, 74.2 ps
   * - SRAM clock ahead of registers at FF, slew at SS
     - 63.7 ps, 57.6 ps
     - 69.0 ps, 47.8 ps
   * - port registers from the mean arrival
     - 10.4 ps
     - 8.8 ps (sign-off 8.3 ps)
   * - worst crossing (FIFO storage, bound 800 ps)
     - 713.3 ps
     - 738.5 ps
   * - M7 reservation
     - 0 shapes on reserved tracks
     - 0 of 45,144 shapes on 981 reserved tracks
   * - scan
     - 16 chains, 13,381 stages
     - 16 chains, 13,382 stages (the granule flop)
   * - power at TT, of it the clock network
     - 49.69 mW, 2.96 mW
     - 50.00 mW, 3.28 mW
   * - static IR drop, VDD and VSS
     - 1.25%, 1.58%
     - 1.50%, 1.65%
   * - spares, farthest placed cell from a cluster
     - 528 in 24 clusters, 22.4 um
     - 528 in 24 clusters, 20.3 um (28.7 um Manhattan)

The loop figures are the project's loop check on the routed database with
its SPEF. Every loop figure clears the 60 ps reserve, the nearest being the
compare and the stcx cone at 85.9 ps. The crossing to the FIFO storage is
25 ps longer than in the base and 61.5 ps inside its bound. The routed
picture with the clusters marked is ``doc/images/compact_routed.png``.

Checks and benches
------------------

::

    CHECK utilization PASS 60.2% at the floorplan (target 60% within 2 points, core 17152.6 um2), 64.2% in elder_l2if.final.def
    CHECK slvt PASS 3.6% SLVT (1854 of 52117 placed cells, limit 28%) in elder_l2if.final.odb
    CHECK loop_slack PASS 89.5 ps worst gather slack at SS (reserve 60 ps), ...; 85.9 ps from the gather
      term's registers and the compare to any endpoint; SPEF, propagated clocks; 66.6 ps worst at SRAM
      inputs ...; 74.2 ps worst at 16 SRAM gate enables ...; 85.9 ps worst into the stcx check's cone
      (151 endpoints, 0 below the reserve), 140.4 ps from the back-invalidate registers
    CHECK sram_hold PASS SRAM clock pins at least 69.0 ps ahead of the register mean at FF (limit 45 ps), ...
    CHECK clock PASS 8.8 ps worst port register from its clock's mean (limit 30 ps, ...)
    CHECK floorplan (floorplan): all passed
    CHECK floorplan (placed): all passed
    SCAN PASS 16 chains, 13382 stages checked in the last 32 edges
    XPROP PASS 86 requests taken, 131 L2 request beats, 146 core returns, 800 cycles checked
    LATENCY PASS at most 5 cycles, limit 6, l2_clk 1.111 ns, core_clk 1.000 ns
    CHECK crossings PASS 4 groups within their bounds at SS ..., least slack 61.5 ps (storage)
    SPARE PASS 528 cells in 24 clusters, 22 to 22 a cluster, 48 flops
    SPARE PASS farthest of 51589 cells 20.3 um from a cluster, 28.7 um Manhattan
    Verdict: EQUIVALENT (exit 0)

``make compact-test`` passed 16 of 16 runs, ``make compact-bench`` 7 of 7
(revision C's directed runs, the new ``inv_stcx_after_packet`` included) and
``make compact-lp-bench`` 11 of 11. ``make compact-lec`` proved the routed
netlist equal to the build's RTL.

``make compact-checks-selftest`` ran every selftest of the checks on this
layout, and all 27 faults were rejected. Its first run, with the released
fault of 300 ps on the back-invalidate register's bit 0, passed the faulty
layout (``71.1 ps worst into the stcx check's cone``), because with the
granule synthesized that bit reaches the cone through its multiplexer with
some 330 ps to spare. The build now takes a fault of 500 ps (review CR-7).
``make compact-spares-selftest`` rejected a grid without ``spare_1_4`` and
one with a cell short.

Cost of a spare gate
--------------------

``make compact-spare-cost`` spliced a spare NAND2x1 and NOR2x2 of each
cluster in turn before the worst gather endpoint, ``open_q[59]`` (70.1 ps on
placement estimates, 89.5 ps with the SPEF)::

    COST spare_1_3_nand2x1_0 at 83.3 46.8 um, 8.3 um away (10.1 um Manhattan): slack 36.9 ps, cost 33.2 ps
    COST spare_1_3_nor2x2_0 at 82.2 47.1 um, 8.9 um away (11.4 um Manhattan): slack 28.5 ps, cost 41.5 ps
    COST spare_0_3_nand2x1_0 at 83.3 16.1 um, 22.8 um away (24.7 um Manhattan): slack -12.3 ps, cost 82.4 ps
    COST spare_0_3_nor2x2_0 at 82.2 16.3 um, 22.6 um away (25.5 um Manhattan): slack -3.1 ps, cost 73.2 ps
    COST spare_1_4_nor2x2_0 at 105.5 47.1 um, 21.9 um away (28.6 um Manhattan): slack -10.6 ps, cost 80.7 ps
    COST spare_1_4_nand2x1_0 at 106.5 46.8 um, 22.7 um away (29.3 um Manhattan): slack -27.0 ps, cost 97.1 ps

One gate fits the 60 ps reserve only within about 15 um of the endpoint, and
the 150 loop endpoint flops lie 10 to 19 um from their nearest cluster
(review CR-1). This is left open.

Sign-off
--------

``signoff run signoff/elder_l2if_compact.toml -j 8 --record`` on this layout::

    PASS  frozen       2 of 2 items passed
    PASS  slack        69 of 69 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed
            note: the deck ran on 38 of the die's 190 windows; --seed draws others
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS elder_l2if_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mutants were 30 of 30 and 20 of 20 caught, one of them only by the
extra benches, and one of each draw equivalent. The frozen check held the
ports and their order against the base's final DEF. The run took 39 minutes
on 8 cores beside the checks and benches. Its 19 figures are the compact
rows of ``runs/signoff.csv``.

Not checked here: the DRC deck's other 152 windows, and the new directed run
in sign-off's benches (review CR-10).
