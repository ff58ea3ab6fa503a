Run 16: revision A with the hwsync bit and the ECO hooks
========================================================

Revision A was built again for two RTL changes after the freeze: the
``l2_req_hwsync`` port (review finding RV-1) and ``(* keep *)`` on each
store-queue entry's ``gather_select``, the nets that the revision B ECO
attaches to. This run took three builds. Each is reported with what it
decided.

Hooks lost in repair
--------------------

The first build kept all 64 ``gather_select`` nets through synthesis, but the
routed netlist had only 42 of them. Repair had folded the inverters that drove
the other 22 into their loads, for example::

    synthesized:  INVx1 _049700_ (.Y(\u_store_queue.gather_select[17] ), .A(_019202_))
    routed:       no instance _049700_, no net u_store_queue.gather_select[17]

The floorplan stage now marks the 64 nets do-not-touch and fails unless it
finds all of them. ``store_grant``, kept in the same build, was dropped from
the RTL again: the ECO restarts its count from registers and needs no hook
there.

Router markers beside the SRAM stacks
-------------------------------------

With the hooks held, detailed routing left 22 markers on M6, V5 and V6
between x = 121 and 156 um and y = 9 and 26 um, beside the south SRAM stacks
(12 shorts, end-of-line and cut spacing)::

    violation type: Short
        srcs: net:_13462_ net:_21973_
        bbox = (121.0130, 11.8400) - (121.0430, 11.8720) on Layer M6

The route stage now takes the nets named in the checker's report, removes
their wires and routes them once more with the rest of the wiring in place.
That pass took 25 nets and left none::

    DRC 22 router violations after the first pass, 25 nets routed again
    DRC 0 router violations
    STAGE 9_route: 182.9 s, 50994 cells, 8 macros, 3568 taps, 75255 fill
    SLACK route l2_clk: 57.4 ps
    HOLD route: 2.6 ps at u_store_queue.g_entry[46].entry_granule_q[2]$_DFF_P_/SI

Figures
-------

The flow's own figures, before sign-off (run 17 gives sign-off's).

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 16
   * - synthesized cells
     - 43,171
     - 43,547
   * - flops
     - 13,333
     - 13,334
   * - setup at route, ``l2_clk``
     - 68.3 ps
     - 57.4 ps
   * - hold at route
     - 7.7 ps
     - 2.6 ps
   * - placed cells
     - 50,061
     - 50,994
   * - router markers
     - 0
     - 22, then 0
   * - ``gather_select`` nets in the routed netlist
     -
     - 64 of 64

Not checked here: sign-off, which run 17 gives.
