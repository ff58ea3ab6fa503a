Run 34: release 1.4, the six configurations from an empty folder
=================================================================

One uninterrupted ``make signoff`` on a clean clone of ``4a7b4f7``, with
``build/`` linked to a new empty folder. It built revisions A and B, the
grade, the base and revision C's ECO, and the compact build from synthesis
to GDS, with the views of all six, signed off the six configurations two at
a time on seven cores each, and ran the project's checks, benches and
equivalence of every configuration. It ended with status 0 after 204
minutes.

.. list-table::
   :header-rows: 1

   * - phase
     - from
     - to
     - minutes
     - peak memory in use
   * - synthesis, layouts, ECO stages, GDS and views of all six
     - 06:21
     - 07:02
     - 41
     -
   * - revisions A and B side by side
     - 07:02
     - 07:51
     - 49
     - 36.0 GB
   * - the grade and the base side by side
     - 07:51
     - 08:44
     - 53
     - 32.9 GB
   * - revision C and the compact build side by side
     - 08:44
     - 09:35
     - 51
     - 34.7 GB
   * - project checks, benches and equivalence of all six
     - 09:35
     - 09:46
     - 11
     -

The memory in use, sampled every 10 s over the sign-off phases and counted
as make's summary line counts it (MB over 1,024), peaked at 36.0 GB (36,846
MB) at 07:09 with revisions A and B side by side, 11 GB below the machine's
47 GB as ``free`` reports it.

::

    == peak memory in use during sign-off: 36.0 GB

Rebuild
-------

Revisions A and B, the grade, the base and revision C came out byte for
byte as in run 31 (and so as in runs 27, 28 and 29): the routed DEFs,
netlists and SPEF files, and the chain files of A and the base. The compact
build came out byte for byte as in run 33: its synthesised netlist, routed
DEF, netlist, SPEF and chain file. The GDS files differ only in their time
stamps.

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
(runs 17, 19 and 22, run 30 for the base and revision C, and run 33 for the
compact build), and every figure matched, so the figures of those runs stand
for this one.

Project checks
--------------

Every check, bench and equivalence proof of the six passed. The compact
build's::

    CHECK utilization PASS 60.2% at the floorplan (target 60% within 2 points, core 17152.6 um2), 64.2% in elder_l2if.final.def
    CHECK slvt PASS 3.6% SLVT (1854 of 52117 placed cells, limit 28%) in elder_l2if.final.odb
    CHECK loop_slack PASS 89.5 ps worst gather slack at SS (reserve 60 ps), ...
    CHECK sram_hold PASS SRAM clock pins at least 69.0 ps ahead of the register mean at FF (limit 45 ps), ...
    CHECK crossings PASS 4 groups within their bounds at SS ..., least slack 61.5 ps (storage)
    SPARE PASS 528 cells in 24 clusters, 22 to 22 a cluster, 48 flops (wanted 24 clusters of 22, 48 flops)
    SPARE PASS farthest of 51589 cells 20.3 um from a cluster, 28.7 um Manhattan ...
    COMPACT BENCH PASS
    LP BENCH PASS
    Verdict: EQUIVALENT (exit 0)

Revision C's directed runs now number seven, the new
``inv_stcx_after_packet`` among them, and ``REVC BENCH PASS`` shows each
passing on revision C's RTL and failing on the low-power build's.

Not run here: the selftests of the checks and the benches' mutants, which
``make signoff`` does not call (they ran on the same layouts in runs 28, 29
and 33), and the DRC deck's other windows.
