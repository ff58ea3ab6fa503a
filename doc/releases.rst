Elder-L2IF releases
===================

A release of ``elder_l2if`` is a commit at which ``make signoff``, run on a
clean checkout, built every configuration of the release and gave SIGNOFF
PASS on each.

Main after release 1.7
----------------------

Main changes no layout stage after release 1.7, so its layouts are release
1.7's. Revision C's equivalence job proves its routed netlist equal to its
RTL: the copy of the netlist that the checker reads gives the six registers
that the base's synthesis and revision C's keep under different instance
names revision C's names. The compact build's cost check stands in
``signoff/pending`` as ``compact_spare_cost``, and ``make signoff`` marks
the lines that the selftests quote from their faulty inputs and ends with a
summary of every verdict. Run 48, ``make signoff`` of ``adb6d8e`` on release
1.7's layouts built from an empty folder in run 47, gave SIGNOFF PASS on all
six, and every project script passed but the listed cost check, so it ended
with status 0 and ``not signed off``. It is not a release, since its layouts
were not built by the same ``make signoff``.

Release 1.7
-----------

Release 1.7 is ``a2e73a7``. It mends a fault that every configuration of
release 1.6 carried (design review, RE-5): a line ended by its critical
beat left the beats' rotation on its tag, so a ready beat of another tag
could wait without bound. The RTL and the reference model move the rotation
on in that case, and the return-port benches ``critical_line_end`` and
``random_returns`` were added. The flow took five changes before every
layout closed (runs 40 to 42), and run 44 of ``c3483ca`` gave SIGNOFF PASS
on all six. In it the loop check's selftest ``sram_clock_early`` failed on
revisions A and B, because its fault loaded the clock port and slowed the
whole tree (run 45). ``370e20f`` mends the fault, and ``a2e73a7`` gives the
cost check's pending bounds this layout's figures. Run 46, one ``make
signoff`` of a clean checkout of ``a2e73a7`` from an empty build folder,
built run 44's layouts again, gave SIGNOFF PASS on all six sign-off
configurations and ran every selftest on all six, in 212 minutes (peak
38.7 GB of 47 GB).

The release is not signed off in the requirements' sense, because two
project scripts fail in run 46 and ``make signoff`` ends with status 2.
Revision C's own equivalence job (``make revc-lec``) gives no answer, while
sign-off's equivalence group passed on the same netlist, and the compact
build's cost check stays open within its listed bounds (up to 81.1 ps
against 60 ps). ``signoff/pending`` is empty. Release 1.6's layouts stay
buildable from ``1812ca0``.

Release 1.6
-----------

Release 1.6 is ``1812ca0``. It mends four faults that every configuration
of release 1.5 carried (design review, RE-1 to RE-4): the core return port
now takes other beats in rotation by tag and results in rotation, so no
ready beat or result waits without bound, and the registers whose state must
agree across a reset assertion take it at the same edge. The interface
specification states the rule and its bounds (Core return port) and the
reset edges (Resets), with eleven clarifications besides. Every layout was
built again, and run 39, one ``make signoff`` of a clean checkout of
``dd350f8`` from an empty build folder, gave SIGNOFF PASS on all six
sign-off configurations in 108 minutes (peak 34.8 GB of 47 GB).

Three project checks failed in run 39. Two were settled on its layouts,
and with the change make rebuilt no stage of the compact build: the spare
reach check still expected release 1.5's 33 loop clusters where the stage
placed 31, and the cost check's pending bounds held release 1.5's figures
(both ``1812ca0``, the released commit). The third, revision C's own equivalence job
(``make revc-lec``), gave no answer and stays open, so ``make signoff`` on
this release ends with status 2; sign-off's equivalence group passed on the
same netlist. Run 38, the first attempt, stopped at the grade's global route
and led to the grade's lower placement density (``dd350f8``). The compact
build's cost check stays open: one spare cell on a loop endpoint costs up to
85.1 ps against 60 ps. ``signoff/pending`` is empty. Release 1.5's layouts
stay buildable from ``f12e9cd``.

Release 1.5
-----------

Release 1.5 is ``f12e9cd``, the commit at which run 37 signed off all six
configurations: the tapeout of the compact base. The compact build is laid
out again with 33 loop spare clusters beside the 24 of the grid (792 spares,
1.51% of the placed cells) and a hold ECO stage, its Liberty models and
those of the other five are compared with their flat timing, and ``make
signoff`` runs every selftest, bench mutant run and model comparison. One
uninterrupted ``make signoff`` of a clean checkout of ``f12e9cd``, from an
empty build folder, built revisions A and B, the grade, the base and
revision C byte for byte as release 1.4's ``4a7b4f7`` builds them (its
layouts built again beside the run; the GDS files equal with their dates
cleared), and the compact build from synthesis to GDS with run 36's routed
DEF and database. It gave SIGNOFF PASS on all six sign-off configurations:

* ``signoff/elder_l2if.toml``
* ``signoff/elder_l2if_eco.toml``
* ``signoff/elder_l2if_1000.toml``
* ``signoff/elder_l2if_lp.toml``
* ``signoff/elder_l2if_revc.toml``
* ``signoff/elder_l2if_compact.toml``

Every project check, selftest, bench mutant run and timing-model comparison
passed on all six, the benches of the base, revision C and the compact build
passed, and the routed netlists of the grade, the base, revision C and the
compact build were proved equal to their RTL. The compact build's cost check
(``compact:spare_cost``) failed within its bounds in ``checks.pending`` and
stays open: one spare cell on a loop endpoint costs up to 83.8 ps against
60 ps. The run took 200 minutes, with a peak of 37.4 GB of the machine's
47 GB in use as make counts it. ``signoff/pending`` is empty. The commits
after ``f12e9cd`` add documents, run records and ``scripts/gds_digest.py``,
which the run record used. Release 1.4's layout of the compact build stays
buildable from ``4a7b4f7``.

History
-------

.. list-table::
   :header-rows: 1

   * - release
     - released commit
     - built and signed off by
     - content
   * - 1.0
     - ``502963d`` (declared in ``551e2b8``, run record excerpts in
       ``b2df02f``)
     - run 20, from a clean checkout
     - revisions A and B at 900 MHz
   * - 1.1
     - ``b459633``
     - run 23, from a clean checkout
     - revisions A and B as in 1.0, and the 1000 MHz grade
   * - 1.2
     - ``19b0986``
     - run 27, from a clean checkout
     - revisions A and B and the grade as in 1.1, and the low-power build of
       revision B at 49.7 mW
   * - 1.3
     - ``e95f4db``
     - run 31, from a clean checkout of ``155b254`` continued at
       ``e95f4db``
     - revisions A and B and the grade as in 1.2, the low-power build as the
       tapeout base with 528 spare cells and the 60 ps reserve, and revision C
       (128-byte back-invalidates) as a metal-only ECO on it
   * - 1.4
     - ``4a7b4f7``
     - run 34, one uninterrupted run from a clean checkout and an empty build
       folder
     - the five configurations of 1.3, and the compact build, revision C's
       function built again at 60% in a 188.46 x 94.23 um slot as a new
       tapeout base with spares and the reserve
   * - 1.5
     - ``f12e9cd``
     - run 37, one uninterrupted run from a clean checkout and an empty build
       folder, with selftests, mutants and model comparisons
     - the five configurations of 1.4, and the compact build laid out again
       as the tapeout base with loop spare clusters and a hold ECO stage
   * - 1.6
     - ``1812ca0``
     - run 39, from a clean checkout of ``dd350f8`` and an empty build
       folder; three project checks settled on its layouts
     - the six configurations of 1.5 laid out again with the core return
       port's rotation and the reset-edge repair
   * - 1.7
     - ``a2e73a7``
     - run 46, from a clean checkout of ``a2e73a7`` and an empty build
       folder; two project scripts open
     - the six configurations of 1.6 laid out again with the rotation mend
       of the core return port

Revision A's RTL was frozen at ``f1b6c09``. Revision B's RTL is ``f1b6c09``
with the patches of ``eco/``, the grade's RTL is revision B's with the patch
of ``grade/``, and the low-power build's is the grade's with the patch of
``lp/``. Release 1.2's layout of the low-power build, without spares, stays
buildable from ``19b0986``.

Sign-off
--------

The project needs the installed ``signoff`` command, which is its sign-off.
Only SIGNOFF PASS is signed off. Each configuration is judged by its own
sign-off configuration against locked limits.

.. list-table::
   :header-rows: 1

   * - configuration
     - sign-off configuration
     - locked limits
   * - revision A
     - ``signoff/elder_l2if.toml``
     - ``signoff/elder_l2if.limits.toml``
   * - revision B
     - ``signoff/elder_l2if_eco.toml``
     - ``signoff/elder_l2if.limits.toml``
   * - the 1000 MHz grade
     - ``signoff/elder_l2if_1000.toml``
     - ``signoff/elder_l2if_1000.limits.toml``
   * - the low-power build, which is the base
     - ``signoff/elder_l2if_lp.toml``
     - ``signoff/elder_l2if_lp.limits.toml``
   * - revision C
     - ``signoff/elder_l2if_revc.toml``
     - ``signoff/elder_l2if_lp.limits.toml``
   * - the compact build
     - ``signoff/elder_l2if_compact.toml``
     - ``signoff/elder_l2if_compact.limits.toml``

The base is the low-power build and shares its configuration.

What is closed
--------------

* Documents. The Elder-L2IF interface specification with its sections
  Revision B and Revision C. The Elder-L2IF plan with its sections on
  revision B, the 1000 MHz grade, the low-power build, revision C and the
  compact build. The Elder-L2IF design review, whose table holds the findings
  of the plan, of the landed revision A (RV-1 to RV-4), of revision B (RB-1 to
  RB-7), of the grade and its RTL change (GR-1 to GR-5), of the low-power
  build (LP-1 to LP-9), of revision C (RC-1 to RC-17) and of the compact
  build (CB-1 to CB-4, CR-1 to CR-10). Elder-L2IF verification, the
  Elder-L2IF integration notes for both revisions, the grade, the low-power
  build, revision C and the compact build, and the record of RTL
  restructurings (RTL restructuring).
* Protocol models of the messages and of the store-queue pipeline (``make
  model``), whose counterexamples are testbench cases.
* Revision A. The reference model and the RTL are cycle-identical at every
  port over the 12 testbench runs, with ``l2_req_hwsync`` on the L2 request
  (RV-1). The RTL is frozen at ``f1b6c09``.
* Revision B. The aged-entry rule is a set of patches in ``eco/`` to the RTL,
  the model and the testbench, with four runs of its own (16 in all), each of
  which fails on revision A. The ECO stage works on revision A's routed
  database (103 cells added, none moved, clock tree and placement unchanged).
  Its sign-off configuration has the same locked limits and a ``[frozen]``
  table.
* The 1000 MHz grade. Revision B's RTL with the hook nets unkept, so that the
  aged-entry term is synthesized into the gather loop. Synthesis at 1000 ps
  with no store-queue margin, and revision A's flow with its own settings
  file. The grade's constraints have ``l2_clk`` at 1000 ps and both Gray
  pointers and the FIFO storage paths bounded at 800 ps (GR-2). Its sign-off
  configuration has the grade's locked limits and a ``[frozen]`` table on
  revision A's final DEF for ports, pins, pin order and outline (GR-3). Its
  routed netlist is proved equal to its RTL, and its hand-off views are made
  by ``make grade-views``. Every family of the plan closed on the first
  routed layout (runs 21 and 22).
* Constraints for the ``func``, ``capture`` and ``shift`` modes, used by both
  revisions, the grade's own, and the low-power build's changes to them.
* Project checks on both revisions, the grade and the low-power build. The
  low-power build's (``make lp-checks``) take the 16 gate enables as
  loop-slack endpoints and check the gated SRAM clock pins' advance and slew.
  The checks cover the floorplan targets and outline, utilization, SLVT
  share, the M7 reservation, gather-loop slack (also through the gather term,
  and on every SRAM input, GR-1), SRAM clock advance and untimed SRAM inputs,
  port-register skew, scan shift through every chain, the four-state run,
  FIFO-to-L2 latency at each build's clocks, the crossing report of each
  group against its bound (GR-2) and the ECO's instance count. Each was seen
  to fail on a bad input.
* The low-power build. The SRAM gates of ``lp/`` are an ``ICGx5`` a port,
  enabled by the port's own enable and held open by ``scan_en``, with the
  macros' enables unchanged, and are applied after the grade's patch.
  Synthesis runs at the released clocks with no store-queue margin. The
  clock-tree stage places each gate beside its SRAM as the SLVT cell, fed by
  a row buffer level with the row's clock pins (runs 24 and 25, review LP-8).
  Its constraints state only the 800 ps crossing bounds
  (``constraints/elder_l2if_lp.sdc``, read after revision B's). Its sign-off
  configuration has its locked limits, its own benches and a ``[frozen]``
  table on revision A's final DEF. Its routed netlist is proved equal to its
  RTL, and its hand-off views are made by ``make lp-views``. The plan's
  section, the review of the plan and of the RTL change (LP-1 to LP-9), the
  trial record with the worst path into each gate family (run 24), and the
  power record by part beside revision B's (run 25) are written. Power fell
  from 75.2 to 49.7 mW, under the 55 mW of its limits.
* The tapeout base (RL-4). The low-power build's RTL and constraints are
  built again with 528 spare cells in 24 clusters of 22 (scan flops on
  ungated leaves and in the chains, gates and ties do-not-touch, placed and
  locked at the end of the floorplan stages) and with revision A's 60 ps in
  synthesis and on the loop check, whose endpoints take the stcx check's cone
  (RC-2). It is signed off by ``signoff/elder_l2if_lp.toml`` (run 30:
  49.7 mW, +63.7 ps, +4.9 ps), with its project checks passing and its routed
  netlist proved equal to its RTL.
* Revision C. ``data[24]`` widens back-invalidates to the 128-byte line. The
  RTL, model and bench patches are in ``eco/revc/``, and the bench's
  reservation tracking follows the 128-byte rule (RC-1). Six directed runs
  each fail on the low-power build's RTL, and ten mutants of the new logic
  are caught (``make revc-bench``, ``make revc-bench-selftest``). Revision B's
  16 runs and the low-power build's 11 bench runs pass on its RTL (``make
  revc-test``, ``make revc-lp-bench``). The metal-only ECO stage (``make
  revc-eco``) takes the pins from the base DEF, uses 11 spares of three
  clusters, cuts wires only at the moved pins and routes the new connections
  on M1 to M4, and the spliced database is clean by the router's check. The
  changed path has +196.3 ps before and +111.9 ps after at SS. It is signed
  off by ``signoff/elder_l2if_revc.toml`` with a ``[frozen]`` table on the
  base (0 cells added, moved or resized, 27 nets rerouted, M5 to M9
  unchanged), with its project checks passing and its routed netlist proved
  equal to its RTL (``make revc-lec``). Its views are made by ``make
  revc-views``, and the spares it leaves are listed by cluster in the
  integration notes (Revision C, Spare cells after revision C).
* The compact build. Revision C's RTL is synthesised again with the base's
  settings and laid out in the 188.46 x 94.23 um slot at 60.2% at the
  floorplan (run 33). The store row stands two strap steps west, after three
  placed trials through global route and a second seed (run 32). The base's
  528 spares lie on an 8 x 3 grid derived from the core, with every cell
  within 20.3 um of a cluster, and the 60 ps reserve covers the stcx cone
  (85.9 ps routed). It is signed off by ``signoff/elder_l2if_compact.toml``
  with its locked limits and a ``[frozen]`` table on the base's ports and pin
  order (run 33: +76.5 ps, +7.1 ps, 50.0 mW, IR 1.50% and 1.65%). Its project
  checks and their 27 selftests pass, its routed netlist is proved equal to
  its RTL, and revision A's 12 runs, revision B's four, revision C's seven
  directed runs and the low-power build's 11 bench runs pass on its RTL. The
  floorplan and utilization checks take each build's targets from its make
  rules, and the released floorplan stages come out byte for byte (CB-3,
  CR-2). Its plan section, review, hand-off views (``make compact-views``),
  congestion picture and integration notes are written.
* Revision C's test gap of release 1.3 is closed. ``revc_inv_stcx_after_packet``,
  in a test file of its own, applies a back-invalidate in the cycle after a
  packet that sets the granule while a stcx is compared. It fails on the
  low-power build's RTL and catches the early and late mutants.
* Benches of the low-power build (``make lp-bench``). Directed first reads
  after an idle gap on both SRAM kinds, a clock-edge run at the 16 SRAM ports
  with their edge rates, a run with ``scan_en`` high, and a check at the
  register files' clock pins that sign-off's mutants keep. Mutants of gates
  stuck open, stuck closed, a cycle late and deaf to ``scan_en`` fail them,
  and two correct superset enables pass (``make lp-bench-selftest``).

Checks in CI and in make signoff
--------------------------------

CI (``bash .ci/run``) builds into a new empty folder on every run. It runs:

* the testbench (``make test``), and sign-off's lock, design, bench, mutants
  and coverage groups on revision A;
* the lock, design and bench groups of revision B;
* the lock and design groups of the grade;
* the lock, design and bench groups of the low-power build, and its own
  benches (``make lp-bench``);
* the lock and design groups of revision C, and its directed runs (``make
  revc-bench``);
* the lock and design groups of the compact build;
* the flow through global placement, the equivalence of the placed netlist
  with the RTL, early sign-off on the placed DEF, and the floorplan targets
  (``make check-floorplan``).

CI leaves these to ``make signoff``: the layouts of all six configurations
and their sign-off, the project checks on the layouts, the equivalence of
the routed netlists, the released runs of revision C and of the compact build
(``make revc-test``, ``make compact-test``), the compact build's benches
(``make compact-bench``, ``make compact-lp-bench``), and the bench groups of
revision C and of the compact build.

Building
--------

Generated files go to ``build/``, which is best made a link to a folder
outside the checkout.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make test``
     - the 12 testbench runs on the RTL (the test command CI calls)
   * - ``make synth``
     - synthesis
   * - ``make place``
     - floorplan, power grid, scan and placement
   * - ``make gds``
     - clock trees, routing and the GDS of revision A
   * - ``make views``
     - revision A's hand-off views
   * - ``make eco-test``
     - the 16 testbench runs on the revision B RTL
   * - ``make eco eco-gds``
     - the ECO on revision A's routed database, and its GDS
   * - ``make eco-views``
     - revision B's hand-off views
   * - ``make grade-test``
     - the 16 testbench runs on the grade's RTL
   * - ``make grade-route grade-gds``
     - the 1000 MHz grade from synthesis to routing, and its GDS
   * - ``make grade-views``
     - the grade's hand-off views
   * - ``make grade-checks``
     - the project's checks on the grade's layout, netlist and RTL
   * - ``make grade-lec``
     - equivalence of the grade's routed netlist with its RTL
   * - ``make lp-test``
     - the 16 testbench runs on the low-power build's RTL
   * - ``make lp-bench lp-bench-selftest``
     - the low-power build's own benches, and their mutants
   * - ``make lp-route lp-gds``
     - the low-power build from synthesis to routing, and its GDS
   * - ``make lp-views``
     - the low-power build's hand-off views
   * - ``make lp-checks``
     - the project's checks on the low-power build's layout, netlist and RTL
   * - ``make lp-lec``
     - equivalence of the low-power build's routed netlist with its RTL
   * - ``make lp-picture``
     - the base's routed layout with its spare clusters marked
   * - ``make revc-src revc-test``
     - revision C's sources, and the 16 released testbench runs on its RTL with its model and bench
   * - ``make revc-bench revc-bench-selftest``
     - revision C's directed runs (each must fail on the low-power build's RTL), and their mutants
   * - ``make revc-lp-bench``
     - the low-power build's own benches on revision C's RTL, model and bench
   * - ``make revc-eco revc-gds``
     - revision C's metal-only ECO on the base's routed database, and its GDS
   * - ``make revc-timing``
     - the changed path at SS and FF, before the ECO on the base and after it
   * - ``make revc-synth revc-lec``
     - synthesis of revision C's RTL, and equivalence of its routed netlist with that RTL
   * - ``make revc-checks revc-views revc-picture``
     - the project's checks on revision C, its hand-off views and its picture
   * - ``make revc-closeup``
     - a close-up of the spares that revision C uses and its new nets
   * - ``make compact-src compact-test``
     - the compact build's sources, and the 16 released testbench runs on its RTL
   * - ``make compact-bench compact-lp-bench``
     - revision C's seven directed runs and the low-power build's 11 bench runs on the compact build's RTL
   * - ``make compact-route compact-gds``
     - the compact build from synthesis to routing, and its GDS
   * - ``make compact-views compact-picture compact-congestion``
     - its hand-off views, its routed picture, and its congestion picture with the usage by layer after global route
   * - ``make compact-checks compact-spares``
     - the project's checks on the compact build, and the reach of its spare grid
   * - ``make compact-lec``
     - equivalence of the compact build's routed netlist with its RTL
   * - ``make checks``
     - the project's own checks on the routed layout
   * - ``make signoff``
     - both revisions, the grade, the base, revision C and the compact build from a clean checkout, sign-off of the six configurations (two at once), the project's checks on all six, the benches of the base, revision C and the compact build, and the equivalence of the grade, the base, revision C and the compact build
   * - ``make lec``
     - equivalence of the placed netlist with the RTL
   * - ``make check-floorplan``
     - floorplan and scan targets on the placed design
   * - ``make model``
     - the protocol models (outside CI)
   * - ``bash .ci/run``
     - the landing checks

Hand-off
--------

``make signoff`` builds, for each configuration, the routed database, GDS,
netlist, the abstract LEF with the reserved M7 tracks open, Liberty and SPEF
for SS, TT and FF, the SDC of each mode and the pin order. Sign-off's timing
and IR reports are under ``build/signoff``, and the run records in ``runs/``
quote them. The integration notes say how to use the views and what differs
between the revisions, the grade, the low-power build, revision C and the
compact build, and the record of RTL restructurings (RTL restructuring) gives
every restructuring of the RTL.

.. list-table::
   :header-rows: 1

   * - configuration
     - layout
     - views
   * - revision A
     - ``build/route``
     - ``build/views``
   * - revision B
     - ``build/eco``
     - ``build/eco/views``
   * - the 1000 MHz grade
     - ``build/grade/route``
     - ``build/grade/views``
   * - the low-power build, which is the base
     - ``build/lp/route``
     - ``build/lp/views``
   * - revision C
     - ``build/revc/route``
     - ``build/revc/views``
   * - the compact build
     - ``build/compact/route``
     - ``build/compact/views``

Folders
-------

.. list-table::
   :header-rows: 1

   * - folder
     - content
   * - ``rtl/``
     - the design, one module per file (``rtl/files.f`` gives the order)
   * - ``model/``
     - the reference model, and the protocol models in ``model/murphi/``
   * - ``tb/``
     - the testbench, and behavioural models of the SRAMs in ``tb/macros/``
   * - ``eco/``
     - revision B as patches to the RTL, the model and the testbench
   * - ``grade/``
     - the 1000 MHz grade's patch to revision B's RTL
   * - ``lp/``
     - the low-power build's patch (the SRAM clock gates)
   * - ``eco/revc/``
     - revision C as patches to the low-power build's RTL, model and testbench
   * - ``compact/``
     - the compact build's own RTL patches, applied after revision C's (none so far, so the folder is not in the checkout)
   * - ``constraints/``
     - timing constraints of every mode, of the released revisions and of the grade, and what the low-power build changes in them
   * - ``flow/``
     - the implementation flow, one script per stage, the ECO stages of revisions B and C, and the settings and make rules of the grade, the low-power build and base, revision C and the compact build
   * - ``scripts/``
     - the project's own checks and reports
   * - ``tests/``
     - the project's own benches, those of the low-power build in ``tests/lp/`` and of revision C in ``tests/revc/`` (with its test file ``revc_inv_stcx_after_packet.sv``)
   * - ``signoff/``
     - sign-off configurations of both revisions, the grade, the low-power build and base, revision C and the compact build, and the locked limits
   * - ``tools/``
     - tool bindings, synthesis script, equivalence job
   * - ``doc/``
     - specification, plan, review table, verification, integration, RTL restructuring, figures, releases and known items, with the layout pictures in ``doc/images/``
   * - ``runs/``
     - run records
