Run 47: revision C's equivalence proved, one selftest broken by the output change
=================================================================================

A clean clone of ``e7ccfbc`` built the six layouts of release 1.7 from an
empty build folder (``make`` of the targets that ``make signoff`` builds
first), and the same folder then ran ``make signoff
SIGNOFF_PAIR_JOBS="7 --record"`` at ``a6fc53b``. No input of a layout stage
differs between the two commits, so make rebuilt no stage. The flow's
figures are those of runs 44 and 46: slack 59.2, 38.4, 20.2, 50.3, 50.3 and
43.4 ps, hold 5.7, 5.8, 7.0, 2.2, 2.2 and 7.5 ps, 50,806, 50,908, 53,008,
52,201, 52,201 and 53,360 placed cells. The run took 78 minutes (the
layouts already built) with a peak of 35.3 GB, and ended with status 2.

Sign-off
--------

Every sign-off passed, and ``--record`` left ``runs/signoff.csv`` as run 46
wrote it::

    SIGNOFF PASS elder_l2if: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS elder_l2if_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS elder_l2if_1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS elder_l2if_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS elder_l2if_revc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS elder_l2if_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Equivalence of revision C
-------------------------

In the same folder at ``e7ccfbc``, before the run, ``make revc-lec`` ended::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; ...
    diagnosis: suspect: u_store_queue.write_valid_q$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R) net _012922_, ...

The records that the base's synthesis and revision C's keep of each RTL
register differ in six rows only: ``u_store_queue.write_index_q[0]`` to
``[5]`` are kept at ``...$_DFF_P_`` in the base and at ``...$_SDFF_PP0_`` in
revision C, with the same pin and polarity. The netlist is the base's, the
hints revision C's, and the checker pairs registers by name. With the six
renamed in the copy that the checker reads (``a6fc53b``), the job in the
run printed::

    LEC-NAMES 6 registers of 13348 take revision C's instance names
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), ...

The grade's, the base's and the compact build's jobs also ended
``EQUIVALENT (exit 0)``. The selftest ``revc-lec-names-selftest`` printed
``SELFTEST PASS lec_names: a record that the netlist does not match stops
the copy``.

Checks and selftests
--------------------

Every project check, bench and model comparison passed on all six, but the
compact build's cost check, which stayed within its row in
``signoff/pending``::

    COST FAIL 480 splices at 80 endpoints, worst 81.1 ps (NAND2 spare_0_4_nand2x1_0 before u_store_queue.mask_q[1][25]$_SDFF_PP0_/D), 61 above the 60 ps limit
    PENDING compact_spare_cost OPEN: 61 of 480 splices above the limit, worst 81.1 ps, within the listed bounds (signoff/pending)

The selftests printed 113 ``SELFTEST PASS`` lines and 119 ``rejected``
lines, each quoted line marked ``expected on the faulty input:``. The
testbench's selftest (``test-selftest``) failed on revision B, the grade,
the base, revision C and the compact build::

    /bin/sh: 1: Syntax error: end of file unexpected
    make[3]: *** [tb/tb.mk:86: test-selftest] Error 2

There ``tb/tb.mk`` runs alone in the copy of the configuration's sources,
without the top Makefile that set the quoting command, so the pipe had no
command after it. The fault ran and was caught (the run stopped on the scan
port assertion) before the line that failed. ``adb6d8e`` sets the command in
``tb/tb.mk``; ``make eco-test-selftest`` then printed ``SELFTEST PASS the
bench stops a run with scan_en high``, and run 48 ran everything again.

The run's last lines::

    FAILED: build/selftests_eco.status (status 2)
    FAILED: build/selftests_grade.status (status 2)
    FAILED: build/selftests_lp.status (status 2)
    FAILED: build/selftests_revc.status (status 2)
    FAILED: build/selftests_compact.status (status 2)
    listed miss: PENDING compact_spare_cost OPEN: 61 of 480 splices above the limit, worst 81.1 ps, within the listed bounds (signoff/pending)
    make signoff: 5 results FAILED, not signed off
