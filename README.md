# Elder-L2IF

Elder-L2IF is the core-to-L2 interface unit of a 48-core server processor, one
unit per SMT4 core. It takes the core's loads, stores, load-reserve and
store-conditional pairs and sync barriers through an asynchronous FIFO, orders
them in a 64-entry gathering store queue and a 32-entry load queue, and sends
them to the L2 over a credit channel. Load lines come back through ECC-protected
SRAM and go to the core one 128-bit beat per cycle. The block is one flat ASAP7
level, `elder_l2if`, clocked at 900 MHz (`l2_clk`) with an asynchronous core
clock of up to 1.0 GHz, with 8 SRAM macros.

It is delivered in two revisions with the same ports, pins and outline:

* **Revision A**, the frozen RTL (`rtl/`), built by the flow from synthesis to
  GDS.
* **Revision B**, the functional ECO on revision A's routed database: an entry
  that has waited at the store queue's drain pointer for 16 counted cycles takes
  no more gathers, so a stream of merging stores cannot hold the drain. Its RTL,
  model and testbench changes are patches in `eco/`, and a scripted stage
  (`flow/eco.tcl`) brings the change into the routed layout.

![routed layout](doc/images/routed.png)

The picture is the routed layout of revision A (run 20): store SRAMs
along the north edge, load-return SRAMs in the south-east, core pins on the
west edge and L2 pins on the east edge. Revision B differs by 103 cells in the
store-queue region. The placed layout is in `doc/images/placed.png`.

## Status

**Release 1.0 is the commit that carries this README.** Both revisions are
signed off: `make signoff` on a clean checkout of `502963d` (run 20) rebuilt
revision A and revision B byte for byte as runs 16 and 19 had built them, and
gave SIGNOFF PASS on `signoff/elder_l2if.toml` (29 checks) and on
`signoff/elder_l2if_eco.toml` (30 checks), with every project check passing on
both. The release commit differs from `502963d` only in documents and run
records. Every figure below comes from run 20 on `502963d`, and
`signoff/pending` is empty.

Revision A of run 20 is the final revision A and the base of revision B.

**RTL freeze of revision A: `f1b6c09`**, declared again after the freeze of
`bbed88d` for the review finding RV-1 (`l2_req_hwsync`) and the kept
`gather_select` nets that the ECO attaches to. Revision B's RTL is
`f1b6c09` with the patches of `eco/`.

| target | specification | revision A | revision B |
|---|---|---|---|
| request rate | at least 99.5% | 100.0% | 100.0% |
| return rate | at least 99.5% | 100.0% | 100.0% |
| drain rate | at least 99.5% | 100.0% | 100.0% |
| critical beat to core port | at most 4 cycles | 4 | 4 |
| FIFO read to L2 port | at most 6 cycles | 4 (load), 5 (store) | 4 (load), 5 (store) |
| setup, SS, every mode | no negative slack | +66.3 ps | +65.9 ps |
| hold, FF, every mode | no negative slack | +5.0 ps | +5.0 ps |
| port registers from the mean clock arrival | within 30 ps | 9.2 ps | 9.2 ps |
| gather-loop slack after routing | at least 60 ps (A); what the plan leaves, 16 ps (B) | 109.1 ps, 96.3 ps through the gather term | 68.0 ps, 47.5 ps through the gather term |
| SRAM clock ahead of registers at FF | at least 45 ps | 71.8 ps | 71.8 ps |
| SLVT share | at most 28% | 2.4% | 2.5% |
| every third M7 track free | none used | 0 shapes on 1,094 reserved tracks | 0 shapes on 1,094 reserved tracks |
| static IR drop | at most 3% per rail | 1.94% VDD, 1.84% VSS | 1.94% VDD, 1.84% VSS |
| die area (outline 210.06 x 105.03 um) | at most 22,063 um2 | 22,063 um2 | 22,063 um2 |
| utilization at floorplan | 48% | 47.7% with scan flops | the same floorplan |
| power at TT (workload) | about 45 mW planned | 75.2 mW, of which SRAMs 63.9 mW | 75.2 mW |
| placed instances | about 53,000 | 50,994 cells and 8 SRAMs | 51,097 cells and 8 SRAMs |
| ECO instances added or moved | at most 400 | | 103 added, 0 moved |
| clock tree, SRAMs and existing flops | frozen in revision B | | unchanged (sign-off frozen check) |
| DRC, LVS, routing | clean | clean (0 router markers) | clean (0 router markers) |
| scan shift through every chain | every stage | 16 chains, 13,328 stages | 16 chains, 13,333 stages (chain 12 at 819) |
| mutants (all, control) | at least 85%, 70% | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| lines, branches covered | at least 90% | 100%, 100% | 100%, 100% |

Figures that rest on the SRAMs (their timing and power views are typical only)
are estimates.

## Closed and open

Closed:

* Specification (`doc/interface.rst`, with its Revision B section), plan
  (`doc/plan.rst`), review table with the findings of the plan, of the landed
  revision A (RV-1 to RV-4) and of revision B (RB-1 to RB-7)
  (`doc/design_review.rst`), verification record (`doc/verification.rst`),
  integration notes for both revisions (`doc/integration.rst`) and the record
  of RTL restructurings (`doc/restructuring.rst`).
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
* Constraints for the `func`, `capture` and `shift` modes, used by both
  revisions.
* Flow to GDS for revision A and the ECO stage for revision B, and the
  hand-off views of both (`make views`, `make eco-views`).
* Project checks on both revisions: floorplan targets and outline,
  utilization, SLVT share, M7 reservation, gather-loop slack (also through
  the gather term), SRAM clock advance and untimed SRAM inputs, port-register
  skew, scan shift through every chain, four-state run, FIFO-to-L2 latency and
  the ECO's instance count, each seen to fail on a bad input.
* CI: testbench, lock, design, bench, mutants and coverage of revision A, lock,
  design and bench of revision B, the flow through global placement,
  equivalence of the placed netlist with the RTL, early sign-off and the
  floorplan targets, in a new empty build folder each run.

Open: nothing is pending in `signoff/pending`. These are known and left as
they are:

* Hold at FF is +5.0 ps on both revisions, on a scan hop between flops behind
  two different clock gates.
* The workload run, which gives power and IR drop, never makes an entry age,
  so revision B's power figure does not show the rule's activity.
* No run combines an aged entry that a load, stcx, sync or packet closed with
  a later core reset (RB-7), and the core-reset cases of revision B are
  directed only.
* Mutant 13 (the read clock of store-data SRAM 0 inverted) survives on both
  revisions; the early read returns the same data.
* Sign-off's RTL check rests 130 of 41,519 compare points (the SEC-DED outputs)
  on random cycles, and its DRC deck covers 49 of the die's 242 windows a run.
* Power is 75 mW against the plan's 45 mW: the SRAMs draw 63.9 mW, because the
  specified 3 mW for each SRAM comes on top of their Liberty energy.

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
| `make checks` | the project's own checks on the routed layout |
| `make signoff` | both revisions from a clean checkout, sign-off of both configurations and the project's checks on both |
| `make lec` | equivalence of the placed netlist with the RTL |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make model` | the protocol models (outside CI) |
| `bash .ci/run` | the landing checks |

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. Revision A is judged by `signoff/elder_l2if.toml`
and revision B by `signoff/elder_l2if_eco.toml`, both with the locked limits.
The tools that run each step, their versions and their own settings are in
`tools/` (see `tools/README.rst`). Generated files go to `build/`, which is
best made a link to a folder outside the checkout.

## Hand-off

`make signoff` builds, for each revision, the routed database, GDS, netlist,
the abstract LEF with the reserved M7 tracks open, Liberty and SPEF for SS,
TT and FF, the SDC of each mode and the pin order, under `build/route` and
`build/views` for revision A and `build/eco` and `build/eco/views` for
revision B. Sign-off's timing and IR reports are under `build/signoff`, and
the run records in `runs/` quote them. `doc/integration.rst` says how to use
the views and what differs between the revisions, and `doc/restructuring.rst`
records every RTL restructuring of both.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the design, one module per file (`rtl/files.f` gives the order) |
| `model/` | the reference model, and the protocol models in `model/murphi/` |
| `tb/` | the testbench, and behavioural models of the SRAMs in `tb/macros/` |
| `eco/` | revision B as patches to the RTL, the model and the testbench |
| `constraints/` | timing constraints of every mode |
| `flow/` | the implementation flow, one script per stage, and the ECO stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both revisions and the locked limits |
| `tools/` | tool bindings, synthesis script, equivalence job |
| `doc/` | specification, plan, review table, verification, integration |
| `runs/` | run records |
