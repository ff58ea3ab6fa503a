Run 17: whole sign-off of the final revision A
==============================================

The layout of run 16 (RTL of ``f1b6c09``, flow of ``1e293e5``): the
``l2_req_hwsync`` port, the held ``gather_select`` hooks and the second
routing pass. Sign-off judged a copy of the synthesized netlist, the final
DEF and the GDS, with ``--record``::

    SIGNOFF PASS elder_l2if: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=43539 die_area_um2=22063 cell_area_um2=8783.8 power_mw=75.209
             setup_slack_ns=0.066288 hold_slack_ns=0.00502 timed_endpoints=84152

The die-area goal of the locked limits (at most 22,063 um2) passed. The
project's checks on the same layout all passed, each selftest rejected its
fault, and the instance counts are those of run 16.

Worst paths
-----------

Setup at SS and hold at FF, from sign-off's timing reports, in each mode.

.. list-table::
   :header-rows: 1
   :widths: 12 10 36 42

   * - mode, check
     - slack
     - path
     - what sets it
   * - func, setup SS
     - +66.3 ps
     - ``u_return_path.u_line_high.u_macro/rdata_out[57]`` to
       ``u_return_path.core_ret_ue``
     - the SRAM's read arc (240 ps from ``rclk``), then 19 cells of the
       SEC-DED syndrome and the UE flag (two FAx1 and the XOR tree). The
       SRAM's clock arrives 88 ps before the capturing flop's, which the
       path uses.
   * - capture and shift, setup SS
     - +5,780 ps
     - ``core_rst_n`` to ``u_owed_record.live_q[31]``
     - the test modes bypass the reset synchronizer, so the raw reset is
       data. The tester's 3 ns input budget takes most of the 10 ns period,
       then 3 hold buffers at the port and 13 cells of reset logic.
   * - every mode, hold FF
     - +5.0 ps
     - ``u_request_stage.g_copy[2].granule_q[3]`` to
       ``u_store_queue.g_entry[46].entry_granule_q[2]/SI``
     - a scan hop with one buffer and no logic, between two flops behind
       different clock gates: the capture clock arrives 35 ps after the
       launch clock.

The func setup path is the return path's check, not the gather loop. The
loop-slack check gives 109.1 ps on the gather paths and 96.3 ps through the
gather term to any endpoint (the worst ends at
``u_arbiter.store_credit_q[4]``).

Untimed SRAM inputs
-------------------

The SRAM check finds 244 SRAM inputs without a hold check, and now traces
each to its driver. All are tie cells, some through the buffers that repair
puts on a tie net, so no constraint hides a path::

    SRAM untimed and tied: u_return_path.u_line_check.u_macro/wdata_in TIELOx1_ASAP7_75t_R, 48 pins
    SRAM untimed and tied: u_return_path.u_line_check.u_macro/wmask_in TIEHIx1_ASAP7_75t_R, 64 pins
    SRAM untimed and tied: u_return_path.u_line_high.u_macro/wmask_in TIEHIx1_ASAP7_75t_R, 64 pins
    SRAM untimed and tied: u_return_path.u_line_low.u_macro/wmask_in TIEHIx1_ASAP7_75t_R, 64 pins
    SRAM untimed and tied: u_store_queue.u_attributes.u_macro/wdata_in TIELOx1_ASAP7_75t_R, 2 pins
    SRAM untimed and tied: u_store_queue.u_attributes.u_macro/wmask_in TIELOx1_ASAP7_75t_R, 2 pins

The return-path SRAMs always write whole rows, the check SRAM holds 16 check
bits in its 64, and the attribute row has two spare bits.

Figures against run 15
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 17
   * - setup, SS (func)
     - +74.0 ps
     - +66.3 ps
   * - hold, FF
     - +6.9 ps
     - +5.0 ps
   * - static IR drop, VDD and VSS
     - 2.40%, 1.84%
     - 1.94%, 1.84%
   * - power at TT (workload)
     - 75.3 mW
     - 75.2 mW
   * - synthesized cells
     - 43,171
     - 43,539
   * - cell area
     - 8,758.5 um2
     - 8,783.8 um2
   * - port-register skew (worst, FF)
     - 11.3 ps
     - 9.2 ps
   * - SRAM clock ahead at FF
     - 74.5 ps
     - 71.8 ps
   * - gather-loop slack
     - 122.6 ps
     - 109.1 ps (96.3 ps through the gather term)
   * - SLVT share
     - 2.4%
     - 2.4%
   * - mutants (all, control)
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20

Mutant 97 of the control draw (entry 22's full term stuck at 1) survived this
run: every merge closed that entry, and the testbench's walk over all entries
used pairs of stores, which never need the entry open after the merge. The
walk now uses three stores (commit ``3cf7273``), and the mutant written into a
copy of the RTL fails the directed run. The release run gives the figure with
that testbench.

What was not run: the DRC deck covered 49 of the die's 242 windows, as
sign-off draws them. The RTL check rested 130 of its 41,519 compare points
(the SEC-DED outputs) on random cycles.
