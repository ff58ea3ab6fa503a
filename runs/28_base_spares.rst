Run 28: the tapeout base, with spare cells and the 60 ps reserve
=================================================================

The low-power build built again from synthesis, with the flow of
``1e0ea52``: synthesis holds revision A's 60 ps on every path into the store
queue (``LP_SYNTH_MARGIN``), and ``flow/spares.tcl`` places 24 spare clusters
of 22 cells at the end of the floorplan stages (review RC-2). The RTL,
constraints and function are the low-power build's.

A first build of ``f5b26e3`` named each cluster's tie nets after their tie
cells. Its sign-off stopped at once in the structure, crossings and netlist
groups, because sign-off's netlist reader refuses a cell and a net of one
name (``spare_0_0_tie_high``). The nets were renamed (``spare_0_0_one``,
``spare_0_0_zero``) and everything from the floorplan was built again; that
layout is the one below, and run 30 signed it off.

Layout
------

::

    SPARE 528 cells in 24 clusters, 48 flops
    SLACK place l2_clk: 99.3 ps
    CLOCK cts SRAM FF: clock pins 46.6 to 76.9 ps ahead of the register mean
    SLACK global_route l2_clk: 18.4 ps
    DRC 0 router violations
    SLACK route l2_clk: 43.9 ps
    HOLD route: 4.9 ps at u_store_queue.valid_q[13]$_SDFF_PP0_/SI
    CLOCK route SRAM FF: clock pins 63.7 to 74.7 ps ahead of the register mean

.. list-table::
   :header-rows: 1

   * - figure
     - run 26 (release 1.2)
     - run 28
   * - synthesised cells
     - 43,774
     - 43,947 (60 ps into the store queue)
   * - spare cells, flops
     - none
     - 528 in 24 clusters, 48 flops
   * - utilization at the floorplan
     - 47.8%
     - 48.2%, spares included
   * - placed cells
     - 51,796
     - 51,588, spares included
   * - SLVT share
     - 3.9%
     - 2.3%
   * - setup after placement, flow's session
     - +74.8 ps
     - +99.3 ps
   * - setup after routing, flow's session
     - +57.2 ps
     - +43.9 ps
   * - SRAM pins ahead at FF after routing
     - 72.9 ps
     - 63.7 ps

The margin in synthesis left placement 25 ps better and with fewer LVT and
SLVT cells. Routing came out 13 ps worse than run 26, on the return SRAMs'
read address (``select_tag_q[3]`` to ``u_line_check`` ``raddr_in``), which
the reserve does not cover. The tree put the SRAM pins 9 ps less far ahead,
still 18.7 ps over the 45 ps that their hold needs.

The scan stitch took the 48 spare flops into the chains (16 chains, 13,381
stages). The picture of the routed base, made by ``make lp-picture``, marks
the clusters (``doc/images/lp_routed.png``).

Sign-off and checks (run 30)
----------------------------

``SIGNOFF PASS elder_l2if_lp: 29 passed`` on this layout, with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 26 (release 1.2)
     - run 28, by run 30
   * - setup at SS, sign-off
     - +73.5 ps
     - +63.7 ps (``select_tag_q[3]`` to ``u_line_check`` ``raddr_in[0]``)
   * - hold at FF, sign-off
     - +6.1 ps
     - +4.9 ps (a scan hop)
   * - loop slack at SS, reserve 60 ps
     - +95.1 ps (reserve 0)
     - +93.2 ps gather, +93.2 ps into the stcx cone, +140.4 ps from the
       back-invalidate registers
   * - power at TT on the workload
     - 49.73 mW
     - 49.69 mW
   * - IR drop, VDD and VSS
     - 1.14%, 1.57%
     - 1.25%, 1.58%
   * - placed cells
     - 51,796
     - 51,588, of which 528 spares
   * - SLVT share
     - 3.9%
     - 2.3%
   * - utilization at the floorplan
     - 47.8%
     - 48.2%
   * - SRAM pins ahead at FF, slew at SS
     - 72.9 ps, 46.7 ps
     - 63.7 ps, 57.6 ps
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20

Spares by cell, in each of the 24 clusters: 2 SDFHx1, 2 NAND2x1, 2 NOR2x1,
1 NOR2x2, 3 INVx1, 2 AOI22x1, 2 OAI22x1, 2 AO22x1, 1 XOR2x1, 1 XNOR2x1, 1
BUFx4, 1 HB1xp67, 1 TIEHIx1 and 1 TIELOx1. The clusters of column 0 clock
their flops from ``core_clk``, the others from ``l2_clk``.

``make lp-checks`` passed every check on this layout, and ``make lp-lec``
proved its routed netlist equal to the low-power build's RTL (the 48 spare
flops, with their data inputs tied, drive nothing but the chains):

::

    CHECK utilization PASS 48.2% at the floorplan (target 48% within 2 points, core 21386.7 um2), 51.3% in elder_l2if.final.def
    CHECK slvt PASS 2.3% SLVT (1173 of 51588 placed cells, limit 28%) in elder_l2if.final.odb
    CHECK loop_slack PASS 93.2 ps worst gather slack at SS (reserve 60 ps), ... 93.2 ps worst into the stcx check's cone (151 endpoints, 0 below the reserve), 140.4 ps from the back-invalidate registers
    CHECK sram_hold PASS SRAM clock pins at least 63.7 ps ahead of the register mean at FF (limit 45 ps), 97.1 ps at SS; ...
    SCAN PASS 16 chains, 13381 stages checked in the last 32 edges
    Verdict: EQUIVALENT (exit 0)

The first run of the scan shift stopped on "48 listed stages are no scan
flops of the netlist": its reader took only escaped instance names, and the
spare flops' names are plain (fixed in ``02c3f31``). The stcx cone's own
selftest, with 300 ps put on ``inv_addr[0]``, fails the check on the cone
alone (-24.4 ps, 79 of 151 endpoints).
