Run 46: release 1.7, every selftest on all six layouts
======================================================

``make signoff SIGNOFF_PAIR_JOBS="7 --record"`` on a clean clone of
``a2e73a7``, into an empty folder, in 212 minutes with a peak of
38.7 GB. It is run 44's flow and RTL with the mended ``sram_clock_early``
fault of ``370e20f`` and the cost check's pending bounds of ``a2e73a7``. The
six layouts are run 44's: the flow's figures, sign-off's figures and the
compact build's spare map are the same to the last digit. Every sign-off
passed::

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
   * - revision A
     - +74.6
     - +5.6
     - 75.2
   * - revision B (102 ECO instances)
     - +49.1
     - +5.5
     - 75.2
   * - the grade (1000 ps)
     - +25.2
     - +6.3
     - 81.0
   * - the base
     - +56.6
     - +6.4
     - 50.1
   * - revision C
     - +56.6
     - +6.4
     - 50.1
   * - the compact build
     - +48.7
     - +6.2
     - 50.2

Selftests
---------

Every selftest ran and passed on all six configurations (117 ``SELFTEST
PASS`` lines and every layout-check selftest ``rejected``). On revisions A
and B the loop check now fails the ``sram_clock_early`` fault on the SRAM
inputs alone, and the three selftests after it ran::

    selftest sram_clock_early: rejected
    CHECK loop_slack FAIL 105.0 ps worst gather slack at SS (reserve 60 ps), ... 72.4 ps through the gather term to any endpoint; extracted, propagated clocks; -42.4 ps worst at SRAM inputs (limit 0 ps), 22 of 898 timed below, 244 untimed all tied; below: SRAM inputs
    selftest sram_clock_late: rejected
    selftest sram_input_false: rejected
    selftest port_register_early: rejected

On revision B the gather term keeps 33.2 ps against its 16 ps reserve under
the fault, and the SRAM inputs fall to -42.5 ps.

Open
----

Two project scripts failed, so ``make signoff`` ended with status 2:

* Revision C's own equivalence job (``make revc-lec``) gave no answer after
  840 s of its 3,600, as in runs 39 and 44, so ``checks_revc`` failed.
  Sign-off's equivalence group passed on revision C::

      Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, ...

* The compact build's cost check failed within its listed bounds::

      PENDING compact:spare_cost OPEN: 61 of 480 splices above the limit, worst 81.1 ps, within the listed bounds (checks.pending)

The return-port benches ran on all six RTLs with run 44's largest waits,
132 cycles for a beat and 1,999 for a result (``random_returns``). The
sign-off figures written by ``--record`` are run 44's, so
``runs/signoff.csv`` is unchanged.

``00cfc57``, after this run, moves the buffer insertion of the
``sram_clock_early`` and ``gate_enable`` faults into one proc. On run 45's
layouts, which are these, it gave the same verdicts and figures (run 45's
folder, ``sram_clock_early`` on revision A and ``lp-gates-selftest`` on the
base).
