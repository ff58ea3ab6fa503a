Run 23: release 1.1, both revisions and the grade from a clean checkout
========================================================================

``make signoff`` on a clean clone of ``b459633``, with ``build/`` linked to a
new empty folder: synthesis and the flow of revision A to GDS, the patches of
``eco/``, revision B's synthesis, the ECO stage and its GDS, the grade's
sources, synthesis, flow and GDS, the hand-off views of all three, the three
sign-off runs side by side on 5 cores each, and the project's checks on all
three with the grade's equivalence. It took 6,497 s (108 minutes) and ended
with status 0. The three sign-off runs together took about 80 minutes, with up to
36 GB of the machine's memory in use.

Rebuild
-------

Every routed and synthesized file came out byte for byte as in the earlier
runs: both revisions' synthesized netlists, revision A's routed DEF, netlist
and chain file and revision B's DEF, netlist and chain file as in run 20, and
the grade's synthesized netlist, routed DEF, netlist and chain file as in
run 22. The GDS files differ from the earlier ones only in the date fields of
their library and structure records. The stages printed::

    SLACK route l2_clk: 57.4 ps                       (revision A)
    ECO 103 cells added, 0 moved, 0 removed (fill aside)
    SLACK route l2_clk: 20.8 ps                       (grade)

Sign-off
--------

::

    SIGNOFF PASS elder_l2if: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS elder_l2if_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS elder_l2if_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared each run's figures with ``runs/signoff.csv``
(runs 17, 19 and 22) and every figure matched.

::

    elder_l2if       slack setup/func/SS  0.066288 ns, u_return_path.u_line_high.u_macro/rdata_out[57] to u_return_path.core_ret_ue$_SDFF_PP0_/D
    elder_l2if_eco   slack setup/func/SS  0.0659 ns, u_store_queue.g_entry[35].entry_granule_q[23]$_DFF_P_/QN to u_store_queue.u_attributes.u_macro/ren_in
    elder_l2if_1000  slack setup/func/SS  0.027165 ns, u_return_path.u_line_high.u_macro/rdata_out[57] to u_return_path.core_ret_ue$_SDFF_PP0_/D
    elder_l2if_1000  slack hold/func/FF   0.002284 ns, core_req_user[3] to u_request_fifo.input_q[149]$_DFF_P_/D
    elder_l2if_1000  ir drop/VDD          2.2829 % (at most 3), 16 mV at sram_clock_7 (176.04, 32.67)
    elder_l2if_1000  ir drop/VSS          1.9607 % (at most 3), 13.7 mV at u_store_queue.g_data[0].u_data.u_macro (49.176, 89.856)

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
     - grade
   * - ``l2_clk``
     - 1111 ps
     - 1111 ps
     - 1000 ps
   * - setup, SS (func)
     - +66.3 ps
     - +65.9 ps
     - +27.2 ps
   * - hold, FF (every mode)
     - +5.0 ps
     - +5.0 ps
     - +2.3 ps
   * - static IR drop, VDD and VSS
     - 1.94%, 1.84%
     - 1.94%, 1.84%
     - 2.28%, 1.96%
   * - power at TT (workload)
     - 75.21 mW
     - 75.23 mW
     - 80.96 mW
   * - placed cells
     - 50,994
     - 51,097
     - 52,688
   * - mutants (all, control)
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Project checks
--------------

Revision A::

    CHECK loop_slack PASS 109.1 ps worst gather slack at SS (reserve 60 ps), ...; 96.3 ps through the gather term to any endpoint; ...; 67.0 ps worst at SRAM inputs (limit 0 ps), 0 of 898 timed below, 244 untimed all tied
    CHECK sram_hold PASS SRAM clock pins at least 71.8 ps ahead of the register mean at FF (limit 45 ps), ...
    CHECK clock PASS 9.2 ps worst port register from its clock's mean (limit 30 ps, ...)
    CHECK crossings PASS 4 groups within their bounds at SS (... 1000 ps), least slack 195.0 ps (storage); SPEF, propagated clocks
    SCAN PASS 16 chains, 13328 stages checked in the last 32 edges
    LATENCY PASS at most 5 cycles, limit 6, l2_clk 1.111 ns, core_clk 1.000 ns

Revision B::

    CHECK loop_slack PASS 68.0 ps worst gather slack at SS (reserve 16 ps), ...; 47.5 ps through the gather term to any endpoint; ...; 50.2 ps worst at SRAM inputs (limit 0 ps), 0 of 898 timed below, 244 untimed all tied
    CHECK crossings PASS 4 groups within their bounds at SS (... 1000 ps), least slack 195.0 ps (storage); SPEF, propagated clocks
    CHECK eco_count PASS 103 instances added or moved (limit 400): 103 added, 0 moved, 0 removed, 0 resized; fill 87 added, 92 removed

The grade::

    CHECK utilization PASS 47.9% at the floorplan (target 48% within 2 points, core 21386.7 um2), 51.2% in elder_l2if.final.def
    CHECK slvt PASS 4.0% SLVT (2106 of 52688 placed cells, limit 28%) in elder_l2if.final.odb
    CHECK m7 PASS 0 of 48012 shapes on M7 over reserved tracks (1094 of 3282 tracks reserved), ...
    CHECK loop_slack PASS 52.3 ps worst gather slack at SS (reserve 0 ps), ...; 49.8 ps from the gather term's registers and the compare to any endpoint; ...; 29.4 ps worst at SRAM inputs (limit 0 ps), 0 of 898 timed below, 244 untimed all tied
    CHECK sram_hold PASS SRAM clock pins at least 67.9 ps ahead of the register mean at FF (limit 45 ps), 107.4 ps at SS; hold at FF +49.4 ps worst ...
    CHECK clock PASS 5.4 ps worst port register from its clock's mean (limit 30 ps, ...)
    CHECK floorplan (floorplan): all passed
    CHECK floorplan (placed): all passed
    SCAN PASS 16 chains, 13333 stages checked in the last 32 edges
    XPROP PASS 86 requests taken, 131 L2 request beats, 146 core returns, 800 cycles checked
    LATENCY PASS at most 5 cycles, limit 6, l2_clk 1.000 ns, core_clk 1.000 ns
    CHECK crossings PASS 4 groups within their bounds at SS (... 800 ps), least slack 56.3 ps (storage); SPEF, propagated clocks
    Verdict: EQUIVALENT (exit 0), the grade's routed netlist against its RTL

Every other check of revisions A and B printed the figures of run 20.

What was not run: the selftests of the project's checks, which ran on
revisions A and B before this run. The loop-slack check was seen to fail on
the grade's layout once by hand, with the grade's constraints cut to a 900 ps
``l2_clk`` (-47.7 ps at the gather endpoints, -50.2 ps from the compare,
-70.6 ps at the SRAM inputs). The DRC deck covered 49 of each die's 242
windows. The RTL checks rested the SEC-DED outputs' compare points on random
cycles.
