# Elder-L2IF

Elder-L2IF is the core-to-L2 interface unit of a 48-core server processor, one
unit per SMT4 core. It takes the core's loads, stores, load-reserve and
store-conditional pairs and sync barriers through an asynchronous FIFO, orders
them in a 64-entry gathering store queue and a 32-entry load queue, and sends
them to the L2 over a credit channel. Load lines come back through
ECC-protected SRAM and go to the core one 128-bit beat per cycle. The block is
one flat ASAP7 level, `elder_l2if`, with 8 SRAM macros, clocked at 900 MHz
(`l2_clk`) with an asynchronous core clock of up to 1.0 GHz.

It is built in six configurations: revisions A, B and C, the 1000 MHz grade,
the low-power build, which is the tapeout base, and the compact build, which
is revision C's function in a smaller slot and a new tapeout base.
[doc/figures.rst](doc/figures.rst) describes each one and gives all of its
figures.

![routed layout of the compact build](doc/images/compact_routed.png)

The compact build's routed layout, with the grid's spare clusters in green and
the loop clusters in yellow (run 44, `make compact-picture`, whose layout runs
46 and 47 built again).

## Targets

The table gives the figures of the two tapeout bases from run 48, the run
of main at `adb6d8e` on release 1.7's layouts; each equals the figure of run
46, release 1.7's run of `a2e73a7`. Figures that rest on the SRAMs are estimates. Each run has its record in `runs/`, listed in
[runs/runs.rst](runs/runs.rst).

| target | specification | base | compact build |
|---|---|---|---|
| L2 clock | 900 MHz | 1111 ps | 1111 ps |
| request, return, drain rate | at least 99.5% | 100.0% each | 100.0% each |
| critical beat to core port | at most 4 cycles | 4 | 4 |
| ready beat, result to core port, stall low | within 8,448, 4,616 cycles | 132, 1,999 cycles | 132, 1,999 cycles |
| FIFO read to L2 port | at most 6 cycles | 4 (load), 5 (store) | 4 (load), 5 (store) |
| setup at SS, hold at FF | no negative slack | +56.6 ps, +6.4 ps | +48.7 ps, +6.2 ps |
| port registers from the mean clock arrival | within 30 ps | 6.5 ps | 10.6 ps |
| gather loop after routing: endpoints, from the term's registers and the compare, stcx cone | at least 60 ps | 82.5 ps, 73.8 ps, 76.4 ps | 73.6 ps, 73.6 ps, 73.6 ps |
| SRAM inputs, SRAM gate enables, setup at SS | positive | 60.1 ps, 83.3 ps | 66.5 ps, 72.5 ps |
| worst crossing (FIFO storage) | within 800 ps | 725.8 ps | 746.3 ps |
| SRAM clock ahead of registers at FF | at least 45 ps | 64.7 ps | 59.9 ps |
| SLVT share | at most 28% | 2.2% | 3.1% |
| every third M7 track free | none used | 0 shapes on 1,094 tracks | 0 shapes on 981 tracks |
| static IR drop, VDD and VSS | at most 3% per rail | 1.15%, 1.70% | 1.39%, 1.66% |
| die | 210.06 x 105.03 um, 22,063 um2; compact slot 188.46 x 94.23 um, 17,759 um2 | 22,063 um2 | 17,759 um2 |
| die area over the 48 copies | the compact slot 19.5% smaller | 1.059 mm2 | 0.852 mm2 (0.207 mm2 less) |
| utilization at floorplan | 48% (requirements); 60% within 2 points (compact slot) | 48.5% | 60.5% |
| power at TT, workload | at most 55 mW | 50.1 mW | 50.2 mW |
| placed instances | about 53,000 | 52,201 cells (528 spares), 8 SRAMs | 53,360 cells (816 spares), 8 SRAMs |
| a spare of each loop kind near every loop endpoint | within 12 um (compact base) | not required | 11.5 um |
| one spare cell on a loop endpoint | at most 60 ps | not required | up to 81.1 ps, open |
| timing models against flat timing, derates off | within 2 ps | 0.93 ps | 0.92 ps |
| ports and pin order | as revision A | unchanged | unchanged (pins and outline new) |
| DRC, LVS, routing | clean | clean | clean |
| scan shift through every chain | every stage | 13,389 stages | 13,390 stages |
| mutants (all, control) | at least 85%, 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| lines, branches covered | at least 90% | 100%, 100% | 100%, 100% |

## Release

Current release: **1.7 at `a2e73a7`**, from run 46: one `make signoff` of a
clean checkout of `a2e73a7`, from an empty build folder, in 212 minutes
(peak 38.7 GB). It carries the mend of the core return port (design review
RE-5): a critical beat that completes the line of the tag where the beats'
rotation stands now moves the rotation on, in the RTL and the reference
model of every configuration, shown by the return-port benches
`critical_line_end` and `random_returns`. Release 1.6's layouts stay
buildable from `1812ca0`. Earlier releases, the sign-off configurations, the
hand-off views and the folders are in [doc/releases.rst](doc/releases.rst).

Main after the release changes no layout stage, and its figures come from
run 48, one `make signoff` of `adb6d8e` on release 1.7's layouts, which a
clean checkout of `e7ccfbc` had built from an empty build folder just before
(run 47's folder; no stage's inputs differ, so make rebuilt none). On main:

* Revision C's equivalence job (`make revc-lec`) proves the routed netlist
  equal to revision C's RTL. The checker pairs registers by name, and the
  copy of the netlist that it reads gives the six registers that the base's
  synthesis and revision C's keep under different instance names
  (`u_store_queue.write_index_q[0]` to `[5]`) revision C's names.
* The compact build's cost check stands in `signoff/pending` under the key
  `compact_spare_cost`, without a colon, with the bounds of its figures.
* In the output of `make signoff` each selftest prints the lines that a
  check gave on its faulty input under its own line, marked `expected on the
  faulty input:`, each phase of the checks ends with `passed` or its make
  status, and the run ends with each configuration's sign-off verdict, each
  status, each listed miss with its figures, and one line that says whether
  the design is signed off.

## Closed and open

Main is not signed off in the requirements' sense: one project script, the
compact build's cost check, misses its target and stands in
`signoff/pending` with its figures. `make signoff` ends with status 0 and
its last line says `not signed off` (run 48), as the sign-off command ends
with status 0 for an open item.

Closed: SIGNOFF PASS on every configuration (run 48): revision A
(`signoff/elder_l2if.toml`), revision B (`signoff/elder_l2if_eco.toml`),
the 1000 MHz grade (`signoff/elder_l2if_1000.toml`), the base
(`signoff/elder_l2if_lp.toml`), revision C (`signoff/elder_l2if_revc.toml`)
and the compact build (`signoff/elder_l2if_compact.toml`). The equivalence
jobs of the grade, the base, revision C and the compact build proved their
routed netlists equal to their RTL. Every selftest of the project's checks,
benches and timing-model comparisons ran and passed on all six layouts, and
every project check, bench and model comparison passed but the one below.
`make returns-sim` shows on all six RTLs that every beat and result reaches
the core within the bounds of the interface specification (Core return
port), the critical-line case included, and that no transfer is lost or
repeated at a reset edge.

Open:

* The compact build's cost check (`compact_spare_cost` in
  `signoff/pending`): one spare cell on a loop endpoint costs up to 81.1 ps
  against 60 ps, 61 of 480 splices above (run 48).

The open item and the known items below are left as they are, each
with its reason and run in [doc/known_items.rst](doc/known_items.rst):

* hold of +5.6 ps on revision A, +5.5 ps on B and +6.3 ps on the grade
* crossings of revisions A and B bounded at one core period (1000 ps)
* the grade's constraints repeat the released ones; its loop check cannot separate the gather term
* the view sessions, without the ports' driving cell, print hold down to -6.5 ps at a core input (base and revision C)
* power of 75 mW (grade 81 mW) against the plan's 45 mW; compact build 50.2 mW, base 50.1 mW
* the workload never ages an entry, so power omits the aged-entry rule
* the timing models leave out the test modes, the driving cell and the resets' bound
* no aged entry before a core reset (RB-7); mutant 13 survives on revisions A and B and the grade
* the register-file pin check holds only for exact gate enables
* three sign-offs side by side would come within 4 GB of memory
* the low-power build's `scan_en` run is under make only; its bench tops are edited copies
* `revc_inv_stcx_after_packet` is outside sign-off (CR-10)
* sign-off's RTL check samples the SEC-DED outputs; its DRC deck covers part of the die a run
* one spare cell fits 60 ps only a few microns from a loop endpoint (CR-1); x2 drivers resized back (TR-1)
* a two-gate change fits the compact build's loop (73.6 ps) only in its cheapest forms
* revision C: unloaded inverters (RC-9), M1 to M4 not compared (RC-14), the plan step and the renamed registers (RC-12)
* the post-route checks are repeated in four flow stages
* the released testbench's core reset run timed out on some seeds of earlier RTL, and sign-off runs seed 1 only
* the L2 request port's fields take the raw L2 reset with its valid bit

## Build

| command | what it does |
|---|---|
| `make test` | the 12 testbench runs on the RTL, the test command CI calls |
| `make returns-sim` | the six core return port benches, for its bounds and the reset edges, on the RTL (`returns-sim-configs` on all six) |
| `make synth place gds views` | revision A's synthesis, placement, routing with GDS, and hand-off views |
| `make checks lec check-floorplan` | the project's checks on the routed layout, equivalence of the placed netlist, floorplan and scan targets |
| `make eco-test`, `grade-route`, `lp-checks`, `revc-eco`, `compact-lec` and so on | the same steps for revision B (`eco-`), the grade (`grade-`), the base (`lp-`), revision C (`revc-`) and the compact build (`compact-`) |
| `make lp-bench revc-bench compact-bench compact-lp-bench` | the low-power build's own benches, revision C's directed runs, and both on the compact build's RTL |
| `make compact-picture compact-congestion` | the compact build's routed picture, and its congestion picture after global route |
| `make model` | the protocol models (outside CI) |
| `make signoff` | the release run: all six configurations from a clean checkout, their sign-off two at a time, the project's checks, benches, equivalence, selftests, mutants and model comparisons |
| `make model-compare`, `compact-spares`, `compact-spare-cost` | a timing model against the flat timing, the compact build's spare reach and the cost of a spare cell |
| `bash .ci/run` | the landing checks |

Every target is listed in [doc/releases.rst](doc/releases.rst) (Building).
Generated files go to `build/`, which is best made a link to a folder outside
the checkout.

## CI

[.ci/run](.ci/run) builds into a new empty folder each run. It runs `make
test`, `make returns-sim`, sign-off's lock and design groups on all six
configurations, the bench group on revisions A and B and the low-power
build, mutants and coverage on revision A, the low-power build's own benches
(`make lp-bench`), revision C's directed runs (`make revc-bench`), the flow
through global placement, equivalence of the placed netlist, early sign-off
on the placed DEF, and `make check-floorplan`.

It leaves to `make signoff` the layouts of all six and their sign-off, the
project's checks, the routed netlists' equivalence, the runs and bench
groups of revision C and the compact build, the selftests and bench mutants
on each layout, the timing-model comparisons, and the compact build's spare
reach and cost checks. A clean clone of `d0a8b56` passed `.ci/run`, HOME
empty, in 552 s beside the sign-off of run 48; the commits after it change
only documents.

## Tools and sign-off

The tools that run each step, their versions and their own settings are in
`tools/`, and [tools/README.rst](tools/README.rst) says which tool runs each
step. No package has been substituted for another.

The project needs the machine's `signoff` command, which is its sign-off.
Only SIGNOFF PASS is signed off.
