Run 36: the compact base laid out again with loop spares, and signed off
========================================================================

The compact build from synthesis to GDS with the flow of ``72ce284`` (trial 3
of run 35 taken through detailed routing, with the hold ECO stage), in
``build/compact``, then signed off alone with ``--record``. The layout was
built twice, in ``build/compact`` and in a second folder, and both gave the
same routed DEF and database (``483cab55...`` and ``77ba22fd...``). The
review fixes of ``19e328c`` change checks and the hold ECO stage's reports,
and the stage rerun at that commit wrote the same DEF and database again.

Layout
------

::

    LOOP 2327 endpoints, 1237 beyond 12.0 um of a grid spare of every kind
    LOOP 33 clusters within 9.0 um of every open endpoint
    LOOP 2137 endpoint drivers raised to x2
    SPARE 264 loop spares in 33 clusters, farthest loop endpoint 11.9 um Manhattan from a spare of its kind
    SLACK loop_spares l2_clk: -93.6 ps
    SLACK global_route l2_clk: 24.9 ps
    DRC 0 router violations
    SLACK route l2_clk: 54.8 ps
    HOLD route: -2.8 ps at u_request_fifo.input_q[15]$_DFF_P_/D
    HOLD ECO u_request_fifo.input_q[15]$_DFF_P_/D: -2.8 ps, 1 delay cells
    DRC 0 router violations after the hold ECO
    HOLD ECO u_request_fifo.input_q[15]$_DFF_P_/D: 14.2 ps after the change
    STAGE 10_hold_eco: 26.5 s, 52411 cells, 8 macros, 3221 taps, 53985 fill

The raised drivers load the gather buffers ahead of them, so the stage reads
-93.6 ps, and the repair at global route resizes 1,908 cells down. On the
routed layout 1,349 of the 2,327 endpoint drivers are x1 again.

Sign-off and checks
-------------------

``signoff run signoff/elder_l2if_compact.toml -j 8 --record``::

    PASS  slack        69 of 69 items passed, 968 s
    PASS  mutants      2 of 2 items passed, 2220 s
    PASS  ir           2 of 2 items passed, 2328 s
    SIGNOFF PASS elder_l2if_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 33)
     - run 36
   * - placed cells, spares
     - 52,117, 528
     - 52,411, 792 (1.51%)
   * - utilization at the floorplan, routed
     - 60.2%, 64.2%
     - 60.2%, 64.6%
   * - SLVT share
     - 3.6%
     - 3.7%
   * - setup at SS, hold at FF (sign-off)
     - +76.5 ps, +7.1 ps
     - +61.2 ps, +7.1 ps
   * - gather endpoints, compare, stcx cone at SS
     - 89.5, 85.9, 85.9 ps
     - 103.0, 69.4, 69.4 ps
   * - stcx cone from the back-invalidate registers
     - 140.4 ps
     - 167.4 ps
   * - return SRAM inputs, SRAM gate enables
     - 66.6 ps, 74.2 ps
     - 54.8 ps, 67.1 ps
   * - SRAM clock ahead of registers at FF
     - 69.0 ps
     - 67.9 ps
   * - port registers from their clock's mean (sign-off, project)
     - 8.8 ps
     - 8.8 ps, 9.6 ps
   * - worst crossing (FIFO storage)
     - 738.5 ps
     - 733.2 ps
   * - M7 over the reserved tracks
     - 0 shapes on 981 tracks
     - 0 shapes on 981 tracks
   * - scan chains
     - 16, 13,382 stages
     - 16, 13,382 stages
   * - power at TT, clock network
     - 50.0 mW, 3.28 mW
     - 50.0 mW, 3.27 mW
   * - static IR drop, VDD and VSS
     - 1.50%, 1.65%
     - 1.49%, 1.96%
   * - wire length (sign-off)
     - 409,288 um
     - 409,659 um
   * - mutants, coverage
     - 30 of 30, 20 of 20; 100%, 100%
     - 30 of 30, 20 of 20; 100%, 100%
   * - loop reach (farthest endpoint, beyond 12 um)
     - 26.8 um, 1,174 for NAND2
     - 11.9 um, none
   * - cost check ranked 10 deep (above 60 ps, worst)
     - 117 of 120, 138.5 ps
     - 18 of 120, 80.0 ps
   * - cost check ranked 40 deep
     - not run
     - 119 of 474, 83.8 ps

Setup fell by 15 ps, to the return SRAMs' read address, which the reserve
does not cover. The loop gained 13.5 ps at the gather endpoints and lost
16.5 ps in the stcx cone (``unsent_q[3]``), which keeps 9.4 ps above the
reserve. ``make compact-checks`` passed (utilization, SLVT, M7, loop slack,
SRAM hold, clock, floorplan, scan through 16 chains, four-state run,
latency, crossings), and so did ``make compact-spares``. ``make
compact-spare-cost`` fails as listed in ``checks.pending``. ``make
compact-model-compare`` passed at SS and FF (worst difference 1.23 ps,
pessimism up to 12.64 ps, none optimistic). ``make compact-selftests``
passed on the second folder's identical layout, each of the spare, cost and
pending selftests rejecting its fault and the cost check passing at a 200 ps
limit.

The timing models of the other five configurations were compared on the
layouts of the working build folder with their views written again without
derates (worst difference 0.91 ps, none optimistic). The release run repeats
every comparison on the layouts that it builds.

Unchecked
---------

``make compact-lec``, ``compact-test``, ``compact-bench`` and
``compact-lp-bench`` were not run on this layout outside the release run.
Sign-off's equivalence, RTL and bench groups passed on it.
