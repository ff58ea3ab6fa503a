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
