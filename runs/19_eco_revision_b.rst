Run 19: revision B, the ECO on the final revision A
===================================================

The ECO stage on run 16's routed database, with the revision B RTL of
``eco/`` (the age count restarted from the send flag and the late core reset,
review findings RB-1 and RB-2), synthesized on its own. Two ECO runs decided
something; the second is revision B.

Patch
-----

::

    ECO 5 new registers, 97 new cells, 64 nets rewired, 139 routed nets used
    CLOCK u_store_queue.age_q\[0\]$_SDFFE_PP0P_ on clknet_leaf_151_l2_clk, 0.8 um from u_load_queue.hold_q\[23\]$_SDFFE_PP0P_
    CLOCK u_store_queue.age_q\[4\]$_SDFFE_PP0P_ on clknet_leaf_133_l2_clk, 11.7 um from u_return_path.core_ret_pass$_SDFF_PP0_
    SCAN 5 flops into chain 12 after u_load_queue.hold_q\[23\]$_SDFFE_PP0P_, now 819 long

The five new flops hang on four existing ``l2_clk`` leaf nets, and chain 12
grows from 814 to 819 flops. The patch moved the loads of each
``gather_select`` net to the new gate beside it.

Repair margin
-------------

With repair aiming at zero, setup after placement was -14.4 ps and +10.8 ps
after repair, on the aged signal: the send flag (fanout 11) drove an INVx1
and then an OR2 with 64 loads, one for each entry's gate::

    u_arbiter.store_send_q/QN    fanout 11  174.4 ps
    eco_38 INVx1                 20.5 fF    113.7 ps
    eco_6  OR2x4                 fanout 64  138.6 ps
    eco_46 OA21x2 (gather term)              87.3 ps
    ...    u_store_queue.drain_index_q[5]/D   slack 10.8 ps

Repair in the ECO now aims at 40 ps, which sizes up those cells and buffers
the aged net for the same 103 cells::

    ECO repair added 1 cells
    SLACK eco_repaired l2_clk: 43.5 ps
    DRC 0 router violations
    ANTENNA 0 violations
    ECO 103 cells added, 0 moved, 0 removed (fill aside)
    SLACK eco_route l2_clk: 47.5 ps
    HOLD eco_route: 2.6 ps at u_store_queue.g_entry[46].entry_granule_q[2]$_DFF_P_/SI

Project checks
--------------

::

    CHECK eco_count PASS 103 instances added or moved (limit 400): 103 added, 0 moved, 0 removed, 0 resized; fill 87 added, 92 removed
    CHECK loop_slack PASS 68.0 ps worst gather slack at SS (reserve 16 ps), 0 of 2304 endpoints below, 64 entries; 47.5 ps through the gather term to any endpoint; SPEF, propagated clocks
    SCAN PASS 16 chains, 13333 stages checked in the last 32 edges

SLVT, M7, SRAM clock advance, port-register skew, utilization, four-state
and latency passed as on revision A. The loop reserve of revision A (60 ps,
for a gate of about 44 ps) held: the gather paths lost 41 ps and the paths
through the gather term 49 ps, the second more than the gate alone because
the aged signal's 64-load net sits on them.

Sign-off
--------

A whole run of ``signoff/elder_l2if_eco.toml`` on a copy of the revision B
netlist, DEF and GDS, with the frozen start at run 16's routed DEF, with
``--record``::

    SIGNOFF PASS elder_l2if_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: synth_cells=43918 cell_area_um2=8795.3 power_mw=75.229 setup_slack_ns=0.0659
             hold_slack_ns=0.005019 timed_endpoints=84182 eco_instances=103
    frozen ports, pins, pin_order, outline, clock_tree, placement: 0 changes each
            note: clock_tree: frozen.except allows 5 changes

The frozen check found the clock tree, the placement of every start cell,
the ports, pins, pin order and outline unchanged, with the five new flops as
the only listed exception. Equivalence proved the ECO netlist equal to the
revision B netlist synthesized on its own, and the RTL check compared it with
the revision B RTL. Mutants caught 29 of 30 and 20 of 20, with only mutant 13
surviving, as on revision A; lines and branches were covered 100% (488 and
188) by the sixteen runs.

Worst paths
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 10 36 42

   * - mode, check
     - slack
     - path
     - what sets it
   * - func, setup SS
     - +65.9 ps
     - ``u_store_queue.g_entry[35].entry_granule_q[23]`` to
       ``u_store_queue.u_attributes.u_macro/ren_in``
     - the gather loop as it reaches the drain: the granule compare (XNOR
       and three AND levels), the new gate ``eco_73``, the merge, the drain
       candidate and the grant to the attribute SRAM's read enable, whose
       clock comes 156 ps ahead of the launching flop's
   * - capture and shift, setup SS
     - +5,778 ps
     - ``core_rst_n`` to ``u_owed_record.live_q[31]``
     - as on revision A
   * - every mode, hold FF
     - +5.0 ps
     - the scan hop of revision A
     - as on revision A

.. list-table::
   :header-rows: 1

   * - figure
     - revision A (run 17)
     - revision B
   * - setup, SS (func)
     - +66.3 ps
     - +65.9 ps
   * - hold, FF
     - +5.0 ps
     - +5.0 ps
   * - static IR drop, VDD and VSS
     - 1.94%, 1.84%
     - 1.94%, 1.84%
   * - power at TT (workload)
     - 75.2 mW
     - 75.2 mW
   * - cell area
     - 8,783.8 um2
     - 8,795.3 um2
   * - port-register skew (worst, FF)
     - 9.2 ps
     - 9.3 ps
   * - gather-loop slack (reserve)
     - 109.1 ps (60 ps)
     - 68.0 ps (16 ps)
   * - instances added or moved
     -
     - 103 (limit 400)
   * - mutants (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20

The DRC deck covered 49 of the die's 242 windows. The workload run does not
make entries age, so the power figure does not show the rule's activity.
