Run 26: the low-power build after the review of its clock tree
==============================================================

The clock-tree stage of ``2102a95`` places each row buffer in the channel
beside the middle SRAM's gates and each gate on a row of its own on the site
grid (review LP-8). Everything from synthesis to the GDS was built again into
a folder of its own, with the flow, RTL and constraints of ``2102a95``, and
signed off whole with ``--record`` from a copy of
``signoff/elder_l2if_lp.toml`` that points at that folder and keeps the
configuration's name. The benches it ran were those of ``2102a95``, before the
check at the register files' pins (``8582345``) was added.

Layout
------

::

    CLOCK cts SRAM FF: clock pins 65.8 to 89.3 ps ahead of the register mean
    SLACK route l2_clk: 57.2 ps
    HOLD route: 5.0 ps at u_load_queue.g_tag[22].tag_dependency_q[5]$_DFF_P_/SI
    CLOCK route SRAM SS: clock pins 127.4 to 134.3 ps ahead of the register mean
    CLOCK route SRAM FF: clock pins 72.9 to 85.7 ps ahead of the register mean
    CLOCK route core_clk FF: mean 167.6 ps, 226 port registers from -2.4 to +8.2 ps

Sign-off
--------

``SIGNOFF PASS elder_l2if_lp: 29 passed``, and the figures went to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 25
     - run 26
   * - setup at SS
     - +101.7 ps
     - +73.5 ps (``select_tag_q[3]`` to ``u_line_check`` ``raddr_in[3]``)
   * - hold at FF
     - +5.6 ps
     - +6.1 ps (a FIFO scan hop, and ``core_req_ttype[1]`` into
       ``u_request_fifo.input_q[207]``)
   * - power at TT
     - 49.76 mW
     - 49.73 mW
   * - IR drop, VDD and VSS
     - 1.14%, 2.01%
     - 1.14%, 1.57%
   * - placed cells
     - 51,937
     - 51,796
   * - mutants, all and control
     - group stopped
     - 29 of 30, 20 of 20 (mutant 19 survived, as in run 25)

Moving the north row buffer out of the top row took the worst VSS spot from
2.01% at the buffer to 1.57% at a store SRAM's write gate. Setup fell by
28 ps with the new placement and stays positive on every family.

Review RL-3 asked for the core-side input registers near their clock's mean.
They sit from -2.4 to +8.2 ps of it at FF. The worst hold at the core inputs
is +6.1 ps by sign-off, and the view session, which has no driving cell on
the ports, prints -3.0 ps at the same register (grade: +2.3 and -9.0 ps;
revisions A and B: +5.0 and -0.2 ps).

Project checks
--------------

``make lp-checks`` on this layout passed every check:

::

    CHECK utilization PASS 47.8% at the floorplan (target 48% within 2 points, core 21386.7 um2), 51.1% in elder_l2if.final.def
    CHECK slvt PASS 3.9% SLVT (2016 of 51796 placed cells, limit 28%)
    CHECK m7 PASS 0 of 47533 shapes on M7 over reserved tracks (1094 of 3282 tracks reserved)
    CHECK loop_slack PASS 95.1 ps worst gather slack at SS (reserve 0 ps) ... 57.2 ps worst at SRAM
      inputs (limit 0 ps) ... 69.5 ps worst at 16 SRAM gate enables (limit 0 ps)
    CHECK sram_hold PASS SRAM clock pins at least 72.9 ps ahead of the register mean at FF (limit 45 ps),
      127.4 ps at SS; hold at FF +55.0 ps worst ... slew at SRAM clock pins at most 46.7 ps at SS
    CHECK clock PASS 8.2 ps worst port register from its clock's mean (limit 30 ps)
    CHECK crossings PASS 4 groups within their bounds at SS (write_pointer 800 ps, read_pointer 800 ps,
      reset_state 800 ps, storage 800 ps), least slack 88.1 ps (storage)
    SCAN PASS 16 chains, 13333 stages checked in the last 32 edges
    XPROP PASS 86 requests taken, 131 L2 request beats, 146 core returns, 800 cycles checked
    LATENCY PASS at most 5 cycles, limit 6, l2_clk 1.111 ns, core_clk 1.000 ns

The gate enables by family (loop-slack check, SS, SPEF): store write
+571.0 ps, store read +116.4 ps, return write +608.7 ps, return read +69.5 ps.

``make lp-checks-selftest`` on this layout rejected every fault it makes: 21
faults of the layout checks (among them a gate enable slowed by twelve hold
buffers, an untimed gate enable, a gate count that does not match, a gate
clocked late and a weak gate whose pin slew passes 227 ps), the floorplan
faults, the crossing bounds cut or missing, and the scan, four-state and
latency faults. Before ``b0ed337`` that target ran the benches' mutants
instead, because its list of selftests had the same make variable name as
theirs. The checks' faults had been run on run 25's layout by calling each
selftest target directly.

What was not checked
--------------------

The sign-off of this run used the benches before ``8582345``; the mutants
group with the check at the register files' pins ran on its own
(``--only mutants``) and caught all 30 mutants, mutant 19 included. The
release run takes both together.
