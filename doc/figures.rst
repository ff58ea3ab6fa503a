Elder-L2IF figures
==================

``elder_l2if`` is delivered in three revisions, one speed grade, one
low-power build and one compact build. The first five share ports, pins and
outline, and the compact build keeps the ports and their order in a smaller
outline. This note gives the figures of every configuration against the
targets of the specification, each with the run that measured it.

Configurations
--------------

* **Revision A** is the frozen RTL (``rtl/``), built by the flow from
  synthesis to GDS. Its RTL was frozen at ``f1b6c09``.
* **Revision B** is the functional ECO on revision A's routed database. An
  entry that has waited at the store queue's drain pointer for 16 counted
  cycles takes no more gathers, so a stream of merging stores cannot hold
  the drain. Its RTL, model and testbench changes are patches in ``eco/``,
  and a scripted stage (``flow/eco.tcl``) brings the change into the routed
  layout.
* **The 1000 MHz grade** is revision B's RTL built again from synthesis with
  ``l2_clk`` at 1000 ps. Its one RTL change, which stops keeping the ECO's
  hook nets, is a patch in ``grade/``. The build goes to ``build/grade``
  (``flow/grade.mk``, ``flow/grade_settings.tcl`` and
  ``constraints/elder_l2if_1000.sdc``).
* **The low-power build** is revision B's function at 900 MHz built again
  from synthesis with each of the 16 SRAM clock pins behind a clock gate of
  its own, which ticks only in cycles that use its port. Its RTL change is a
  patch in ``lp/`` applied after the grade's, and the build goes to
  ``build/lp`` (``flow/lp.mk``, ``flow/lp_settings.tcl``, and
  ``constraints/elder_l2if_lp.sdc``, which states only what it changes in
  revision B's constraints).
* **The base** has been the tapeout base since release 1.3. It is the
  low-power build with 528 spare cells in 24 clusters (``flow/spares.tcl``)
  and revision A's 60 ps reserve on the gather loop and on the cone of the
  stcx check. Release 1.2's layout of the low-power build, without spares,
  stays buildable from ``19b0986``.
* **Revision C** is a metal-only ECO on the base's routed database. The
  configuration bit ``data[24]`` (invalidate granule) makes back-invalidates
  match by 128-byte line. Its RTL, model and testbench changes are patches in
  ``eco/revc/``, and ``flow/revc_eco.py`` with ``flow/revc.mk`` maps the
  change onto 11 spare cells and routes only the new connections, on M1 to
  M4, into ``build/revc``.
* **The compact build** is revision C's function built again from synthesis
  at 60% utilization at the floorplan in a 188.46 x 94.23 um slot. The slot
  is 17,759 um2, 19.5% less than the 22,063 um2 of the others. It is a new
  tapeout base with the same spares and reserve. Its settings are
  ``flow/compact_settings.tcl``, its make rules ``flow/compact.mk``, and its
  build goes to ``build/compact``. It has no RTL patch of its own, and
  ``compact/`` would hold one.

Revision B's RTL is that of ``f1b6c09`` with the patches of ``eco/``, the
grade's is revision B's with the patch of ``grade/``, and the low-power
build's is the grade's with the patch of ``lp/``.

Where the figures come from
---------------------------

Each column names its run and the commit of its layout:

* Revisions A and B: run 20.
* The 1000 MHz grade: run 22.
* The low-power build: run 26.
* The base and revision C: run 30, the sign-off of the layouts of runs 28 and
  29, with the project's checks on those layouts.
* The compact build: run 33, its layout of ``2c89690`` with sign-off, checks
  and benches at ``4a7b4f7``, as released in 1.4. The compact base laid out
  again with loop spares for release 1.5 (run 36) has its own table below.

The releases reproduced these columns. Run 23 reproduced the first three on
``b459633``, and run 27 the first four on ``19b0986``, apart from the
low-power build's mutants, which its benches of ``8582345`` bring to 30 of
30 in run 27. Run 31 reproduced the base's and revision C's
columns on the same layouts, and its record check matched every figure of
run 30. Run 34 rebuilt every layout of the tables byte for byte from an empty
folder, and its record checks matched the figures of runs 17, 19, 22, 30 and
33. Run 37, release 1.5, rebuilt them again byte for byte, with the compact
build as run 36, and its record checks matched the figures of runs 17, 19,
22, 30 and 36.

Revisions A and B and the 1000 MHz grade
----------------------------------------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - revision A (run 20, ``502963d``)
     - revision B (run 20, ``502963d``)
     - 1000 MHz grade (run 22, ``fdb3644``)
   * - L2 clock
     - 900 MHz (grade: 1000 MHz)
     - 1111 ps
     - 1111 ps
     - 1000 ps
   * - request rate
     - at least 99.5%
     - 100.0%
     - 100.0%
     - 100.0%
   * - return rate
     - at least 99.5%
     - 100.0%
     - 100.0%
     - 100.0%
   * - drain rate
     - at least 99.5%
     - 100.0%
     - 100.0%
     - 100.0%
   * - critical beat to core port
     - at most 4 cycles
     - 4
     - 4
     - 4
   * - FIFO read to L2 port
     - at most 6 cycles
     - 4 (load), 5 (store)
     - 4 (load), 5 (store)
     - 4 (load), 5 (store) at 1000 ps
   * - setup, SS, every mode
     - no negative slack
     - +66.3 ps
     - +65.9 ps
     - +27.2 ps
   * - hold, FF, every mode
     - no negative slack
     - +5.0 ps
     - +5.0 ps
     - +2.3 ps
   * - port registers from the mean clock arrival
     - within 30 ps
     - 9.2 ps
     - 9.2 ps
     - 5.4 ps
   * - gather-loop slack after routing
     - at least 60 ps (A, and base and revision C with the stcx cone); what the plan leaves, 16 ps (B); positive (grade, low-power build)
     - 109.1 ps, 96.3 ps through the gather term
     - 68.0 ps, 47.5 ps through the gather term
     - 52.3 ps, 49.8 ps from the term's registers and the compare
   * - SRAM inputs, setup at SS
     - positive (grade, low-power build)
     - 67.0 ps
     - 50.2 ps
     - 29.4 ps
   * - crossing paths (Gray pointers, FIFO storage)
     - within the bound: 1000 ps (A, B), 800 ps (grade, low-power build)
     - 805.0 ps worst (storage)
     - 805.0 ps worst (storage)
     - 743.7 ps worst (storage)
   * - SRAM clock ahead of registers at FF
     - at least 45 ps
     - 71.8 ps
     - 71.8 ps
     - 67.9 ps
   * - SLVT share
     - at most 28%
     - 2.4%
     - 2.5%
     - 4.0%
   * - every third M7 track free
     - none used
     - 0 shapes on 1,094 reserved tracks
     - 0 shapes on 1,094 reserved tracks
     - 0 shapes on 1,094 reserved tracks
   * - static IR drop
     - at most 3% per rail
     - 1.94% VDD, 1.84% VSS
     - 1.94% VDD, 1.84% VSS
     - 2.28% VDD, 1.96% VSS
   * - die (outline 210.06 x 105.03 um)
     - at most 22,063 um2; the grade and the low-power build also its width and height; the compact build 188.46 x 94.23 um, at most 17,759 um2
     - 22,063 um2
     - 22,063 um2
     - 22,063 um2, 210.06 x 105.03 um
   * - die area per copy, over the 48 copies
     - the compact build's slot is 19.5% smaller
     - 22,063 um2, 1.059 mm2
     - 22,063 um2, 1.059 mm2
     - 22,063 um2, 1.059 mm2
   * - utilization at floorplan
     - 48% (requirements, revisions A to C); 60% within 2 points (compact build)
     - 47.7% with scan flops
     - the same floorplan
     - 47.9% with scan flops
   * - power at TT (workload)
     - about 45 mW planned (grade: about 81 mW); at most 55 mW (low-power build)
     - 75.2 mW, of which SRAMs 63.9 mW
     - 75.2 mW
     - 81.0 mW, of which SRAMs 68.2 mW
   * - placed instances
     - about 53,000
     - 50,994 cells and 8 SRAMs
     - 51,097 cells and 8 SRAMs
     - 52,688 cells and 8 SRAMs
   * - ECO instances added or moved
     - at most 400 (revision C: spares only, none added, moved or resized)
     -
     - 103 added, 0 moved
     -
   * - clock tree, SRAMs and existing flops
     - frozen in revision B
     -
     - unchanged (sign-off frozen check)
     -
   * - ports, pins, pin order, outline
     - as revision A (grade, low-power build)
     -
     -
     - unchanged (sign-off frozen check)
   * - DRC, LVS, routing
     - clean
     - clean (0 router markers)
     - clean (0 router markers)
     - clean (0 router markers)
   * - scan shift through every chain
     - every stage
     - 16 chains, 13,328 stages
     - 16 chains, 13,333 stages (chain 12 at 819)
     - 16 chains, 13,333 stages
   * - mutants (all, control)
     - at least 85%, 70%
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - lines, branches covered
     - at least 90%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%

The low-power build, the base, revision C and the compact build
---------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - low-power build (run 26, ``2102a95``; release 1.2, run 27)
     - base (run 30 on run 28, ``1e0ea52``)
     - revision C (run 30 on run 29, ``4edc000``)
     - compact build (run 33, ``4a7b4f7``)
   * - L2 clock
     - 900 MHz (grade: 1000 MHz)
     - 1111 ps
     - 1111 ps
     - 1111 ps
     - 1111 ps
   * - request rate
     - at least 99.5%
     - 100.0%
     - 100.0%
     - 100.0%
     - 100.0%
   * - return rate
     - at least 99.5%
     - 100.0%
     - 100.0%
     - 100.0%
     - 100.0%
   * - drain rate
     - at least 99.5%
     - 100.0%
     - 100.0%
     - 100.0%
     - 100.0%
   * - critical beat to core port
     - at most 4 cycles
     - 4
     - 4
     - 4
     - 4
   * - FIFO read to L2 port
     - at most 6 cycles
     - 4 (load), 5 (store)
     - 4 (load), 5 (store)
     - 4 (load), 5 (store)
     - 4 (load), 5 (store)
   * - setup, SS, every mode
     - no negative slack
     - +73.5 ps
     - +63.7 ps
     - +63.7 ps
     - +76.5 ps
   * - hold, FF, every mode
     - no negative slack
     - +6.1 ps
     - +4.9 ps
     - +4.9 ps
     - +7.1 ps
   * - port registers from the mean clock arrival
     - within 30 ps
     - 8.2 ps
     - 10.4 ps
     - 10.1 ps
     - 8.8 ps
   * - gather-loop slack after routing
     - at least 60 ps (A, and base and revision C with the stcx cone); what the plan leaves, 16 ps (B); positive (grade, low-power build)
     - 95.1 ps, 78.5 ps from the term's registers and the compare
     - 93.2 ps, 81.6 ps from the term's registers and the compare; stcx cone 93.2 ps (reserve 60 ps)
     - 93.2 ps, 81.6 ps; stcx cone 66.0 ps, 137.7 ps from the back-invalidate registers
     - 89.5 ps, 85.9 ps from the term's registers and the compare; stcx cone 85.9 ps, 140.4 ps from the back-invalidate registers (reserve 60 ps)
   * - SRAM inputs, setup at SS
     - positive (grade, low-power build)
     - 57.2 ps
     - 43.9 ps
     - 43.9 ps
     - 66.6 ps
   * - SRAM clock gate enables, setup at SS
     - positive (low-power build)
     - 69.5 ps (return read), 116.4 ps (store read), writes over 570 ps
     - 66.5 ps (return read), 101.2 ps (store read), writes over 470 ps
     - 66.5 ps (return read), 101.2 ps (store read), writes over 470 ps
     - 74.2 ps (return read), 89.1 ps (store read), writes over 580 ps
   * - crossing paths (Gray pointers, FIFO storage)
     - within the bound: 1000 ps (A, B), 800 ps (grade, low-power build)
     - 711.9 ps worst (storage)
     - 713.3 ps worst (storage)
     - 713.3 ps worst (storage)
     - 738.5 ps worst (storage)
   * - SRAM clock ahead of registers at FF
     - at least 45 ps
     - 72.9 ps (behind the gates)
     - 63.7 ps (behind the gates)
     - 63.8 ps (behind the gates)
     - 69.0 ps (behind the gates)
   * - SLVT share
     - at most 28%
     - 3.9%
     - 2.3%
     - 2.3%
     - 3.6%
   * - every third M7 track free
     - none used
     - 0 shapes on 1,094 reserved tracks
     - 0 shapes on 1,094 reserved tracks
     - 0 shapes on 1,094 reserved tracks
     - 0 shapes on 981 reserved tracks
   * - static IR drop
     - at most 3% per rail
     - 1.14% VDD, 1.57% VSS
     - 1.25% VDD, 1.58% VSS
     - 1.25% VDD, 1.58% VSS
     - 1.50% VDD, 1.65% VSS
   * - die (outline 210.06 x 105.03 um)
     - at most 22,063 um2; the grade and the low-power build also its width and height; the compact build 188.46 x 94.23 um, at most 17,759 um2
     - 22,063 um2, 210.06 x 105.03 um
     - 22,063 um2, 210.06 x 105.03 um
     - 22,063 um2, 210.06 x 105.03 um
     - 17,759 um2, 188.46 x 94.23 um (its own slot)
   * - die area per copy, over the 48 copies
     - the compact build's slot is 19.5% smaller
     - 22,063 um2, 1.059 mm2
     - 22,063 um2, 1.059 mm2
     - 22,063 um2, 1.059 mm2
     - 17,759 um2, 0.852 mm2 (0.207 mm2 less)
   * - utilization at floorplan
     - 48% (requirements, revisions A to C); 60% within 2 points (compact build)
     - 47.8% with scan flops
     - 48.2% with scan flops and spares
     - the base's
     - 60.2% with scan flops and spares (its own target 60%)
   * - power at TT (workload)
     - about 45 mW planned (grade: about 81 mW); at most 55 mW (low-power build)
     - 49.7 mW, of which SRAMs 38.4 mW
     - 49.7 mW, of which SRAMs 38.4 mW
     - 49.7 mW, of which SRAMs 38.4 mW
     - 50.0 mW, of which SRAMs 38.4 mW
   * - placed instances
     - about 53,000
     - 51,796 cells and 8 SRAMs
     - 51,588 cells (528 of them spares) and 8 SRAMs
     - the base's 51,588 cells and 8 SRAMs
     - 52,117 cells (528 of them spares) and 8 SRAMs
   * - ECO instances added or moved
     - at most 400 (revision C: spares only, none added, moved or resized)
     -
     -
     - spares used 11 (of 480), cells added 0, moved 0, resized 0; 27 nets rerouted; layers changed M1 to M4, V1 to V3
     -
   * - clock tree, SRAMs and existing flops
     - frozen in revision B
     -
     -
     - unchanged (sign-off frozen check: base layers, clock tree, M5 to M9, V4 to V8)
     -
   * - ports, pins, pin order, outline
     - as revision A (grade, low-power build)
     - unchanged (sign-off frozen check)
     - unchanged (sign-off frozen check)
     - unchanged (sign-off frozen check)
     - ports and pin order unchanged (sign-off frozen check against the base); pins and outline new
   * - DRC, LVS, routing
     - clean
     - clean (0 router markers)
     - clean (0 router markers)
     - clean (0 router markers in the spliced database)
     - clean (0 router markers)
   * - scan shift through every chain
     - every stage
     - 16 chains, 13,333 stages
     - 16 chains, 13,381 stages (48 spare flops)
     - 16 chains, 13,381 stages, the granule flop among them
     - 16 chains, 13,382 stages (48 spare flops)
   * - mutants (all, control)
     - at least 85%, 70%
     - 30 of 30, 20 of 20 (run 27)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - lines, branches covered
     - at least 90%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%

Notes on the figures
--------------------

* Figures that rest on the SRAMs are estimates, because the SRAMs' timing and
  power views are typical only.
* The SRAM-input and crossing rows of revisions A and B come from the
  project's checks of run 23 on the layouts that run 20 built. The crossing
  figure is the project's own timing, and sign-off's timing gives that path
  787.7 ps.
* The grade's planned power is the plan's: 75.2 mW with the dynamic part 11%
  higher and the SRAMs' fixed 3 mW unchanged.
* The die area over the 48 copies is the area of one copy times 48. The
  compact build saves 0.207 mm2 over the chip.

The compact base with loop spares
---------------------------------

Run 36 laid the compact build out again with 33 loop spare clusters and a
hold ECO stage, and signed it off alone at ``9abd90d``. Its die, slot,
ports, pin order, utilization at the floorplan, scan chains, coverage and
throughput figures are those of run 33. The rest changed as follows.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - compact build, run 33
     - compact base, run 36
   * - setup at SS, hold at FF
     - no negative slack
     - +76.5 ps, +7.1 ps
     - +61.2 ps, +7.1 ps
   * - gather loop: endpoints, from the term's registers and the compare,
       stcx cone
     - at least 60 ps
     - 89.5, 85.9, 85.9 ps
     - 103.0, 69.4, 69.4 ps
   * - SRAM inputs, SRAM gate enables
     - positive
     - 66.6 ps, 74.2 ps
     - 54.8 ps, 67.1 ps
   * - worst crossing (FIFO storage)
     - within 800 ps
     - 738.5 ps
     - 733.2 ps
   * - SRAM clock ahead of registers at FF
     - at least 45 ps
     - 69.0 ps
     - 67.9 ps
   * - port registers from their clock's mean
     - within 30 ps
     - 8.8 ps
     - 8.8 ps
   * - SLVT share
     - at most 28%
     - 3.6%
     - 3.7%
   * - utilization routed
     -
     - 64.2%
     - 64.6%
   * - static IR drop, VDD and VSS
     - at most 3% per rail
     - 1.50%, 1.65%
     - 1.49%, 1.96%
   * - power at TT (workload)
     - at most 55 mW
     - 50.0 mW
     - 50.0 mW
   * - placed instances
     - about 53,000
     - 52,117 cells (528 spares)
     - 52,411 cells (792 spares, 1.51%)
   * - wire length
     -
     - 409,288 um
     - 409,659 um
   * - a spare of each loop kind near every loop endpoint
     - within 12 um (Manhattan)
     - 26.8 um
     - 11.9 um
   * - one spare cell spliced before a loop endpoint (ranked 40 deep)
     - at most 60 ps
     - not measured so
     - up to 83.8 ps, 119 of 474 above (open)
   * - timing models against flat timing, derates off
     - within 2 ps at every port
     - not compared
     - 1.23 ps at SS, 0.50 ps at FF
   * - timing models with derates and the top's margins
     - never optimistic
     - not compared
     - at most 12.64 ps pessimistic, median 9.03 ps (SS)

Pictures
--------

The routed layout of revision A (run 20) has the store SRAMs along the north
edge, the load-return SRAMs in the south-east, the core pins on the west edge
and the L2 pins on the east edge. Revision B differs by 103 cells in the
store-queue region.

.. figure:: images/routed.png

   Revision A, routed (run 20).

.. list-table::
   :header-rows: 1

   * - picture
     - configuration
     - made by
   * - ``images/placed.png``
     - revision A, placed
     -
   * - ``images/routed.png``
     - revision A, routed (run 20)
     -
   * - ``images/grade_routed.png``
     - the 1000 MHz grade, routed (run 22)
     - ``make grade-picture``
   * - ``images/lp_routed.png``
     - the base, routed, with its spare clusters highlighted (run 28)
     - ``make lp-picture``
   * - ``images/revc_routed.png``
     - revision C, routed, with the 11 used spares highlighted (run 29)
     - ``make revc-picture``
   * - ``images/revc_spares_closeup.png``
     - revision C, a close-up of the 11 used spares and the new nets
     - ``make revc-closeup``
   * - ``images/compact_routed.png``
     - the compact base, routed, grid clusters in green and loop clusters in yellow (run 36)
     - ``make compact-picture``
   * - ``images/compact_congestion.png``
     - the compact build's congestion after global route
     - ``make compact-congestion``
