Run 48: make signoff of main at adb6d8e on release 1.7's layouts
================================================================

``make signoff SIGNOFF_PAIR_JOBS="7 --record"`` of ``adb6d8e`` in run 47's
folder, whose layouts a clean clone of ``e7ccfbc`` had built from an empty
build folder. No stage's inputs differ, so make rebuilt none, and the flow's
figures are run 46's. It took 89 minutes with a peak of 36.6 GB; CI ran
beside its last sign-off pair. ``--record`` left ``runs/signoff.csv`` as run
46 wrote it. It ended with status 0::

    build/logs/signoff_a.log: SIGNOFF PASS elder_l2if: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    build/logs/signoff_b.log: SIGNOFF PASS elder_l2if_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    build/logs/signoff_grade.log: SIGNOFF PASS elder_l2if_1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    build/logs/signoff_lp.log: SIGNOFF PASS elder_l2if_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    build/logs/signoff_revc.log: SIGNOFF PASS elder_l2if_revc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    build/logs/signoff_compact.log: SIGNOFF PASS elder_l2if_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    passed: (all 24 statuses and the verdict)
    listed miss: PENDING compact_spare_cost OPEN: 61 of 480 splices above the limit, worst 81.1 ps, within the listed bounds (signoff/pending)
    make signoff: SIGNOFF PASS on all six, and every project script passed but 1 listed in signoff/pending; not signed off

The four equivalence jobs (the grade, the base, revision C and the compact
build) ended ``EQUIVALENT (exit 0)``. The selftests printed 118 ``SELFTEST
PASS`` lines and 119 ``rejected`` lines, and none failed. The project
checks' figures are run 46's (loop slack 82.5 ps on the base and 73.6 ps on
the compact build, among the rest).
