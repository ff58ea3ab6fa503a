Run 22: the 1000 MHz grade routed and signed off
=================================================

Run 21's placement went on through the clock trees, repair, global and
detailed routing with revision A's settings, and the layout was judged by a
whole sign-off run on ``signoff/elder_l2if_1000.toml``. Flow of ``fdb3644``.

Layout
------

::

    SLACK tree l2_clk: -69.1 ps                (before repair, propagated clocks)
    SLACK cts l2_clk: 28.8 ps
    HOLD cts: 9.0 ps at u_request_fifo.g_entry[3].word_q[58]$_DFF_P_/SI
    CLOCK cts SRAM FF: clock pins 49.7 to 74.6 ps ahead of the register mean
    OVERFLOW route: 0 gcell edges over the adjusted capacity
    DRC 0 router violations
    SLACK route l2_clk: 20.8 ps
    HOLD route: 4.0 ps at u_request_fifo.input_q[149]$_DFF_P_/D
    CLOCK route SRAM SS: clock pins 107.4 to 116.6 ps ahead of the register mean
    CLOCK route SRAM FF: clock pins 67.9 to 72.4 ps ahead of the register mean
    STAGE 9_route: 134.6 s, 52688 cells, 8 macros, 3568 taps, 73720 fill

Before repair the tree cost the return SRAMs' read enable what run 21
expected: their clock advance of about 100 ps at SS came off the +74.8 ps of
placement. Repair with propagated clocks took it back, and the routed layout
kept every family positive. The family report on the routed database
(flow extraction, SS):

.. list-table::
   :header-rows: 1

   * - family
     - placement (run 21)
     - routed
   * - gather loop
     - +57.9 ps
     - +49.3 ps
   * - through the gather term
     - +147.4 ps
     - +125.8 ps
   * - SEC-DED return
     - +94.4 ps
     - +20.8 ps
   * - store SRAM inputs
     - +140.8 ps
     - +54.8 ps
   * - return SRAM inputs
     - +74.8 ps
     - +29.4 ps
   * - drain
     - +504.9 ps
     - +590.5 ps
   * - L2 outputs, inputs
     - +151.9, +210.0 ps
     - +131.4, +158.6 ps
   * - crossings, core to L2 and L2 to core (800 ps)
     - +89.2, +554.9 ps
     - +56.3, +558.1 ps

Sign-off
--------

::

    SIGNOFF FAIL elder_l2if_1000 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    error run: runs/signoff.csv has no row for elder_l2if_1000: run once with --record, and commit it

Every other check passed. The record check has no figures to compare with on
a first run, so the same layout was signed off once more with ``--record``,
which wrote the grade's rows in ``runs/signoff.csv``::

    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS elder_l2if_1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both runs gave the same figures, quoted below.

::

    slack setup/func/SS   0.027165 ns, u_return_path.u_line_high.u_macro/rdata_out[57] to u_return_path.core_ret_ue$_SDFF_PP0_/D
    slack output_setup/func/SS  0.16308 ns, u_arbiter.l2_req_data[53]$_SDFF_PP0_/QN to l2_req_data[53]
    slack hold/func/FF    0.002284 ns, core_req_user[3] to u_request_fifo.input_q[149]$_DFF_P_/D
    ir drop/VDD           2.2829 % (at most 3), 16 mV at sram_clock_7 (176.04, 32.67)
    ir drop/VSS           1.9607 % (at most 3), 13.7 mV at u_store_queue.g_data[0].u_data.u_macro (49.176, 89.856)
    power total           80.96 mW on the run test=workload, mode func, corner TT
    frozen ports, pins, pin_order, outline   0 changes
    goals die_width_um 210.06, die_height_um 105.03, die_area_um2 22063
    mutants all           96.667 % (at least 85), 29 of 30 caught
    mutants control       100 % (at least 70), 20 of 20 caught

The worst setup path at SS is the SEC-DED family, as the plan expected, with
+27.2 ps. The worst crossing path in sign-off's report is the FIFO storage
word through the head multiplexer into the read pointer, +66.6 ps against
the 800 ps bound. Hold at FF is +2.3 ps, on the core request input
``core_req_user[3]`` into the FIFO's input register, whose clock arrives
25 ps after the mean arrival from which the port's input delay counts (170 ps
against 145 ps). It is positive, and the flow's own figure on the same pin
was +4.0 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - revision B (run 19, 1111 ps)
     - grade (run 22, 1000 ps)
   * - setup, SS (func)
     - +65.9 ps
     - +27.2 ps
   * - hold, FF (every mode)
     - +5.0 ps
     - +2.3 ps
   * - static IR drop, VDD and VSS
     - 1.94%, 1.84%
     - 2.28%, 1.96%
   * - power at TT (workload)
     - 75.23 mW
     - 80.96 mW
   * - placed cells
     - 51,097
     - 52,688
   * - SLVT share (project check)
     - 2.5%
     - 4.0%

Crossing paths
--------------

The project's crossing report (``make crossings``) on the routed layouts, at
SS with each layout's SPEF. The delay is the arrival at the synchronizer or
register plus its setup, which the constraints' ``set_max_delay
-ignore_clock_latency`` compares with its bound. Revisions A and B are timed
with their released constraints, the grade with its own.

.. list-table::
   :header-rows: 1

   * - group
     - revision A (run 20)
     - revision B (run 20)
     - grade (run 22)
   * - Gray write pointer, ``core_clk`` to ``l2_clk``
     - 199.8 ps of 1000
     - 199.8 ps of 1000
     - 218.9 ps of 800
   * - Gray read pointer, ``l2_clk`` to ``core_clk``
     - 276.4 ps of 1000
     - 276.4 ps of 1000
     - 241.9 ps of 800
   * - core side's reset state, ``core_clk`` to ``l2_clk``
     - 426.6 ps of 1000
     - 425.7 ps of 1000
     - 224.9 ps of 800
   * - FIFO storage, ``g_entry[*].word_q`` through the head multiplexer
     - 805.0 ps of 1000
     - 805.0 ps of 1000
     - 743.7 ps of 800

Sign-off's own timing of run 20 gives revision A's and B's storage path
(``g_entry[5].word_q[206]`` to ``u_owed_record.live_q[31]``) +212.3 ps
against 1000 ps, so 787.7 ps, and run 22 gives the grade's worst crossing,
the storage word into the read pointer, +66.6 ps against 800 ps. The released
layouts would meet the grade's 800 ps bound on the pointers, and miss or only
just meet it on the storage path (805.0 ps by the project's report, 787.7 ps
by sign-off's).

Project checks
--------------

::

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
    CHECK crossings PASS 4 groups within their bounds at SS (... 800 ps), least slack 56.3 ps (storage)

Equivalence of the routed netlist with the grade's RTL was proved (exit 0),
with scan held off and the eight SRAMs compared at their pins.

Not checked: the selftests of the project's checks ran on revision A and B's
layouts, not on the grade's. Sign-off's DRC deck ran on 49 of the die's 242
windows, as in the earlier runs, and found nothing beyond the 14 rules that
stock blocks break too.
