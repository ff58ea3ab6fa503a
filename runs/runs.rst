Runs
====

Each row is one run of the flow, in order. Slack is setup on ``l2_clk`` at SS
and the worst hold over both corners (and, from run 09, both the operating and
the capture mode), as the flow read them at the last stage reached: estimated
before routing, extracted after it. Where sign-off timed the layout, its own
figures are given in the run's record. Overflow counts gcell edges over the
adjusted capacity, DRC the router's markers. Utilization is cells, taps and
macros over the core. Placed cells leave out taps, fill and the SRAMs.

Runs 02 to 13 used the RTL of ``fc3bdd0``, runs 14 and 15 the frozen
RTL of ``bbed88d``, and runs 16 to 19 the RTL frozen again at ``f1b6c09``. Runs 02 to 09 ran on the
flow of ``34324e1`` with earlier states of the clock-tree, routing, GDS and
view stages, runs 10 and 11 on the flow of ``418b3da``, and runs 14 and 15 on
the outline and power grid of ``7cc504a`` (run 14 without the rectangles over
the added cuts). Run 10 also had
the constraints of ``33a23a2``, whose change was a comment.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - utilization
     - placed cells
     - RTL
   * - :doc:`01 <01_trial_netlist>`
     - placement
     - 51.6
     - 0
     -
     -
     -
     - 55.4%
     - 47,577
     - ``c9c5fde``
   * - :doc:`02 <02_tree_on_leaves>`
     - clock tree
     - 23.5
     - 0
     - 7.1
     -
     -
     - 60.1%
     - 57,057
     - ``fc3bdd0``
   * - :doc:`03 <03_tree_insertion_delay>`
     - clock tree
     - 27.0
     - 0
     - 5.9
     -
     -
     - 57.0%
     - 50,457
     - ``fc3bdd0``
   * - :doc:`04 <04_sram_clock_branch>`
     - clock tree
     - 41.0
     - 0
     - 5.8
     -
     -
     - 56.9%
     - 50,365
     - ``fc3bdd0``
   * - :doc:`05 <05_hold_repair_count>`
     - global route
     - 41.6
     - 0
     - -3.1
     - 256
     -
     - 56.9%
     - 49,859
     - ``fc3bdd0``
   * - :doc:`06 <06_global_route_layers>`
     - global route
     - 52.0
     - 0
     - 5.2
     - 0
     -
     - 56.8%
     - 49,842
     - ``fc3bdd0``
   * - :doc:`07 <07_first_route>`
     - detailed route
     - 55.5
     - 0
     - 2.4
     - 0
     - 0
     - 56.8%
     - 49,842
     - ``fc3bdd0``
   * - :doc:`09 <09_signoff_timing_2>`
     - detailed route
     - 44.0
     - 0
     - 5.6
     - 0
     - 0
     - 57.3%
     - 51,048
     - ``fc3bdd0``
   * - :doc:`10 <10_route_fixes>`
     - detailed route
     - 45.8
     - 0
     - 3.3
     - 0
     - 0
     - 57.2%
     - 50,825
     - ``fc3bdd0``
   * - :doc:`14 <14_rect_only_cuts>`
     - detailed route (failed)
     -
     -
     -
     - 0
     - 8,082
     - 50.7%
     - 50,108
     - ``bbed88d``
   * - :doc:`15 <15_freeze_signoff>`
     - detailed route
     - 68.3
     - 0
     - 7.7
     - 0
     - 0
     - 50.9%
     - 50,061
     - ``bbed88d``
   * - :doc:`16 <16_hwsync_rebuild>`
     - detailed route
     - 57.4
     - 0
     - 2.6
     - 0
     - 22, then 0
     - 51.0%
     - 50,994
     - ``f1b6c09``
   * - :doc:`18 <18_eco_trials>`
     - ECO, detailed route
     - 45.6
     - 0
     - 2.6
     - 0
     - 0
     - 51.0%
     - 51,094
     - stand-in
   * - :doc:`19 <19_eco_revision_b>`
     - ECO, detailed route
     - 47.5
     - 0
     - 2.6
     - 0
     - 0
     - 51.0%
     - 51,097
     - ``f1b6c09`` with ``eco/``
   * - :doc:`20 <20_release>`
     - both revisions, sign-off
     - 57.4, 47.5
     - 0
     - 2.6
     - 0
     - 0
     - 51.0%
     - 50,994, 51,097
     - ``f1b6c09``, with ``eco/``
   * - :doc:`21 <21_grade_trial>`
     - grade, placement
     - 57.9
     - 0
     -
     -
     -
     - 49.5%
     - 49,409
     - grade of ``fdb3644``
   * - :doc:`22 <22_grade_first_route>`
     - grade, detailed route and sign-off
     - 20.8
     - 0
     - 4.0
     - 0
     - 0
     - 51.2%
     - 52,688
     - grade of ``fdb3644``
   * - :doc:`23 <23_release_1_1>`
     - both revisions and the grade, sign-off
     - 57.4, 47.5, 20.8
     - 0
     - 2.6, 2.6, 4.0
     - 0
     - 0
     - 51.0%, 51.0%, 51.2%
     - 50,994, 51,097, 52,688
     - ``f1b6c09``, with ``eco/``, with ``eco/`` and ``grade/``
   * - :doc:`24 <24_lp_trial>`
     - low-power build, clock tree
     - 36.9
     - 0
     - 9.4
     -
     -
     - 51.1%
     - 51,431
     - low-power build of ``17ce310``
   * - :doc:`25 <25_lp_first_route>`
     - low-power build, detailed route and sign-off
     - 95.1
     - 0
     - 5.9
     - 0
     - 0
     - 51.3%
     - 51,937
     - low-power build of ``17ce310``
   * - :doc:`26 <26_lp_route>`
     - low-power build, detailed route and sign-off
     - 57.2
     - 0
     - 5.0
     - 0
     - 0
     - 51.1%
     - 51,796
     - low-power build of ``17ce310``
   * - :doc:`27 <27_release_1_2>`
     - both revisions, the grade and the low-power build, sign-off
     - 57.4, 47.5, 20.8, 57.2
     - 0
     - 2.6, 2.6, 4.0, 5.0
     - 0
     - 0
     - 51.0%, 51.0%, 51.2%, 51.1%
     - 50,994, 51,097, 52,688, 51,796
     - ``f1b6c09``, with ``eco/``, with ``grade/``, with ``lp/``
   * - :doc:`28 <28_base_spares>`
     - the base (low-power build with spares and the 60 ps reserve), detailed route
     - 43.9
     - 0
     - 4.9
     - 0
     - 0
     - 51.3%
     - 51,588
     - low-power build of ``17ce310``
   * - :doc:`29 <29_revc_eco>`
     - revision C, metal-only ECO on run 28
     - 43.9
     - 0
     - 4.9
     -
     - 0
     - 51.3%
     - 51,588
     - revision C (``eco/revc/`` over the low-power build)
   * - :doc:`31 <31_release_1_3>`
     - both revisions, the grade, the base and revision C, sign-off
     - 57.4, 47.5, 20.8, 43.9, 43.9
     - 0
     - 2.6, 2.6, 4.0, 4.9, 4.9
     - 0
     - 0
     - 51.0%, 51.0%, 51.2%, 51.3%, 51.3%
     - 50,994, 51,097, 52,688, 51,588, 51,588
     - ``f1b6c09``, with ``eco/``, with ``grade/``, with ``lp/``, with ``eco/revc/``
   * - :doc:`32 <32_compact_trial>`
     - the compact build, store row 0, 2 and 3 steps west: clock tree (global route overflowed), global route, global route
     - 33.0, 39.3, 24.3
     - 0
     - 9.3, 9.5, 10.0
     - 1, 0, 0
     -
     - 64.1%, 64.2%, 64.1%
     - 51,892, 52,117, 52,026
     - revision C
   * - :doc:`33 <33_compact_route>`
     - the compact build, detailed route, sign-off
     - 66.6
     - 0
     - 7.9
     - 0
     - 0
     - 64.2%
     - 52,117
     - revision C
   * - :doc:`34 <34_release_1_4>`
     - all six configurations from an empty folder, sign-off
     - 57.4, 47.5, 20.8, 43.9, 43.9, 66.6
     - 0
     - 2.6, 2.6, 4.0, 4.9, 4.9, 7.9
     - 0
     - 0
     - 51.0%, 51.0%, 51.2%, 51.3%, 51.3%, 64.2%
     - 50,994, 51,097, 52,688, 51,588, 51,588, 52,117
     - ``f1b6c09``, with ``eco/``, with ``grade/``, with ``lp/``, with ``eco/revc/``, revision C's again
   * - :doc:`35 <35_loop_spare_trials>`
     - the compact build with loop spares, three trials: global route each
     - 23.9, 42.8, 24.9
     - 0
     - 9.8, 9.9, 9.9
     - 0, 0, 0
     -
     - 64.1%, 64.6%, 64.6%
     - 51,678, 53,184, 52,410
     - revision C
   * - :doc:`36 <36_compact_tapeout_layout>`
     - the compact build with loop spares, detailed route, hold ECO, sign-off
     - 54.8
     - 0
     - 5.6
     - 0
     - 0
     - 64.6%
     - 52,411
     - revision C
   * - :doc:`37 <37_release_1_5>`
     - all six configurations from an empty folder, sign-off, selftests, mutants, model comparisons
     - 57.4, 47.5, 20.8, 43.9, 43.9, 54.8
     - 0
     - 2.6, 2.6, 4.0, 4.9, 4.9, 5.6
     - 0
     - 0
     - 51.0%, 51.0%, 51.2%, 51.3%, 51.3%, 64.6%
     - 50,994, 51,097, 52,688, 51,588, 51,588, 52,411
     - ``f1b6c09``, with ``eco/``, with ``grade/``, with ``lp/``, with ``eco/revc/``, revision C's again
   * - :doc:`38 <38_return_repair_start>`
     - revision A routed and revision B's ECO; stopped at the grade's global route
     - 20.8, 20.9
     - 0
     - 6.7, 6.7
     - 0, 0, 2 (grade)
     - 0
     - 50.8%, 50.8%
     - 50,412, 50,513
     - ``5c830c5``, with ``eco/``
   * - :doc:`39 <39_release_1_6>`
     - all six configurations from an empty folder, sign-off (``--record``), checks, selftests, mutants, model comparisons
     - 20.8, 20.9, 78.5, 40.8, 40.8, 30.4
     - 0
     - 6.7, 6.7, 4.7, 6.2, 6.2, 6.3
     - 0
     - 0
     - 50.8%, 50.9%, 51.1%, 51.7%, 51.7%, 64.7%
     - 50,412, 50,513, 51,807, 52,429, 52,429, 52,158
     - ``2397a58``'s, with ``eco/``, with ``grade/``, with ``lp/``, with ``eco/revc/``, revision C's again
   * - :doc:`40 <40_rotation_mend_attempts>`
     - revisions A and B, the grade and the base routed; stopped at revision C's plan, then at the compact build's route
     - 55.7, 40.0, 19.6, 51.8
     - 0
     - 6.8, 6.8, 5.8, 3.3
     - 0, 0, 0, 0, 1 (compact)
     - 0
     - 51.0% (A), 51.3% (grade), 51.7% (base)
     - 50,805, 50,907, 53,007, 52,200
     - ``19cca7f``'s, with ``eco/``, with ``grade/``, with ``lp/``
   * - :doc:`41 <41_guided_route_start>`
     - revisions A and B, the grade and the base routed; stopped at revision C's plan
     - 59.2, 38.5, 20.2, 50.3
     - 0
     - 5.7, 5.9, 7.0, 2.2
     - 0
     - 0
     - 51.0% (A), 51.3% (grade), 51.7% (base)
     - 50,805, 50,907, 53,007, 52,200
     - ``19cca7f``'s, with ``eco/``, with ``grade/``, with ``lp/``
   * - :doc:`42 <42_port_buffer_stop>`
     - all six laid out; sign-off of A and B failed on a port buffer, stopped in the grade's and the base's
     - 59.2, 38.5, 20.2, 50.3, 50.3, 43.4
     - 0
     - 5.7, 5.9, 7.0, 2.2, 2.2, 7.5
     - 0
     - 0
     - 51.0% (A), 51.3% (grade), 51.7% (base)
     - 50,805, 50,907, 53,007, 52,200, 52,200, 53,359
     - ``19cca7f``'s, with ``eco/``, with ``grade/``, with ``lp/``, with ``eco/revc/``, revision C's again
   * - :doc:`43 <43_rotation_mend_release>`
     - all six laid out; A and B signed off; cut off in the grade's and the base's sign-off
     - not kept
     - not kept
     - not kept
     - not kept
     - 0
     - not kept
     - not kept
     - ``19cca7f``'s, with ``eco/``, with ``grade/``, with ``lp/``, with ``eco/revc/``, revision C's again
   * - :doc:`44 <44_release_1_7>`
     - all six laid out and signed off
     - 59.2, 38.4, 20.2, 50.3, 50.3, 43.4
     - 0
     - 5.7, 5.8, 7.0, 2.2, 2.2, 7.5
     - 0
     - 0
     - 51.3% (grade), 51.7% (base), 65.3% (compact)
     - 50,806, 50,908, 53,008, 52,201, 52,201, 53,360
     - ``19cca7f``'s, with ``eco/``, with ``grade/``, with ``lp/``, with ``eco/revc/``, revision C's again
   * - :doc:`45 <45_sram_clock_early_cause>`
     - all six laid out; stopped in the sign-off of A and B
     - 59.2, 38.4, 20.2, 50.3, 50.3, 43.4
     - 0
     - 5.7, 5.8, 7.0, 2.2, 2.2, 7.5
     - 0
     - 0
     - 51.3% (grade), 51.7% (base), 65.3% (compact)
     - 50,806, 50,908, 53,008, 52,201, 52,201, 53,360
     - ``19cca7f``'s, with ``eco/``, with ``grade/``, with ``lp/``, with ``eco/revc/``, revision C's again
   * - :doc:`46 <46_release_1_7>`
     - all six laid out and signed off
     - 59.2, 38.4, 20.2, 50.3, 50.3, 43.4
     - 0
     - 5.7, 5.8, 7.0, 2.2, 2.2, 7.5
     - 0
     - 0
     - 51.3% (grade), 51.7% (base), 65.3% (compact)
     - 50,806, 50,908, 53,008, 52,201, 52,201, 53,360
     - ``19cca7f``'s, with ``eco/``, with ``grade/``, with ``lp/``, with ``eco/revc/``, revision C's again
   * - :doc:`47 <47_revc_equivalence>`
     - all six laid out at ``e7ccfbc`` and signed off at ``a6fc53b``; five selftest phases failed
     - 59.2, 38.4, 20.2, 50.3, 50.3, 43.4
     - 0
     - 5.7, 5.8, 7.0, 2.2, 2.2, 7.5
     - 0
     - 0
     - 51.3% (grade), 51.7% (base), 65.3% (compact)
     - 50,806, 50,908, 53,008, 52,201, 52,201, 53,360
     - ``19cca7f``'s, with ``eco/``, with ``grade/``, with ``lp/``, with ``eco/revc/``, revision C's again
   * - :doc:`48 <48_main_adb6d8e>`
     - run 47's layouts signed off at ``adb6d8e``
     - 59.2, 38.4, 20.2, 50.3, 50.3, 43.4
     - 0
     - 5.7, 5.8, 7.0, 2.2, 2.2, 7.5
     - 0
     - 0
     - 51.3% (grade), 51.7% (base), 65.3% (compact)
     - 50,806, 50,908, 53,008, 52,201, 52,201, 53,360
     - ``19cca7f``'s, with ``eco/``, with ``grade/``, with ``lp/``, with ``eco/revc/``, revision C's again

Run 43's folder was lost when its machine was shut down, so its flow figures
were not kept. Run 44 is the same flow and RTL, and its row is ordered as
run 34's. Run 45 rebuilt run 44's layouts from ``0939ba9`` and was stopped
once the loop check's selftest was mended. Run 46, release 1.7 at
``a2e73a7``, built the same layouts from an empty folder with the mended
selftest; its row is ordered as run 34's. Run 47 built the same layouts again from an
empty folder at ``e7ccfbc`` and ran ``make signoff`` of ``a6fc53b`` on
them, and run 48 ran ``make signoff`` of ``adb6d8e`` in the same folder;
no stage's inputs differ between the three commits, so neither rebuilt a
stage, and their rows are run 46's.

Run 38 stopped at the grade's global route, and run 39, release 1.6, laid
out all six configurations again with the return-port and reset-edge repair
from a clean checkout of ``dd350f8``; its row is ordered as run 34's, with
the flow's own figures, and its record gives sign-off's.

Runs 21 and 22 are the 1000 MHz grade, whose slack is against its 1000 ps
``l2_clk``. Its RTL is revision B's with the grade's patch, and its flow that
of ``fdb3644``. Run 23 rebuilt runs 20 and 22 from a clean checkout of
``b459633`` and signed off all three; its row gives revision A's figure, then
revision B's, then the grade's.

Runs 24 to 26 are the low-power build, whose RTL is revision B's with the
grade's patch and that of ``lp/`` (unchanged since ``17ce310``). Run 24 used
the clock-tree stage of ``e135dcd`` for its second tree, run 25 that of
``e135dcd``, and run 26 that of ``2102a95``. Run 27 rebuilt runs 23 and 26
from a clean checkout of ``19b0986`` and signed off all four; its row gives
revision A's figure, then revision B's, the grade's and the low-power
build's.

Runs 35 and 36 are the tapeout of the compact base: run 35 the three trials
of the loop spares through global route (trials 1 and 2 on uncommitted
states of the spare stage, trial 3 on the flow of ``72ce284``), run 36 the
layout of trial 3 routed with the hold ECO stage and its sign-off
(``--record``). Run 32 is the compact build's trial through global route, with three
positions of the store row (its record also holds a second placement seed),
and run 33 its routed layout with the flow of ``2c89690`` and its sign-off
(``--record``). Run 37 rebuilt runs 34 and 36 from an empty folder with a
clean checkout of ``f12e9cd`` in one run and signed off all six; its row
is ordered as run 34's. Run 34 rebuilt runs 31 and 33 from an empty folder with a
clean checkout of ``4a7b4f7`` in one run and signed off all six; its row
gives revision A's figure, then revision B's, the grade's, the base's,
revision C's and the compact build's. Runs 28 and 29 are the tapeout base and revision C, built with the flow of
``1e0ea52`` and the ECO stage of ``4edc000``. Run 30 is the sign-off of both
(each whole, with ``--record``), given in their records; revision C's
figures are the ECO stage's. Run 31 rebuilt runs 27, 28 and 29 from a clean
checkout of ``155b254``, continued at ``e95f4db`` after a make fault, and
signed off all five; its row gives revision A's figure, then revision B's,
the grade's, the base's and revision C's. Run 08 is the sign-off of run 07's layout, and runs 11, 12 and 13 are those
of run 10's, so they have no row of their own. Run 17 is the sign-off of run
16's layout. Runs 18 and 19 start from run 16's routed database, and their
flow figures are those of the ECO stage. Run 20 rebuilt runs 16 and 19 from a
clean checkout of ``502963d`` and signed off both; its row gives revision A's
figure, then revision B's. Run 15's record holds its
sign-off runs. Run 13 rebuilt run 10's layout
from a clean checkout of ``b4ec8bb`` and got the same routed DEF. Run 05 ended with hold unmet
because its global route was redone after the repair without a second one,
which the flow now does incrementally (run 06).
