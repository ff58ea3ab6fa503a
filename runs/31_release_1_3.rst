Run 31: release 1.3, the five configurations from a clean checkout
===================================================================

``make signoff`` on a clean clone of ``155b254``, with ``build/`` linked to a
new empty folder. It built revisions A and B, the grade, the base and
revision C's ECO with their views, and then stopped after 31 minutes, at
revision C's synthesis: the rule that synthesises revision C's RTL named its
source folder as a prerequisite through a variable that the make file of
revision C's sources defines, and that file was read after it, so the sources
had not been made. ``e95f4db`` reads that file first. The clone was brought
to ``e95f4db``. Besides the include order, that commit changes nothing that a
layout stage reads: it adds ``make revc-lp-bench`` to the checks of revision
C, lays out the loop check's code with one procedure more (the same figures
on the base), fixes a selftest that ``make signoff`` does not call, and adds
documents. ``make signoff`` then ran again in the same build folder. Every
stage of the five layouts is keyed to the content of its inputs, so nothing
was built again: it synthesised revision C's RTL and ran the five sign-offs
and the project's checks. Both parts together took 174 minutes, and the
second ended with status 0.

.. list-table::
   :header-rows: 1

   * - phase
     - from
     - to
     - minutes
   * - synthesis, layouts, ECO and views of all five (first part, ``155b254``)
     - 01:23
     - 01:54
     - 31
   * - revision C's synthesis, then revisions A and B side by side
       (second part, ``e95f4db``)
     - 02:03
     - 02:50
     - 47
   * - the grade and the base side by side
     - 02:50
     - 03:41
     - 51
   * - revision C on 15 cores
     - 03:41
     - 04:17
     - 36
   * - project checks, benches and equivalence of all five
     - 04:17
     - 04:26
     - 9

The memory in use, sampled every 10 s over the sign-off phases, peaked at
36.6 GB of the machine's 48 GB at 03:16, with the grade and the base side by
side; revisions A and B together reached 33.8 GB. That is 11.4 GB below the
machine's, where run 27's three at once left 4.2 GB.

Rebuild
-------

Revisions A and B and the grade came out byte for byte as in run 27 (and so
as in run 23): the routed DEFs, netlists, SPEF files and chain files. The
base's routed DEF, netlist, SPEF and chain file came out byte for byte as in
run 28, and revision C's routed DEF, netlist and SPEF as in run 29. The GDS
files differ only in their time stamps.

Sign-off
--------

::

    SIGNOFF PASS elder_l2if: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS elder_l2if_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS elder_l2if_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS elder_l2if_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS elder_l2if_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared each run's figures with ``runs/signoff.csv`` (runs
17, 19 and 22, and run 30 for the base and revision C), and every figure
matched, so the base's and revision C's figures of run 30 stand for this
run.

::

    elder_l2if_revc  frozen     16 of 16 items passed (base_layers, clock_tree, ports, pins, pin_order, outline, M5 to M9, V4 to V8)
    elder_l2if_revc  figures    cells_added 0, cells_moved 0, cells_resized 0, nets_rerouted 27
    elder_l2if_revc  slack      setup +63.7 ps, hold +4.9 ps
    elder_l2if_revc  power      49.69 mW, IR drop 1.58%
    elder_l2if_revc  mutants    30 of 30, 20 of 20

Project checks
--------------

Every project check passed on all five: on the base and revision C the loop
slack with the 60 ps reserve and the stcx cone (93.2 ps on both, 66.0 ps into
revision C's cone), the SRAM clock advance (63.7 and 63.8 ps at FF) and slew,
SLVT share (2.3%), M7 reservation, port-register skew, scan shift through all
16 chains (13,381 stages), the four-state run, FIFO-to-L2 latency and the
crossings against 800 ps. The base's benches (11 runs), revision C's released
runs (16), its directed runs (6, each failing on the low-power build's RTL)
and the low-power build's benches on its RTL (11) passed, and the routed
netlists of the grade, the base and revision C were proved equal to their
RTL.

Not run here
------------

The selftests of the checks and the mutants of the project's own benches are
not part of ``make signoff``; they ran on the same layouts and RTL in runs 28
to 30 (the stcx cone's selftest after ``b894710``).
