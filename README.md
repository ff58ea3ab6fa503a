# Elder-L2IF

Elder-L2IF is the core-to-L2 interface unit of a 48-core server processor, one
unit per SMT4 core. It takes the core's loads, stores, load-reserve and
store-conditional pairs and sync barriers through an asynchronous FIFO, orders
them in a 64-entry gathering store queue and a 32-entry load queue, and sends
them to the L2 over a credit channel. Load lines come back through ECC-protected
SRAM and go to the core one 128-bit beat per cycle. The block is one flat ASAP7
level, `elder_l2if`, clocked at 900 MHz (`l2_clk`) with an asynchronous core
clock of up to 1.0 GHz, with 8 SRAM macros.

It is delivered in three revisions, one speed grade, one low-power build and
one compact build. The first five share ports, pins and outline, and the
compact build keeps the ports and their order in a smaller outline:

* **Revision A**, the frozen RTL (`rtl/`), built by the flow from synthesis to
  GDS.
* **Revision B**, the functional ECO on revision A's routed database: an entry
  that has waited at the store queue's drain pointer for 16 counted cycles takes
  no more gathers, so a stream of merging stores cannot hold the drain. Its RTL,
  model and testbench changes are patches in `eco/`, and a scripted stage
  (`flow/eco.tcl`) brings the change into the routed layout.
* **The 1000 MHz grade**, revision B's RTL built again from synthesis with
  `l2_clk` at 1000 ps. Its one RTL change (the ECO's hook nets no longer kept)
  is a patch in `grade/`, and its build goes to `build/grade`
  (`flow/grade.mk`, `flow/grade_settings.tcl`,
  `constraints/elder_l2if_1000.sdc`).
* **The low-power build**, revision B's function at 900 MHz built again from
  synthesis with each of the 16 SRAM clock pins behind a clock gate of its own,
  which ticks only in cycles that use its port. Its RTL change is a patch in
  `lp/` applied after the grade's, and its build goes to `build/lp`
  (`flow/lp.mk`, `flow/lp_settings.tcl`, and `constraints/elder_l2if_lp.sdc`, which
  states only what it changes in revision B's constraints). Since release 1.3
  it is the tapeout base: 528 spare cells in 24 clusters (`flow/spares.tcl`)
  and revision A's 60 ps reserve on the gather loop and the stcx check's cone.
  Release 1.2's layout of it stays buildable from `19b0986`.
* **Revision C**, a metal-only ECO on the base's routed database: the
  configuration bit `data[24]` (invalidate granule) makes back-invalidates
  match by 128-byte line. Its RTL, model and testbench changes are patches in
  `eco/revc/`, and `flow/revc_eco.py` with `flow/revc.mk` maps the change onto
  11 spare cells and routes only the new connections, on M1 to M4, into
  `build/revc`.
* **The compact build**, revision C's function built again from synthesis at
  60% utilization at the floorplan in a 188.46 x 94.23 um slot (17,759 um2,
  19.5% less than the others' 22,063 um2), as a new tapeout base with the
  same spares and reserve. Its settings are `flow/compact_settings.tcl`, its
  make rules `flow/compact.mk`, and its build goes to `build/compact`. It has
  no RTL patch of its own (`compact/` would hold one).

![routed layout](doc/images/routed.png)

The picture is the routed layout of revision A (run 20): store SRAMs
along the north edge, load-return SRAMs in the south-east, core pins on the
west edge and L2 pins on the east edge. Revision B differs by 103 cells in the
store-queue region. The grade's routed layout (run 22, made by
`make grade-picture`) is `doc/images/grade_routed.png`, and the placed layout
of revision A is `doc/images/placed.png`. The base's routed layout with its
spare clusters highlighted (run 28, made by `make lp-picture`) is
`doc/images/lp_routed.png`, and revision C's with the 11 used spares
highlighted (run 29, `make revc-picture`) is `doc/images/revc_routed.png`,
with a close-up of those spares and the new nets in
`doc/images/revc_spares_closeup.png` (`make revc-closeup`). The compact
build's routed layout with its clusters marked (run 33, `make
compact-picture`) is `doc/images/compact_routed.png`, and its congestion after
global route (`make compact-congestion`) is
`doc/images/compact_congestion.png`.

## Status

**Release 1.4 is `4a7b4f7`**, the commit at which run 34 signed off all six
configurations. One uninterrupted `make signoff` of a clean checkout of
`4a7b4f7`, from an empty build folder, built revisions A and B, the grade,
the base and revision C byte for byte as runs 31 and 27 to 29 had built them,
and the compact build from synthesis to GDS byte for byte as run 33, and gave
SIGNOFF PASS on `signoff/elder_l2if.toml`, `signoff/elder_l2if_eco.toml`,
`signoff/elder_l2if_1000.toml`, `signoff/elder_l2if_lp.toml`,
`signoff/elder_l2if_revc.toml` and `signoff/elder_l2if_compact.toml`, with
every project check passing on all six, the benches of the base, revision C
and the compact build passing, and the routed netlists of the grade, the
base, revision C and the compact build proved equal to their RTL (204
minutes, peak memory 36.0 GB of 47 as make counts it). `signoff/pending` is
empty. The commits after `4a7b4f7` add documents and run records. Release
1.2's layout of the low-power build, without spares, stays buildable from
`19b0986`.

| release | released commit | built and signed off by | content |
|---|---|---|---|
| 1.0 | `502963d` (declared in `551e2b8`, run record excerpts in `b2df02f`) | run 20, from a clean checkout | revisions A and B at 900 MHz |
| 1.1 | `b459633` | run 23, from a clean checkout | revisions A and B as in 1.0, and the 1000 MHz grade |
| 1.2 | `19b0986` | run 27, from a clean checkout | revisions A and B and the grade as in 1.1, and the low-power build of revision B at 49.7 mW |
| 1.3 | `e95f4db` | run 31, from a clean checkout of `155b254` continued at `e95f4db` | revisions A and B and the grade as in 1.2; the low-power build as the tapeout base with 528 spare cells and the 60 ps reserve; revision C (128-byte back-invalidates) as a metal-only ECO on it |
| 1.4 | `4a7b4f7` | run 34, one uninterrupted run from a clean checkout and an empty build folder | the five configurations of 1.3; the compact build, revision C's function built again at 60% in a 188.46 x 94.23 um slot as a new tapeout base with spares and the reserve |

**RTL freeze of revision A: `f1b6c09`**. Revision B's RTL is `f1b6c09` with
the patches of `eco/`, the grade's RTL is revision B's with the patch of
`grade/`, and the low-power build's is the grade's with the patch of `lp/`.

Figures of revisions A and B are those of run 20, figures of the grade those
of run 22, figures of the low-power build those of run 26, figures of the
base and revision C those of run 30 (the sign-off of runs 28 and 29, with the
project's checks on those layouts), and figures of the compact build those of
run 33 (its layout of `2c89690` with sign-off, checks and benches at
`4a7b4f7`), on the commit in the heading of each column. Run 31 reproduced the base's and revision C's columns on the same
layouts, and its record check matched every figure of run 30. Run 34
rebuilt every layout of the table byte for byte from an empty folder, and
its record checks matched the figures of runs 17, 19, 22, 30 and 33. Run 23 reproduced the first three columns on
`b459633`, and run 27 all four on `19b0986`, but for the low-power build's
mutants, which its benches of `8582345` bring to 30 of 30 in run 27.

| target | specification | revision A (run 20, `502963d`) | revision B (run 20, `502963d`) | 1000 MHz grade (run 22, `fdb3644`) | low-power build (run 26, `2102a95`; release 1.2, run 27) | base (run 30 on run 28, `1e0ea52`) | revision C (run 30 on run 29, `4edc000`) | compact build (run 33, `4a7b4f7`) |
|---|---|---|---|---|---|---|---| --- |
| L2 clock | 900 MHz (grade: 1000 MHz) | 1111 ps | 1111 ps | 1000 ps | 1111 ps | 1111 ps | 1111 ps | 1111 ps |
| request rate | at least 99.5% | 100.0% | 100.0% | 100.0% | 100.0% | 100.0% | 100.0% | 100.0% |
| return rate | at least 99.5% | 100.0% | 100.0% | 100.0% | 100.0% | 100.0% | 100.0% | 100.0% |
| drain rate | at least 99.5% | 100.0% | 100.0% | 100.0% | 100.0% | 100.0% | 100.0% | 100.0% |
| critical beat to core port | at most 4 cycles | 4 | 4 | 4 | 4 | 4 | 4 | 4 |
| FIFO read to L2 port | at most 6 cycles | 4 (load), 5 (store) | 4 (load), 5 (store) | 4 (load), 5 (store) at 1000 ps | 4 (load), 5 (store) | 4 (load), 5 (store) | 4 (load), 5 (store) | 4 (load), 5 (store) |
| setup, SS, every mode | no negative slack | +66.3 ps | +65.9 ps | +27.2 ps | +73.5 ps | +63.7 ps | +63.7 ps | +76.5 ps |
| hold, FF, every mode | no negative slack | +5.0 ps | +5.0 ps | +2.3 ps | +6.1 ps | +4.9 ps | +4.9 ps | +7.1 ps |
| port registers from the mean clock arrival | within 30 ps | 9.2 ps | 9.2 ps | 5.4 ps | 8.2 ps | 10.4 ps | 10.1 ps | 8.8 ps |
| gather-loop slack after routing | at least 60 ps (A, and base and revision C with the stcx cone); what the plan leaves, 16 ps (B); positive (grade, low-power build) | 109.1 ps, 96.3 ps through the gather term | 68.0 ps, 47.5 ps through the gather term | 52.3 ps, 49.8 ps from the term's registers and the compare | 95.1 ps, 78.5 ps from the term's registers and the compare | 93.2 ps, 81.6 ps from the term's registers and the compare; stcx cone 93.2 ps (reserve 60 ps) | 93.2 ps, 81.6 ps; stcx cone 66.0 ps, 137.7 ps from the back-invalidate registers | 89.5 ps, 85.9 ps from the term's registers and the compare; stcx cone 85.9 ps, 140.4 ps from the back-invalidate registers (reserve 60 ps) |
| SRAM inputs, setup at SS | positive (grade, low-power build) | 67.0 ps | 50.2 ps | 29.4 ps | 57.2 ps | 43.9 ps | 43.9 ps | 66.6 ps |
| SRAM clock gate enables, setup at SS | positive (low-power build) | | | | 69.5 ps (return read), 116.4 ps (store read), writes over 570 ps | 66.5 ps (return read), 101.2 ps (store read), writes over 470 ps | 66.5 ps (return read), 101.2 ps (store read), writes over 470 ps | 74.2 ps (return read), 89.1 ps (store read), writes over 580 ps |
| crossing paths (Gray pointers, FIFO storage) | within the bound: 1000 ps (A, B), 800 ps (grade, low-power build) | 805.0 ps worst (storage) | 805.0 ps worst (storage) | 743.7 ps worst (storage) | 711.9 ps worst (storage) | 713.3 ps worst (storage) | 713.3 ps worst (storage) | 738.5 ps worst (storage) |
| SRAM clock ahead of registers at FF | at least 45 ps | 71.8 ps | 71.8 ps | 67.9 ps | 72.9 ps (behind the gates) | 63.7 ps (behind the gates) | 63.8 ps (behind the gates) | 69.0 ps (behind the gates) |
| SLVT share | at most 28% | 2.4% | 2.5% | 4.0% | 3.9% | 2.3% | 2.3% | 3.6% |
| every third M7 track free | none used | 0 shapes on 1,094 reserved tracks | 0 shapes on 1,094 reserved tracks | 0 shapes on 1,094 reserved tracks | 0 shapes on 1,094 reserved tracks | 0 shapes on 1,094 reserved tracks | 0 shapes on 1,094 reserved tracks | 0 shapes on 981 reserved tracks |
| static IR drop | at most 3% per rail | 1.94% VDD, 1.84% VSS | 1.94% VDD, 1.84% VSS | 2.28% VDD, 1.96% VSS | 1.14% VDD, 1.57% VSS | 1.25% VDD, 1.58% VSS | 1.25% VDD, 1.58% VSS | 1.50% VDD, 1.65% VSS |
| die (outline 210.06 x 105.03 um) | at most 22,063 um2; the grade and the low-power build also its width and height; the compact build 188.46 x 94.23 um, at most 17,759 um2 | 22,063 um2 | 22,063 um2 | 22,063 um2, 210.06 x 105.03 um | 22,063 um2, 210.06 x 105.03 um | 22,063 um2, 210.06 x 105.03 um | 22,063 um2, 210.06 x 105.03 um | 17,759 um2, 188.46 x 94.23 um (its own slot) |
| die area per copy, over the 48 copies | the compact build's slot is 19.5% smaller | 22,063 um2, 1.059 mm2 | 22,063 um2, 1.059 mm2 | 22,063 um2, 1.059 mm2 | 22,063 um2, 1.059 mm2 | 22,063 um2, 1.059 mm2 | 22,063 um2, 1.059 mm2 | 17,759 um2, 0.852 mm2 (0.207 mm2 less) |
| utilization at floorplan | 48% (requirements, revisions A to C); 60% within 2 points (compact build) | 47.7% with scan flops | the same floorplan | 47.9% with scan flops | 47.8% with scan flops | 48.2% with scan flops and spares | the base's | 60.2% with scan flops and spares (its own target 60%) |
| power at TT (workload) | about 45 mW planned (grade: about 81 mW); at most 55 mW (low-power build) | 75.2 mW, of which SRAMs 63.9 mW | 75.2 mW | 81.0 mW, of which SRAMs 68.2 mW | 49.7 mW, of which SRAMs 38.4 mW | 49.7 mW, of which SRAMs 38.4 mW | 49.7 mW, of which SRAMs 38.4 mW | 50.0 mW, of which SRAMs 38.4 mW |
| placed instances | about 53,000 | 50,994 cells and 8 SRAMs | 51,097 cells and 8 SRAMs | 52,688 cells and 8 SRAMs | 51,796 cells and 8 SRAMs | 51,588 cells (528 of them spares) and 8 SRAMs | the base's 51,588 cells and 8 SRAMs | 52,117 cells (528 of them spares) and 8 SRAMs |
| ECO instances added or moved | at most 400 (revision C: spares only, none added, moved or resized) | | 103 added, 0 moved | | |  | spares used 11 (of 480), cells added 0, moved 0, resized 0; 27 nets rerouted; layers changed M1 to M4, V1 to V3 | |
| clock tree, SRAMs and existing flops | frozen in revision B | | unchanged (sign-off frozen check) | | |  | unchanged (sign-off frozen check: base layers, clock tree, M5 to M9, V4 to V8) |  |
| ports, pins, pin order, outline | as revision A (grade, low-power build) | | | unchanged (sign-off frozen check) | unchanged (sign-off frozen check) | unchanged (sign-off frozen check) | unchanged (sign-off frozen check) | ports and pin order unchanged (sign-off frozen check against the base); pins and outline new |
| DRC, LVS, routing | clean | clean (0 router markers) | clean (0 router markers) | clean (0 router markers) | clean (0 router markers) | clean (0 router markers) | clean (0 router markers in the spliced database) | clean (0 router markers) |
| scan shift through every chain | every stage | 16 chains, 13,328 stages | 16 chains, 13,333 stages (chain 12 at 819) | 16 chains, 13,333 stages | 16 chains, 13,333 stages | 16 chains, 13,381 stages (48 spare flops) | 16 chains, 13,381 stages, the granule flop among them | 16 chains, 13,382 stages (48 spare flops) |
| mutants (all, control) | at least 85%, 70% | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 30 of 30, 20 of 20 (run 27) | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| lines, branches covered | at least 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |

Figures that rest on the SRAMs (their timing and power views are typical only)
are estimates. The SRAM-input and crossing rows of revisions A and B come from
the project's checks of run 23 on the layouts that run 20 built (the crossing
figure by the project's own timing; sign-off's timing gives that path
787.7 ps). The planned power of
the grade is the plan's: 75.2 mW with the dynamic part 11% higher and the
SRAMs' fixed 3 mW unchanged.

## Closed and open

Closed:

* Specification (`doc/interface.rst`, with its Revision B and Revision C
  sections), plan (`doc/plan.rst`, with its sections on revision B, the
  1000 MHz grade, the low-power build, revision C and the compact build),
  review table with the findings of the plan, of the landed revision A (RV-1
  to RV-4), of revision B (RB-1 to RB-7) and of the grade and its RTL change (GR-1 to GR-5), of the low-power build (LP-1 to LP-9), of revision C (RC-1 to RC-17) and of the compact build (CB-1 to CB-4, CR-1 to CR-10)
  (`doc/design_review.rst`), verification record (`doc/verification.rst`),
  integration notes for both revisions, the grade, the low-power build,
  revision C and the compact build (`doc/integration.rst`)
  and the record of RTL restructurings (`doc/restructuring.rst`).
* Protocol models of the messages and of the store-queue pipeline
  (`make model`), whose counterexamples are testbench cases.
* Revision A: reference model and RTL, cycle-identical at every port over the
  12 testbench runs, with `l2_req_hwsync` on the L2 request (RV-1). RTL frozen
  at `f1b6c09`.
* Revision B: the aged-entry rule as patches in `eco/` to the RTL, the model
  and the testbench, with four runs of its own (16 in all), each failing on
  revision A; the ECO stage on revision A's routed database (103 cells added,
  none moved, clock tree and placement unchanged); its sign-off configuration
  with the same locked limits and a `[frozen]` table.
* The 1000 MHz grade: revision B's RTL with the hook nets unkept, so that the
  aged-entry term is synthesized into the gather loop; synthesis at 1000 ps
  with no store-queue margin, and revision A's flow with its own settings
  file; the grade's constraints, with `l2_clk` at 1000 ps and both Gray
  pointers and the FIFO storage paths bounded at 800 ps (GR-2); its sign-off
  configuration with the grade's locked limits and a `[frozen]` table on
  revision A's final DEF for ports, pins, pin order and outline (GR-3);
  equivalence of its routed netlist with its RTL; its hand-off views
  (`make grade-views`). Every family of the plan closed on the first routed
  layout (runs 21 and 22).
* Constraints for the `func`, `capture` and `shift` modes, used by both
  revisions, the grade's own, and the low-power build's changes to them.
* Project checks on both revisions, the grade and the low-power build
  (`make lp-checks`, with the 16 gate enables as loop-slack endpoints and the
  gated SRAM clock pins' advance and slew): floorplan targets and
  outline, utilization, SLVT share, M7 reservation, gather-loop slack (also
  through the gather term, and on every SRAM input, GR-1), SRAM clock advance
  and untimed SRAM inputs, port-register skew, scan shift through every chain,
  four-state run, FIFO-to-L2 latency at each build's clocks, the crossing
  report of each group against its bound (GR-2) and the ECO's instance count,
  each seen to fail on a bad input.
* The low-power build: the SRAM gates of `lp/` (an `ICGx5` a port, enabled by
  the port's own enable and held open by `scan_en`, the macros' enables
  unchanged), applied after the grade's patch; synthesis at the released
  clocks with no store-queue margin; the clock-tree stage that places each
  gate beside its SRAM as the SLVT cell, fed by a row buffer level with the
  row's clock pins (runs 24 and 25, review LP-8); constraints that state only
  the 800 ps crossing bounds (`constraints/elder_l2if_lp.sdc`, read after
  revision B's); its sign-off configuration with its locked limits, its own
  benches and a `[frozen]` table on revision A's final DEF; equivalence of
  its routed netlist with its RTL; its hand-off views (`make lp-views`). The
  plan's section, the review of the plan and the RTL change (LP-1 to LP-9),
  the trial record with the worst path into each gate family (run 24), and
  the power record by part beside revision B's (run 25). Power fell from
  75.2 to 49.7 mW, under the 55 mW of its limits.
* The tapeout base (RL-4): the low-power build's RTL and constraints, built
  again with 528 spare cells in 24 clusters of 22 (scan flops on ungated
  leaves and in the chains, gates and ties do-not-touch, placed and locked at
  the end of the floorplan stages) and revision A's 60 ps in synthesis and on
  the loop check, whose endpoints take the stcx check's cone (RC-2). Signed off
  by `signoff/elder_l2if_lp.toml` (run 30: 49.7 mW, +63.7 ps, +4.9 ps), its
  project checks passing and its routed netlist proved equal to its RTL.
* Revision C: `data[24]` widens back-invalidates to the 128-byte line; RTL,
  model and bench patches in `eco/revc/` (the bench's reservation tracking
  follows the 128-byte rule, RC-1); six directed runs, each failing on the
  low-power build's RTL, and ten mutants of the new logic caught
  (`make revc-bench`, `make revc-bench-selftest`); revision B's 16 runs and
  the low-power build's 11 bench runs passing on its RTL (`make revc-test`,
  `make revc-lp-bench`). The metal-only ECO stage (`make revc-eco`): pins from
  the base DEF, 11 spares of three clusters, wires cut only at the moved pins,
  new connections on M1 to M4, the spliced database clean by the router's
  check; the changed path +196.3 ps before and +111.9 ps after at SS. Signed
  off by `signoff/elder_l2if_revc.toml` with a `[frozen]` table on the base
  (0 cells added, moved or resized, 27 nets rerouted, M5 to M9 unchanged),
  its project checks passing and its routed netlist proved equal to its RTL
  (`make revc-lec`). Its views by `make revc-views`, the spares left by
  cluster in `doc/integration.rst`.
* The compact build: revision C's RTL synthesised again with the base's
  settings and laid out in the 188.46 x 94.23 um slot at 60.2% at the
  floorplan (run 33), the store row two strap steps west after three placed
  trials through global route and a second seed (run 32), the base's 528
  spares on an 8 x 3 grid derived from the core (every cell within 20.3 um of
  a cluster), the 60 ps reserve with the stcx cone (85.9 ps routed). Signed
  off by `signoff/elder_l2if_compact.toml` with its locked limits and a
  `[frozen]` table on the base's ports and pin order (run 33: +76.5 ps,
  +7.1 ps, 50.0 mW, IR 1.50% and 1.65%), its project checks and their 27
  selftests passing, its routed netlist proved equal to its RTL, revision A's
  12 runs, revision B's four, revision C's seven directed runs and the
  low-power build's 11 bench runs passing on its RTL. The floorplan and
  utilization checks take each build's targets from its make rules, and the
  released floorplan stages come out byte for byte (CB-3, CR-2). Its plan
  section, review, hand-off views (`make compact-views`), congestion picture
  and integration notes.
* Revision C's test gap of release 1.3: `revc_inv_stcx_after_packet`, in a
  test file of its own, applies a back-invalidate in the cycle after a packet
  that sets the granule while a stcx is compared; it fails on the low-power
  build's RTL and catches the early and late mutants.
* Benches of the low-power build (`make lp-bench`): directed first reads
  after an idle gap on both SRAM kinds, a clock-edge run at the 16 SRAM ports
  with their edge rates, a run with `scan_en` high, and a check at the
  register files' clock pins that sign-off's mutants keep; mutants of gates
  stuck open, stuck closed, a cycle late and deaf to `scan_en` fail them, and
  two correct superset enables pass (`make lp-bench-selftest`).
* CI: testbench, lock, design, bench, mutants and coverage of revision A, lock,
  design and bench of revision B, lock and design of the grade, lock, design
  and bench of the low-power build with its own benches, lock and design of
  revision C with its directed runs, the flow through
  global placement, equivalence of the placed netlist with the RTL, early
  sign-off and the floorplan targets, in a new empty build folder each run.
  CI also runs revision C's lock and design groups and its directed runs,
  and the compact build's lock and design groups. CI leaves to `make
  signoff` the layouts of all six, their sign-off, the project checks on the
  layouts, the equivalence of the routed netlists, revision C's and the
  compact build's released runs (`make revc-test`, `make compact-test`),
  the compact build's benches (`make compact-bench`, `make
  compact-lp-bench`) and the bench groups of both configurations.

Open: nothing is pending in `signoff/pending`. These are known and left as
they are:

* Hold at FF is +5.0 ps on revisions A and B, on a scan hop between flops
  behind two different clock gates, and +2.3 ps on the grade, on the core
  request input `core_req_user[3]`, whose register is clocked 25 ps after the
  mean arrival that the input delay counts from.
* The released constraints bound the crossings at 1000 ps, one core clock
  period, with no room for the clock's uncertainty (GR-2, RL-2). Revisions A
  and B keep them, as released. Their worst routed crossing path, the FIFO
  storage word into `u_owed_record.live_q[31]`, is 787.7 ps by sign-off's
  timing and 805.0 ps by the project's report, and their Gray pointers 199.8
  and 276.4 ps.
* The workload run, which gives power and IR drop, never makes an entry age,
  so the power figures of revision B and the grade do not show the rule's
  activity.
* No run combines an aged entry that a load, stcx, sync or packet closed with
  a later core reset (RB-7), and the core-reset cases of revision B and the
  grade are directed only.
* Mutant 13 (the read clock of store-data SRAM 0 inverted) survives on both
  revisions and the grade; the early read returns the same data.
* Without the hook nets, the grade's loop-slack check cannot tell the paths
  through the aged-entry term from the compare's other paths, so it holds
  every path from the term's registers and from the compare registers to the
  limit.
* Sign-off's RTL check rests about 130 of some 41,500 compare points (the
  SEC-DED outputs) on random cycles, and its DRC deck covers 49 of the die's
  242 windows a run (38 of 190 on the compact die).
* Power is 75 mW (81 mW in the grade) against the plan's 45 mW: the SRAMs draw
  63.9 mW (68.2 mW), because the specified 3 mW for each SRAM comes on top of
  their Liberty energy. The low-power build takes 49.7 mW, of which the fixed
  3 mW a macro is 24 mW; the workload's power does not include the aged-entry
  rule's activity there either.
* Three sign-offs side by side peaked at 43.8 GB of the machine's 48 GB in
  run 27, less than 4 GB short of it, so `make signoff` runs them two at a
  time.
* One spare gate spliced before a loop endpoint costs 33 ps from a cluster
  8 um away and 73 to 97 ps from one 22 um away (placement estimates, `make
  compact-spare-cost`), so in the compact build a one-gate change fits the
  60 ps reserve only within about 15 um of the endpoint; the loop flops lie
  10 to 19 um from their nearest cluster, and a far one needs the 25.9 ps
  above the reserve (CR-1). The grid keeps the issue's count and reach.
* `revc_inv_stcx_after_packet` runs under make only (`make revc-bench`,
  `make compact-bench`): sign-off's benches take the released top, and the
  run needs a copy of it that make writes (CR-10). It has not been compiled
  with Verilator.
* The compact build draws 50.0 mW against the base's 49.7 mW, not less as the
  architecture expected; the difference is the clock network.
* After revision C, the two inverters that gave the compares their copies of
  `inv_addr[0]` drive no load but keep their wires (RC-9); taking them out is
  not a metal-only change.
* The ECO stage writes every untouched net's wiring back from the base's DEF
  text, so it cannot change it, but only sign-off's frozen check on M5 to M9
  and V4 to V8 compares wiring; M1 to M4 of untouched nets are not compared
  (RC-14).
* The ECO's plan step checks that each compare holds bit 0 in both product
  terms of an `AO` cell, not the partner pins' senses; equivalence is the
  proof of the change (RC-12). `make revc-lec` reads a copy of the netlist in
  which the granule's spare flop bears the RTL register's name, since the
  checker pairs registers by name and gave no answer without it; sign-off's
  equivalence and RTL checks passed on the netlist as built.
* The grade's constraints repeat the released ones but for the clock period
  and the crossing bounds, because the released constraints do not move.
* The low-power build's check at the register files' clock pins holds only
  while every gate enable is its port enable exactly; a superset enable would
  need the clock-edge run, which binds into the SRAM wrappers and so cannot
  serve sign-off's flattened mutants. The run with `scan_en` high runs under
  make only, since the sign-off simulator does not settle a bench that drives
  the scan ports from a process.
* The low-power build's hold at FF is +6.1 ps by sign-off; its view session,
  with no driving cell on the ports, prints -3.0 ps at the core request input
  register `u_request_fifo.input_q[207]` (run 26).
* The two tops of the low-power build's directed benches are copies of the
  locked testbench's top with a few lines edited; `make lp-bench` checks that
  each equals the locked top with its edits.

## Use

| command | what it does |
|---|---|
| `make test` | the 12 testbench runs on the RTL (the test command CI calls) |
| `make synth` | synthesis |
| `make place` | floorplan, power grid, scan and placement |
| `make gds` | clock trees, routing and the GDS of revision A |
| `make views` | revision A's hand-off views |
| `make eco-test` | the 16 testbench runs on the revision B RTL |
| `make eco eco-gds` | the ECO on revision A's routed database, and its GDS |
| `make eco-views` | revision B's hand-off views |
| `make grade-test` | the 16 testbench runs on the grade's RTL |
| `make grade-route grade-gds` | the 1000 MHz grade from synthesis to routing, and its GDS |
| `make grade-views` | the grade's hand-off views |
| `make grade-checks` | the project's checks on the grade's layout, netlist and RTL |
| `make grade-lec` | equivalence of the grade's routed netlist with its RTL |
| `make lp-test` | the 16 testbench runs on the low-power build's RTL |
| `make lp-bench lp-bench-selftest` | the low-power build's own benches, and their mutants |
| `make lp-route lp-gds` | the low-power build from synthesis to routing, and its GDS |
| `make lp-views` | the low-power build's hand-off views |
| `make lp-checks` | the project's checks on the low-power build's layout, netlist and RTL |
| `make lp-lec` | equivalence of the low-power build's routed netlist with its RTL |
| `make lp-picture` | the base's routed layout with its spare clusters marked |
| `make revc-src revc-test` | revision C's sources, and the 16 released testbench runs on its RTL with its model and bench |
| `make revc-bench revc-bench-selftest` | revision C's directed runs (each must fail on the low-power build's RTL), and their mutants |
| `make revc-lp-bench` | the low-power build's own benches on revision C's RTL, model and bench |
| `make revc-eco revc-gds` | revision C's metal-only ECO on the base's routed database, and its GDS |
| `make revc-timing` | the changed path at SS and FF, before the ECO on the base and after it |
| `make revc-synth revc-lec` | synthesis of revision C's RTL, and equivalence of its routed netlist with that RTL |
| `make revc-checks revc-views revc-picture` | the project's checks on revision C, its hand-off views and its picture |
| `make revc-closeup` | a close-up of the spares that revision C uses and its new nets |
| `make compact-src compact-test` | the compact build's sources, and the 16 released testbench runs on its RTL |
| `make compact-bench compact-lp-bench` | revision C's seven directed runs and the low-power build's 11 bench runs on the compact build's RTL |
| `make compact-route compact-gds` | the compact build from synthesis to routing, and its GDS |
| `make compact-views compact-picture compact-congestion` | its hand-off views, its routed picture, and its congestion picture with the usage by layer after global route |
| `make compact-checks compact-spares` | the project's checks on the compact build, and the reach of its spare grid |
| `make compact-lec` | equivalence of the compact build's routed netlist with its RTL |
| `make checks` | the project's own checks on the routed layout |
| `make signoff` | both revisions, the grade, the base, revision C and the compact build from a clean checkout, sign-off of the six configurations (two at once), the project's checks on all six, the benches of the base, revision C and the compact build, and the equivalence of the grade, the base, revision C and the compact build |
| `make lec` | equivalence of the placed netlist with the RTL |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make model` | the protocol models (outside CI) |
| `bash .ci/run` | the landing checks |

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. Revision A is judged by `signoff/elder_l2if.toml`
and revision B by `signoff/elder_l2if_eco.toml`, both with the locked limits
of `signoff/elder_l2if.limits.toml`, and the grade by
`signoff/elder_l2if_1000.toml` with the locked limits of
`signoff/elder_l2if_1000.limits.toml`, and the low-power build by
`signoff/elder_l2if_lp.toml` with the locked limits of
`signoff/elder_l2if_lp.limits.toml`. The base is the low-power build and
shares its configuration. Revision C is judged by
`signoff/elder_l2if_revc.toml` with the low-power build's locked limits, and
the compact build by `signoff/elder_l2if_compact.toml` with the locked limits
of `signoff/elder_l2if_compact.limits.toml`.
The tools that run each step, their versions and their own settings are in
`tools/` (see `tools/README.rst`). Generated files go to `build/`, which is
best made a link to a folder outside the checkout.

## Hand-off

`make signoff` builds, for each revision and the grade, the routed database,
GDS, netlist, the abstract LEF with the reserved M7 tracks open, Liberty and
SPEF for SS, TT and FF, the SDC of each mode and the pin order, under
`build/route` and `build/views` for revision A, `build/eco` and
`build/eco/views` for revision B, `build/grade/route` and
`build/grade/views` for the grade, `build/lp/route` and `build/lp/views`
for the low-power build, which is the base, `build/revc/route` and
`build/revc/views` for revision C, and `build/compact/route` and
`build/compact/views` for the compact build. Sign-off's timing and IR
reports are under `build/signoff`, and the run records in `runs/` quote them.
`doc/integration.rst` says how to use the views and what differs between the
revisions, the grade, the low-power build, revision C and the compact build,
and `doc/restructuring.rst` records every RTL restructuring.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the design, one module per file (`rtl/files.f` gives the order) |
| `model/` | the reference model, and the protocol models in `model/murphi/` |
| `tb/` | the testbench, and behavioural models of the SRAMs in `tb/macros/` |
| `eco/` | revision B as patches to the RTL, the model and the testbench |
| `grade/` | the 1000 MHz grade's patch to revision B's RTL |
| `lp/` | the low-power build's patch (the SRAM clock gates) |
| `eco/revc/` | revision C as patches to the low-power build's RTL, model and testbench |
| `compact/` | the compact build's own RTL patches, applied after revision C's (none so far, so the folder is not in the checkout) |
| `constraints/` | timing constraints of every mode, of the released revisions and of the grade, and what the low-power build changes in them |
| `flow/` | the implementation flow, one script per stage, the ECO stages of revisions B and C, and the settings and make rules of the grade, the low-power build and base, revision C and the compact build |
| `scripts/` | the project's own checks and reports |
| `tests/` | the project's own benches, those of the low-power build in `tests/lp/` and of revision C in `tests/revc/` (with its test file `revc_inv_stcx_after_packet.sv`) |
| `signoff/` | sign-off configurations of both revisions, the grade, the low-power build and base, revision C and the compact build, and the locked limits |
| `tools/` | tool bindings, synthesis script, equivalence job |
| `doc/` | specification, plan, review table, verification, integration |
| `runs/` | run records |
