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
the loop clusters in yellow (run 36, `make compact-picture`).

## Targets

The table gives the figures of the two tapeout bases. The base's come from
run 30, the sign-off of run 28's layout, and the compact build's from run
36, its layout of `72ce284` signed off alone and checked at `9abd90d`. Run
37 rebuilt both layouts byte for byte, every recorded figure matching.
Figures that rest on the SRAMs are estimates. Each run has its record in `runs/`, listed in
[runs/runs.rst](runs/runs.rst).

| target | specification | base (run 30 on run 28, `1e0ea52`) | compact build (run 36, `9abd90d`) |
|---|---|---|---|
| L2 clock | 900 MHz | 1111 ps | 1111 ps |
| request, return, drain rate | at least 99.5% | 100.0% each | 100.0% each |
| critical beat to core port | at most 4 cycles | 4 | 4 |
| FIFO read to L2 port | at most 6 cycles | 4 (load), 5 (store) | 4 (load), 5 (store) |
| setup at SS, hold at FF | no negative slack | +63.7 ps, +4.9 ps | +61.2 ps, +7.1 ps |
| port registers from the mean clock arrival | within 30 ps | 10.4 ps | 8.8 ps |
| gather loop after routing: endpoints, from the term's registers and the compare, stcx cone | at least 60 ps | 93.2 ps, 81.6 ps, 93.2 ps | 103.0 ps, 69.4 ps, 69.4 ps |
| SRAM inputs, SRAM gate enables, setup at SS | positive | 43.9 ps, 66.5 ps | 54.8 ps, 67.1 ps |
| worst crossing (FIFO storage) | within 800 ps | 713.3 ps | 733.2 ps |
| SRAM clock ahead of registers at FF | at least 45 ps | 63.7 ps | 67.9 ps |
| SLVT share | at most 28% | 2.3% | 3.7% |
| every third M7 track free | none used | 0 shapes on 1,094 tracks | 0 shapes on 981 tracks |
| static IR drop, VDD and VSS | at most 3% per rail | 1.25%, 1.58% | 1.49%, 1.96% |
| die | 210.06 x 105.03 um, 22,063 um2; compact slot 188.46 x 94.23 um, 17,759 um2 | 22,063 um2 | 17,759 um2 |
| die area over the 48 copies | the compact slot 19.5% smaller | 1.059 mm2 | 0.852 mm2 (0.207 mm2 less) |
| utilization at floorplan | 48% (requirements); 60% within 2 points (compact slot) | 48.2% | 60.2% |
| power at TT (workload) | at most 55 mW | 49.7 mW | 50.0 mW |
| placed instances | about 53,000 | 51,588 cells (528 spares), 8 SRAMs | 52,411 cells (792 spares), 8 SRAMs |
| a spare of each loop kind near every loop endpoint | within 12 um (compact base) | not required | 11.9 um |
| one spare cell on a loop endpoint | at most 60 ps | not required | up to 83.8 ps, open |
| timing models against flat timing, derates off | within 2 ps | 0.90 ps (run 37) | 1.23 ps |
| ports and pin order | as revision A | unchanged | unchanged (pins and outline new) |
| DRC, LVS, routing | clean | clean | clean |
| scan shift through every chain | every stage | 13,381 stages | 13,382 stages |
| mutants (all, control) | at least 85%, 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| lines, branches covered | at least 90% | 100%, 100% | 100%, 100% |

## Release

Current release: **1.5 at `f12e9cd`**, signed off by run 37: one
uninterrupted `make signoff` of a clean checkout, from an empty build
folder, in 200 minutes (peak 37.4 GB). It rebuilt
the five earlier configurations byte for byte as release 1.4 and the compact
build as run 36, gave SIGNOFF PASS on all six and passed every project
check, selftest, mutant run and model comparison; the cost check stays open.

Earlier releases, the sign-off configurations, the hand-off views and the
folders are in [doc/releases.rst](doc/releases.rst).

## Closed and open

Closed: every configuration of release 1.5 is signed off with
SIGNOFF PASS, with its project checks, benches and equivalence proofs
passing: revision A (`signoff/elder_l2if.toml`), revision B
(`signoff/elder_l2if_eco.toml`), the 1000 MHz grade
(`signoff/elder_l2if_1000.toml`), the base (`signoff/elder_l2if_lp.toml`),
revision C (`signoff/elder_l2if_revc.toml`) and the compact build
(`signoff/elder_l2if_compact.toml`). What each closes is listed in
[doc/releases.rst](doc/releases.rst).

Open: nothing is pending in `signoff/pending`. The compact build's cost check
(`compact:spare_cost`) is open in the project's own list, `checks.pending`:
one spare cell on a loop endpoint costs up to 83.8 ps against 60 ps (119 of
474 splices above, runs 35 and 36), after three attempts at the loop
clusters. These items are known and left as they are, each with its reason
and run in [doc/known_items.rst](doc/known_items.rst):

* hold of +5.0 ps on revisions A and B and +2.3 ps on the grade
* crossings of revisions A and B bounded at one core period (1000 ps)
* the grade's constraints repeat the released ones
* the grade's loop-slack check cannot separate the gather term
* the low-power build's view session prints -3.0 ps hold at a core input
* power of 75 mW (grade 81 mW) against the plan's 45 mW, through the SRAMs' fixed 3 mW each
* the workload never ages an entry, so power omits the aged-entry rule
* the compact build draws 50.0 mW, the base 49.7 mW
* the timing models leave out the test modes, the driving cell and the resets' bound
* no aged entry before a core reset (RB-7)
* mutant 13 survives on revisions A and B and the grade
* the register-file pin check holds only for exact gate enables
* the low-power build's `scan_en` run runs under make only
* the low-power build's bench tops are edited copies of the locked top
* `revc_inv_stcx_after_packet` is outside sign-off (CR-10)
* sign-off's RTL check samples the SEC-DED outputs, and its DRC deck covers part of the die a run
* three sign-offs side by side come within 4 GB of the machine's memory
* one spare cell fits 60 ps only a few microns from a loop endpoint (CR-1, `checks.pending`)
* the loop spare stage's x2 drivers are mostly resized back at global route (TR-1)
* a two-gate change does not fit in the stcx cone (69.4 ps)
* two unloaded inverters after revision C (RC-9)
* M1 to M4 of revision C's untouched nets are not compared (RC-14)
* the ECO's plan step does not trace pin senses, and `make revc-lec` needs a renamed flop (RC-12)
* the post-route checks are repeated in four flow stages

## Build

| command | what it does |
|---|---|
| `make test` | the 12 testbench runs on the RTL, the test command CI calls |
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

[.ci/run](.ci/run) builds into a new empty folder each run. It runs
`make test`, sign-off's lock and design groups on all six configurations,
the bench group on revisions A and B and the low-power build, mutants and
coverage on revision A, the low-power build's own benches (`make lp-bench`),
revision C's directed runs (`make revc-bench`), the flow through global
placement, equivalence of the placed netlist, early sign-off on the placed
DEF, and `make check-floorplan`.

It leaves to `make signoff` the layouts of all six and their sign-off, the
project's checks on the layouts, equivalence of the routed netlists, the
released runs of revision C and the compact build (`make revc-test`,
`make compact-test`), the compact build's benches and the bench groups of
revision C and the compact build, the selftests of every project check and
the benches' mutants on each configuration's layout, the timing-model
comparisons, and the compact build's spare reach and cost checks. A clean
clone of `917a841` passed `.ci/run`, HOME empty, in 737 s alone
(`6a5971b` took 1,173 s beside a sign-off).

## Tools and sign-off

The tools that run each step, their versions and their own settings are in
`tools/`, and [tools/README.rst](tools/README.rst) says which tool runs each
step. No package has been substituted for another.

The project needs the machine's `signoff` command, which is its sign-off.
Only SIGNOFF PASS is signed off.
