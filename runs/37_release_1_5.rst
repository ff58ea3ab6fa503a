Run 37: release 1.5, the six configurations from an empty folder
=================================================================

One uninterrupted ``make signoff`` on a clean clone of ``f12e9cd``, with
``build/`` linked to a new empty folder. It built revisions A and B, the
grade, the base and revision C's ECO, and the compact build from synthesis
to GDS with its loop spare and hold ECO stages, with the views of all six,
signed off the six configurations two at a time on seven cores each, and
then ran, configuration by configuration, the project's checks, benches and
equivalence, the selftests of the checks and the benches' mutants, and the
timing-model comparisons, and last the compact build's cost check. It ended
with status 0 after 200 minutes.

The commits after ``9abd90d``, the state that run 36 was checked at, change
the routed picture, documents, run records and ``tools/`` only. An earlier
start of this run, from a clean clone of ``9abd90d``, was cut off in the
compact build's hold ECO stage when its machine was shut down; it left no
result and its folder was lost.

Phases
------

The summary that ``make signoff`` prints at its end (memory in use as
``free`` counts it, sampled every 10 s)::

    13:09  13:34    25 min    6.8 GB  synthesis, layouts, ECO stages, GDS and views of all six
    13:34  14:15    40 min   31.0 GB  sign-off of revisions A and B side by side
    14:15  15:07    51 min   32.5 GB  sign-off of the grade and the base side by side
    15:07  15:56    49 min   37.4 GB  sign-off of revision C and the compact build side by side
    15:56  15:57     0 min    1.5 GB  project checks, revision A
    15:57  15:59     2 min    2.3 GB  selftests, revision A
    15:59  15:59     0 min    1.7 GB  timing-model comparisons, revision A
    15:59  16:00     0 min    1.4 GB  project checks, revision B
    16:00  16:02     2 min    1.8 GB  selftests, revision B
    16:02  16:03     0 min    1.2 GB  timing-model comparisons, revision B
    16:03  16:04     1 min    2.5 GB  project checks and equivalence, the 1000 MHz grade
    16:04  16:06     2 min    2.2 GB  selftests, the 1000 MHz grade
    16:06  16:06     0 min    1.1 GB  timing-model comparisons, the 1000 MHz grade
    16:06  16:08     1 min    2.3 GB  project checks, benches and equivalence, the base
    16:08  16:11     3 min    2.1 GB  selftests and mutants, the base
    16:11  16:11     0 min    1.6 GB  timing-model comparisons, the base
    16:11  16:14     3 min    2.4 GB  project checks, benches and equivalence, revision C
    16:14  16:19     4 min    1.8 GB  selftests and mutants, revision C
    16:19  16:19     0 min    1.2 GB  timing-model comparisons, revision C
    16:19  16:23     3 min    2.4 GB  project checks, benches and equivalence, the compact build
    16:23  16:29     6 min    2.5 GB  selftests and mutants, the compact build
    16:29  16:29     0 min    1.3 GB  timing-model comparisons, the compact build
    16:29  16:30     0 min    1.4 GB  cost of a spare cell on the loop, the compact build
     200 min in all
    == peak memory in use: 37.4 GB (38259 MB), in sign-off of revision C and the compact build side by side

The peak, 38,259 MB, is 9.6 GB below the machine's 47 GB as ``free``
reports it. The phases of under a minute print 0: the summary rounds down.

Rebuild
-------

Release 1.4's build folder was lost with the machine, so ``4a7b4f7`` was
cloned again and its layouts of revisions A and B, the grade, the base and
revision C were built a second time into another empty folder, beside the
layout phase of this run and at the flow's fixed eight threads. All 196 of
that folder's DEF, database, netlist, SPEF, chain and GDS files were
compared with this run's by SHA-256: 191 were equal, and the other five are
the GDS files, whose digests with the date fields of their header records
cleared (``scripts/gds_digest.py``) are equal as well. The same script tells
revision A's GDS from revision B's (status 1) and rejects revision A's GDS
cut after 5,000 bytes (status 2). The first 16 hex digits of the SHA-256
of each configuration's outputs in this run, for later comparison:

.. list-table::
   :header-rows: 1

   * - configuration
     - routed DEF
     - SPEF
     - routed netlist
     - GDS, dates cleared
   * - revision A
     - ``29cc39c29a92d27e``
     - ``608f9c7257eb25f0``
     - ``b3f2c5da0036bc07``
     - ``e0acfd4d4794deeb``
   * - revision B
     - ``0d25c90a37b84ab9``
     - ``1d42c4280aaa74cc``
     - ``18c0275cc5e0e5f6``
     - ``2bd8ccc6813c4096``
   * - the 1000 MHz grade
     - ``be4ea3ba26a6e6be``
     - ``b2dba4d61ff6ddd4``
     - ``e894959ae6cf9e88``
     - ``a1beda9ae74c6527``
   * - the base
     - ``b460c1a72f343f76``
     - ``8aa672cb40833bef``
     - ``3b96a7139d9c4481``
     - ``641522e7f2e5a27b``
   * - revision C
     - ``8d71a9f73f5193e0``
     - ``941407f36c04d09d``
     - ``c517081c755e39be``
     - ``e8e5394997682a13``
   * - the compact build
     - ``483cab55aad909eb``
     - ``5285b1c0c89af0dc``
     - ``6e1e0d86f8b5d169``
     - ``a6e8ad7eec5ff3cd``

The compact build's routed DEF and database (``77ba22fd40700595``) are
run 36's. Its synthesised netlist is ``c162f97b4bd0cf26``.

Sign-off
--------

::

    SIGNOFF PASS elder_l2if: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS elder_l2if_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS elder_l2if_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS elder_l2if_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS elder_l2if_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS elder_l2if_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check of each run compared its figures with ``runs/signoff.csv``
(runs 17, 19 and 22, run 30 for the base and revision C, and run 36 for the
compact build), and every figure matched, so the figures of those runs stand
for this one.

Project checks, selftests and mutants
-------------------------------------

Every status that ``make signoff`` keeps was 0: the checks, selftests and
model comparisons of all six, and the pending verdict of the cost check. The
run printed 106 ``SELFTEST PASS`` lines and 119 lines with a selftest's
fault rejected, and no selftest or mutant run failed. The benches' mutant runs::

    SELFTEST PASS lp-bench: all 15 mutants caught, and both correct supersets pass
    SELFTEST PASS revc-bench: all 10 mutants caught

Sign-off's mutants group passed on each of the six. The compact build's
checks::

    CHECK utilization PASS 60.2% at the floorplan (target 60% within 2 points, core 17152.6 um2), 64.6% in elder_l2if.final.def
    CHECK slvt PASS 3.7% SLVT (1927 of 52411 placed cells, limit 28%) in elder_l2if.final.odb
    CHECK loop_slack PASS 103.0 ps worst gather slack at SS (reserve 60 ps), 0 of 2304 endpoints below, 64 entries; 69.4 ps from the gather term's registers and the compare to any endpoint; ...
    CHECK sram_hold PASS SRAM clock pins at least 67.9 ps ahead of the register mean at FF (limit 45 ps), ...
    CHECK clock PASS 9.6 ps worst port register from its clock's mean (limit 30 ps, ...
    CHECK crossings PASS 4 groups within their bounds at SS ..., least slack 66.8 ps (storage); ...
    SCAN PASS 16 chains, 13382 stages checked in the last 32 edges
    SPARE loop clusters 33, 264 cells; all spares 792 of 52411 placed cells (1.51%)
    SPARE PASS loop reach AOI22 farthest 11.9 um Manhattan (u_store_queue.u_write_gate.u_icg), 0 of 2327 endpoints beyond 12.0 um
    COST FAIL 474 splices at 79 endpoints, worst 83.8 ps (NAND2 spare_1_1_nand2x1_1 before u_store_queue.mask_q[37][4]$_SDFF_PP0_/D), 119 above the 60 ps limit
    PENDING compact:spare_cost OPEN: 119 of 474 splices above the limit, worst 83.8 ps, within the listed bounds (checks.pending)

The cost check failed as listed in ``checks.pending``, with run 36's figures.

Timing models
-------------

Every comparison passed with the figures of the integration notes (runs 36
and the working folder): the worst difference with the derates off was
-1.23 ps (the compact build at SS, ``core_ret_data[86]`` setup), the others
within 0.91 ps, and with the derates on and the chip's margins no check was
optimistic, the pessimism up to 13.46 ps (the grade at SS). The selftest of
the comparison rejected the model with ``l2_req_valid`` 10 ps late
(-10.36 ps) and the wrong corner's model (1,583 checks outside).

Not run here
------------

The DRC deck's other windows, and the checks that the known items list as
outside sign-off.
