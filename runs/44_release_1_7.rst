Run 44: release 1.7, the rotation mend signed off on all six configurations
===========================================================================

``make signoff SIGNOFF_PAIR_JOBS="7 --record"`` on a clean clone of
``c3483ca``, into an empty folder, in 212 minutes with a peak of 37.4 GB
(revision C and the compact build side by side). It is run 43's flow and
RTL, with the mended rotation of the core return port in every
configuration. All six were laid out in 34 minutes with no router
violation, and revision C's ECO closed on the base with 11 spares as in
runs 42 and 43. Every sign-off passed::

    SIGNOFF PASS elder_l2if: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS elder_l2if_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS elder_l2if_1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS elder_l2if_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS elder_l2if_revc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS elder_l2if_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures (setup at SS, hold at FF, power at TT)
   :header-rows: 1

   * - configuration
     - setup (ps)
     - hold (ps)
     - power (mW)
     - flow setup, hold after extraction (ps)
   * - revision A
     - +74.6
     - +5.6
     - 75.2
     - +59.2, +5.7
   * - revision B (102 ECO instances)
     - +49.1
     - +5.5
     - 75.2
     - +38.4, +5.8
   * - the grade (1000 ps)
     - +25.2
     - +6.3
     - 81.0
     - +20.2, +7.0
   * - the base
     - +56.6
     - +6.4
     - 50.1
     - +50.3, +2.2
   * - revision C
     - +56.6
     - +6.4
     - 50.1
     - +50.3, +2.2
   * - the compact build
     - +48.7
     - +6.2
     - 50.2
     - +43.4, +7.5

The return-port benches ran on all six RTLs. The largest waits were 132
cycles for a beat and 1,999 for a result (``random_returns``), against
8,448 and 4,616, and ``critical_line_end`` delivered tag 31's line with a
largest wait of 8 cycles::

    RETURNS critical_line_end PASS largest wait 8 cycles for a beat (12 beats, bound 8448), 0 for a result (0 results, bound 4616)
    RETURNS random_returns PASS largest wait 132 cycles for a beat (19696 beats, bound 8448), 1999 for a result (86 results, bound 4616)

Project checks, model comparisons and the selftests of the grade, the base,
revision C and the compact build passed. Three items did not:

* Revision C's own equivalence job (``make revc-lec``) gave no answer, as on
  release 1.6's layout (``Verdict: INCONCLUSIVE``), so ``checks_revc``
  failed. Sign-off's equivalence group passed on revision C.
* ``compact:spare_cost`` stayed open within its listed bounds: 61 of 480
  splices above 60 ps, worst 81.1 ps.
* The selftest ``sram_clock_early`` failed on revisions A and B. With three
  SRAM clock pins moved to the port net, the loop check rejected the layout
  as it should, but its gather-term leg also fell to 54.5 ps, below the
  60 ps reserve, and the selftest expects a failure on the SRAM inputs alone::

      CHECK loop_slack FAIL 105.0 ps worst gather slack at SS (reserve 60 ps), ... 54.5 ps through the gather term to any endpoint; ... -99.4 ps worst at SRAM inputs
      selftest sram_clock_early: the check failed on more than the SRAM inputs

  Why the fault moved the gather term was not analysed in this run (run 45
  found the cause in the fault). The layout checks' selftests stop at their
  first miss, so ``sram_clock_late``, ``sram_input_false`` and
  ``port_register_early`` did not run on revisions A and B. The crossing
  report's selftests are a target of their own, and ``bound_cut`` and
  ``bound_removed`` ran and rejected their faults on all six.

The other figures of ``doc/figures.rst`` were not carried over from this
run. Run 46 rebuilt the same layouts, and the documents give its figures.
