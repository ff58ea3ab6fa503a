Run 27: release 1.2, both revisions, the grade and the low-power build from a clean checkout
=============================================================================================

``make signoff`` on a clean clone of ``19b0986``, with ``build/`` linked to a
new empty folder: synthesis and the flows of revision A, revision B, the
grade and the low-power build to GDS, the hand-off views of all four, the
three released sign-offs side by side on 5 cores each, then the low-power
build's sign-off on 15 cores, and the project's checks on all four with the
low-power build's benches and the equivalence of the grade and the
low-power build. It took 10,018 s (167 minutes) and ended with status 0.

.. list-table::
   :header-rows: 1

   * - phase
     - from
     - to
     - minutes
   * - synthesis, layouts and views of all four
     - 20:10
     - 20:43
     - 33
   * - three released sign-offs side by side
     - 20:43
     - 22:10
     - 87
   * - the low-power build's sign-off
     - 22:10
     - 22:50
     - 40
   * - project checks, benches and equivalence
     - 22:50
     - 22:57
     - 7

The memory in use, sampled every 10 s over both sign-off phases, peaked at
43.8 GB of the machine's 48 GB at 21:18, with the three released sign-offs
side by side (review LP-5). Run 23 gave 36 GB for the same three. The
low-power build's sign-off alone stayed under 14 GB. A fourth sign-off beside
the three would not have fitted, and the margin of the three together is
thinner than run 23 showed.

Rebuild
-------

Revisions A and B and the grade came out byte for byte as in run 23: the
routed DEFs, netlists, SPEF files and chain files. The low-power build's
routed DEF, netlist and chain file came out byte for byte as in run 26.

Sign-off
--------

::

    SIGNOFF PASS elder_l2if: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS elder_l2if_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS elder_l2if_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS elder_l2if_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared each run's figures with ``runs/signoff.csv`` (runs
17, 19, 22 and 26), and every figure matched.

::

    elder_l2if_lp  slack setup/func/SS  0.073521 ns, u_return_path.select_tag_q[3]$_SDFF_PP0_/QN to u_return_path.u_line_check.u_macro/raddr_in[3]
    elder_l2if_lp  slack hold/func/FF   0.006082 ns, u_request_fifo.g_entry[2].word_q[107]$_DFF_P_/QN to u_request_fifo.g_entry[0].word_q[117]$_DFF_P_/SI
    elder_l2if_lp  ir drop/VDD          1.1444 % (at most 3), 8.01 mV at _052409_ (176.121, 14.31)
    elder_l2if_lp  ir drop/VSS          1.5743 % (at most 3), 11 mV at u_store_queue.g_data[2].u_data.u_write_gate.u_icg (99.954, 101.52)
    elder_l2if_lp  mutants all          100 % (at least 85), 30 of 30 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
     - grade
     - low-power build
   * - ``l2_clk``
     - 1111 ps
     - 1111 ps
     - 1000 ps
     - 1111 ps
   * - setup, SS (func)
     - +66.3 ps
     - +65.9 ps
     - +27.2 ps
     - +73.5 ps
   * - hold, FF (every mode)
     - +5.0 ps
     - +5.0 ps
     - +2.3 ps
     - +6.1 ps
   * - static IR drop, VDD and VSS
     - 1.94%, 1.84%
     - 1.94%, 1.84%
     - 2.28%, 1.96%
     - 1.14%, 1.57%
   * - power at TT (workload)
     - 75.21 mW
     - 75.23 mW
     - 80.96 mW
     - 49.73 mW
   * - placed cells
     - 50,994
     - 51,097
     - 52,688
     - 51,796
   * - mutants (all, control)
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20

The low-power build's mutants now include its benches with the check at the
register files' clock pins, which caught mutant 19 (a store write gate stuck
open). Of the 30, 29 are caught by the locked testbench alone, the figure
that binds at a release.

Project checks
--------------

Every check passed on all four. The low-power build's lines::

    CHECK utilization PASS 47.8% at the floorplan (target 48% within 2 points, core 21386.7 um2), 51.1% in elder_l2if.final.def
    CHECK slvt PASS 3.9% SLVT (2016 of 51796 placed cells, limit 28%) in elder_l2if.final.odb
    CHECK loop_slack PASS 95.1 ps worst gather slack at SS (reserve 0 ps) ... 69.5 ps worst at 16 SRAM gate enables (limit 0 ps)
    CHECK sram_hold PASS SRAM clock pins at least 72.9 ps ahead of the register mean at FF (limit 45 ps), 127.4 ps at SS ...
    CHECK clock PASS 8.2 ps worst port register from its clock's mean (limit 30 ps ...)
    SCAN PASS 16 chains, 13333 stages checked in the last 32 edges
    XPROP PASS 86 requests taken, 131 L2 request beats, 146 core returns, 800 cycles checked
    LATENCY PASS at most 5 cycles, limit 6, l2_clk 1.111 ns, core_clk 1.000 ns
    CHECK crossings PASS 4 groups within their bounds at SS (write_pointer 800 ps, read_pointer 800 ps, reset_state 800 ps, storage 800 ps), least slack 88.1 ps (storage)
    11 passed, 0 failed
    LP BENCH PASS
    Verdict: EQUIVALENT (exit 0)

Revisions A and B and the grade gave the figures of run 23 (loop slack
109.1, 68.0 and 52.3 ps, SRAM clock advance 71.8, 71.8 and 67.9 ps at FF),
and now also print the SRAM clock pins' slew (at most 73.5 ps at SS in
revisions A and B, limit 227 ps).

What was not checked
--------------------

``make lp-checks-selftest`` is not part of ``make signoff``; it ran on run
26's layout, which this run rebuilt byte for byte. CI ran on a clean clone of
``19b0986`` beside this run and passed in 1,150 s.
