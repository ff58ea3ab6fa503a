Elder-L2IF figures
==================

``elder_l2if`` is delivered in three revisions, one speed grade, one
low-power build and one compact build. The first five share ports, pins and
outline, and the compact build keeps the ports and their order in a smaller
outline. This note gives the figures of every configuration against the
targets of the specification, each with the run that measured it.

Configurations
--------------

* **Revision A** is the RTL of ``rtl/``, built by the flow from synthesis
  to GDS. Its RTL was frozen at ``f1b6c09`` and last changed in release 1.7
  (``19cca7f``), by the mend of the core return port's rotation (design
  review RE-5) that every configuration carries.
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

Revision B's RTL is revision A's with the patches of ``eco/``, the
grade's is revision B's with the patch of ``grade/``, and the low-power
build's is the grade's with the patch of ``lp/``.

Where the figures come from
---------------------------

Every figure below comes from run 46, release 1.7's run of ``a2e73a7`` from
an empty folder, which laid out all six configurations with the mended
rotation of the core return port and signed each off. Setup, hold, power,
IR drop, coverage and mutants are sign-off's; the loop, SRAM, crossing, clock,
SLVT, M7, utilization, spare and scan figures are the project's checks on
the same layouts, and the timing-model figure is the worst difference of
``make model-compare`` at either corner. The waits at the core port are the
largest of ``make returns-sim`` on each configuration's RTL. Figures of
earlier layouts stay in their run records.

The six configurations
----------------------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - revision A
     - revision B
     - 1000 MHz grade
     - base
     - revision C
     - compact build
   * - L2 clock
     - 900 MHz (grade: 1000 MHz)
     - 1111 ps
     - 1111 ps
     - 1000 ps
     - 1111 ps
     - 1111 ps
     - 1111 ps
   * - request, return and drain rate
     - at least 99.5%
     - 100.0% each
     - 100.0% each
     - 100.0% each
     - 100.0% each
     - 100.0% each
     - 100.0% each
   * - critical beat to core port
     - at most 4 cycles
     - 4
     - 4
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
     - 4 (load), 5 (store)
     - 4 (load), 5 (store)
   * - ready beat and result at the core port, stall low
     - within 8,448 and 4,616 cycles
     - 132 and 1,999 cycles (``make returns-sim``)
     - 132 and 1,999 cycles (``make returns-sim``)
     - 132 and 1,999 cycles (``make returns-sim``)
     - 132 and 1,999 cycles (``make returns-sim``)
     - 132 and 1,999 cycles (``make returns-sim``)
     - 132 and 1,999 cycles (``make returns-sim``)
   * - setup at SS, every mode
     - no negative slack
     - +74.6 ps
     - +49.1 ps
     - +25.2 ps
     - +56.6 ps
     - +56.6 ps
     - +48.7 ps
   * - hold at FF, every mode
     - no negative slack
     - +5.6 ps
     - +5.5 ps
     - +6.3 ps
     - +6.4 ps
     - +6.4 ps
     - +6.2 ps
   * - port registers from their clock's mean
     - within 30 ps
     - 7.8 ps
     - 7.8 ps
     - 9.4 ps
     - 6.5 ps
     - 6.5 ps
     - 10.6 ps
   * - gather loop after routing: endpoints; from the term's registers and the compare; stcx cone
     - at least 60 ps (A, base, C, compact), 16 ps (B), positive (grade)
     - 105.0 ps; 77.6 ps through the term
     - 65.7 ps; 38.4 ps through the term
     - 52.3 ps; 44.7 ps
     - 82.5 ps; 73.8 ps; 76.4 ps
     - 82.5 ps; 73.8 ps; 76.4 ps
     - 73.6 ps; 73.6 ps; 73.6 ps
   * - SRAM inputs; SRAM gate enables, setup at SS
     - positive
     - 65.6 ps
     - 38.4 ps
     - 42.5 ps
     - 60.1 ps; 83.3 ps
     - 60.1 ps; 83.3 ps
     - 66.5 ps; 72.5 ps
   * - worst crossing (FIFO storage)
     - within the bound: 1000 ps (A, B), 800 ps (others)
     - 868.6 ps
     - 868.6 ps
     - 758.3 ps
     - 725.8 ps
     - 725.8 ps
     - 746.3 ps
   * - SRAM clock ahead of registers at FF
     - at least 45 ps
     - 80.6 ps
     - 80.7 ps
     - 73.2 ps
     - 64.7 ps
     - 64.7 ps
     - 59.9 ps
   * - SLVT share
     - at most 28%
     - 2.1%
     - 2.2%
     - 4.3%
     - 2.2%
     - 2.2%
     - 3.1%
   * - every third M7 track free
     - none used
     - 0 shapes on 1,094 tracks
     - 0 shapes on 1,094 tracks
     - 0 shapes on 1,094 tracks
     - 0 shapes on 1,094 tracks
     - 0 shapes on 1,094 tracks
     - 0 shapes on 981 tracks
   * - static IR drop, VDD and VSS
     - at most 3% per rail
     - 1.94%, 1.84%
     - 1.94%, 1.84%
     - 2.07%, 1.96%
     - 1.15%, 1.70%
     - 1.15%, 1.70%
     - 1.39%, 1.66%
   * - die
     - 210.06 x 105.03 um; compact slot 188.46 x 94.23 um
     - 22,063 um2
     - 22,063 um2
     - 22,063 um2
     - 22,063 um2
     - 22,063 um2
     - 17,759 um2
   * - utilization at floorplan; routed
     - 48% within 2 points (compact: 60%)
     - 48.0%; 51.0%
     - 48.0%; 51.1%
     - 48.0%; 51.3%
     - 48.5%; 51.7%
     - 48.5%; 51.7%
     - 60.5%; 65.3%
   * - power at TT (workload)
     - at most 55 mW (A, B and grade: the released figure)
     - 75.2 mW
     - 75.2 mW
     - 81.0 mW
     - 50.1 mW
     - 50.1 mW
     - 50.2 mW
   * - placed instances
     - about 53,000
     - 50,806
     - 50,908
     - 53,008
     - 52,201 (528 spares)
     - 52,201 (528 spares, 11 used)
     - 53,360 (816 spares, 1.53%)
   * - ECO instances added or moved
     - at most 400 (B), metal only (C)
     -
     - 102 added, 0 moved
     -
     -
     - 11 spares, 28 pins moved, 10 new nets
     -
   * - a spare of each loop kind near every loop endpoint
     - within 12 um, Manhattan (compact)
     -
     -
     -
     -
     -
     - 11.5 um, 36 loop clusters
   * - one spare cell spliced before a loop endpoint (ranked 40 deep)
     - at most 60 ps (compact)
     -
     -
     -
     -
     -
     - up to 81.1 ps, 61 of 480 above (open)
   * - timing models against flat timing, derates off
     - within 2 ps at every port
     - 0.68 ps
     - 0.68 ps
     - 0.67 ps
     - 0.93 ps
     - 0.93 ps
     - 0.92 ps
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
   * - scan shift through every chain
     - every stage
     - 13,336 stages
     - 13,341 stages
     - 13,341 stages
     - 13,389 stages
     - 13,389 stages
     - 13,390 stages
   * - mutants (all, control)
     - at least 85%, 70%
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - lines, branches covered
     - at least 90%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%

Notes on the figures
--------------------

* Figures that rest on the SRAMs are estimates, because the SRAMs' timing and
  power views are typical only.
* Revision B's loop reserve is what the plan leaves it (16 ps), and the
  grade's loop check cannot separate the gather term, so it holds every path
  from the term's registers and the compare registers.
* The crossing figure is the project's own timing of the FIFO storage word.
* The worst setup path of revision A runs from ``core_ret_kind[1]`` into the
  rotation register ``u_return_path.beat_start_q[3]``, and that of revision B
  from the request stage's granule copy through the gather term into the read
  enable of store-data SRAM 0. The grade, the base, revision C and the compact
  build have theirs on the return SRAM read through SEC-DED into
  ``core_ret_ue``.
* The die area over the 48 copies is 1.059 mm2 for the full slot and
  0.852 mm2 for the compact one, which saves 0.207 mm2 over the chip.
* The compact build's cost check stays open in ``signoff/pending``: one spare
  cell costs at most 60 ps only a few microns from its endpoint.

Pictures
--------

The pictures were drawn from run 44's layouts, which run 46 built again with
the same figures. The routed layout of revision A (run 44) has the store SRAMs along the north
edge, the load-return SRAMs in the south-east, the core pins on the west edge
and the L2 pins on the east edge. Revision B differs by 102 cells in the
store-queue region.

.. figure:: images/routed.png

   Revision A, routed (run 44).

.. list-table::
   :header-rows: 1

   * - picture
     - configuration
     - made by
   * - ``images/placed.png``
     - revision A, placed (run 44)
     - ``make picture``
   * - ``images/routed.png``
     - revision A, routed (run 44)
     - ``make routed-picture``
   * - ``images/grade_routed.png``
     - the 1000 MHz grade, routed (run 44)
     - ``make grade-picture``
   * - ``images/lp_routed.png``
     - the base, routed, with its spare clusters highlighted (run 44)
     - ``make lp-picture``
   * - ``images/revc_routed.png``
     - revision C, routed, with the 11 used spares highlighted (run 44)
     - ``make revc-picture``
   * - ``images/revc_spares_closeup.png``
     - revision C, a close-up of the 11 used spares and the new nets (run 44)
     - ``make revc-closeup``
   * - ``images/compact_routed.png``
     - the compact base, routed, grid clusters in green and loop clusters in yellow (run 44)
     - ``make compact-picture``
   * - ``images/compact_congestion.png``
     - the compact build's congestion after global route (run 44)
     - ``make compact-congestion``
