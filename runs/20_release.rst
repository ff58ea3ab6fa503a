Run 20: release 1.0, both revisions from a clean checkout
=========================================================

``make signoff`` on a clean clone of ``502963d``, with ``build/`` linked to a
new empty folder: synthesis and the flow of revision A to GDS, the patches of
``eco/``, revision B's synthesis, the ECO stage and its GDS, the hand-off
views of both, the two sign-off runs side by side on 6 cores each, and the
project's checks on both revisions. It took 4,277 s (71 minutes) and ended
with status 0.

Rebuild
-------

Every routed and synthesized file came out byte for byte as in runs 16 and 19:
both synthesized netlists, revision A's routed DEF and netlist, and revision
B's DEF, netlist and chain file. The stages printed::

    DRC 22 router violations after the first pass, 25 nets routed again
    DRC 0 router violations
    SLACK route l2_clk: 57.4 ps
    ECO 103 cells added, 0 moved, 0 removed (fill aside)
    SLACK eco_route l2_clk: 47.5 ps

Sign-off
--------

::

    SIGNOFF PASS elder_l2if: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS elder_l2if_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

From the reports of both runs (the IR lines are the same for both)::

    slack setup/func/SS   0.066288 ns, u_return_path.u_line_high.u_macro/rdata_out[57] to u_return_path.core_ret_ue$_SDFF_PP0_/D
    slack setup/func/SS   0.0659 ns, u_store_queue.g_entry[35].entry_granule_q[23]$_DFF_P_/QN to u_store_queue.u_attributes.u_macro/ren_in
    slack hold/func/FF    0.00502 ns, u_request_stage.g_copy[2].granule_q[3]$_DFF_P_/QN to u_store_queue.g_entry[46].entry_granule_q[2]$_DFF_P_/SI
    ir drop/VDD           1.9387 % (at most 3), 13.6 mV at u_store_queue.g_data[1].u_data.u_macro (77.976, 89.856)
    ir drop/VSS           1.8364 % (at most 3), 12.9 mV at u_store_queue.g_data[0].u_data.u_macro (49.176, 89.856)
    power total           75.21 mW (A), 75.23 mW (B) on the run test=workload, mode func, corner TT
    frozen clock_tree     0 changes (frozen.except allows the 5 new flops)
    goals eco_instances   103 (at most 400)

Without ``--record``, both runs compared their figures with
``runs/signoff.csv`` (runs 17 and 19), and every figure matched. The timing,
IR, power and frozen figures are those of runs 17 and 19, and their records
give the worst paths. The testbench of ``3cf7273`` now catches mutant 97 on
revision A.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup, SS (func)
     - +66.3 ps
     - +65.9 ps
   * - setup, SS (capture, shift)
     - +5,780 ps
     - +5,778 ps
   * - hold, FF (every mode)
     - +5.0 ps
     - +5.0 ps
   * - static IR drop, VDD and VSS
     - 1.94%, 1.84%
     - 1.94%, 1.84%
   * - power at TT (workload)
     - 75.21 mW
     - 75.23 mW
   * - synthesized cells
     - 43,539
     - 43,918
   * - die area
     - 22,063 um2 (goal at most 22,063)
     - 22,063 um2
   * - instances added or moved
     -
     - 103 (goal at most 400)
   * - mutants (all, control)
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - lines, branches
     - 481 of 481, 184 of 184
     - 488 of 488, 188 of 188

Project checks
--------------

Revision A::

    CHECK utilization PASS 47.7% at the floorplan (target 48% within 2 points, core 21386.7 um2), 51.0% in elder_l2if.final.def
    CHECK slvt PASS 2.4% SLVT (1247 of 50994 placed cells, limit 28%) in elder_l2if.final.odb
    CHECK m7 PASS 0 of 48964 shapes on M7 over reserved tracks (1094 of 3282 tracks reserved), ...
    CHECK loop_slack PASS 109.1 ps worst gather slack at SS (reserve 60 ps), ...; 96.3 ps through the gather term to any endpoint
    CHECK sram_hold PASS SRAM clock pins at least 71.8 ps ahead of the register mean at FF (limit 45 ps), ...; 244 untimed inputs all tied
    CHECK clock PASS 9.2 ps worst port register from its clock's mean (limit 30 ps, ...)
    CHECK floorplan (floorplan): all passed
    CHECK floorplan (placed): all passed
    SCAN PASS 16 chains, 13328 stages checked in the last 32 edges
    XPROP PASS 86 requests taken, 131 L2 request beats, 146 core returns, 800 cycles checked
    LATENCY PASS at most 5 cycles, limit 6

Revision B::

    CHECK slvt PASS 2.5% SLVT (1271 of 51097 placed cells, limit 28%) in elder_l2if.final.odb
    CHECK m7 PASS 0 of 49149 shapes on M7 over reserved tracks (1094 of 3282 tracks reserved), ...
    CHECK loop_slack PASS 68.0 ps worst gather slack at SS (reserve 16 ps), ...; 47.5 ps through the gather term to any endpoint
    CHECK sram_hold PASS SRAM clock pins at least 71.8 ps ahead of the register mean at FF (limit 45 ps), ...
    CHECK clock PASS 9.2 ps worst port register from its clock's mean (limit 30 ps, ...)
    SCAN PASS 16 chains, 13333 stages checked in the last 32 edges
    XPROP PASS 86 requests taken, 131 L2 request beats, 146 core returns, 800 cycles checked
    LATENCY PASS at most 5 cycles, limit 6
    CHECK eco_count PASS 103 instances added or moved (limit 400): 103 added, 0 moved, 0 removed, 0 resized

Hand-off
--------

The run wrote, for each revision, the routed database and DEF, GDS, netlist,
abstract LEF with the 1,094 reserved M7 tracks open, Liberty and SPEF at SS,
TT and FF, the SDC of each mode and the pin order. The view sessions' own
timing lines, from constraints without the input driving cells::

    revision A: SLACK SS l2_clk: 57.3 ps    SLACK TT l2_clk: 286.1 ps    SLACK FF l2_clk: 358.2 ps
    revision B: SLACK SS l2_clk: 47.5 ps    SLACK TT l2_clk: 286.2 ps    SLACK FF l2_clk: 358.1 ps

What was not run: the DRC deck covered 49 of each die's 242 windows. The RTL
checks rested 130 compare points (the SEC-DED outputs) on random cycles. The
selftests of the project's checks ran in runs 17 and 19, not in this run.
