Run 21: trial synthesis and placement of the 1000 MHz grade
============================================================

The grade's first netlist: revision B's RTL with the patch of ``grade/``
(the keep attribute off ``gather_select`` and ``gather_open``), synthesized
at a 1000 ps ``l2_clk`` with the grade's constraints and no store-queue
margin, then floorplan, grid, scan swap, placement, scan stitch and repair
with revision A's settings. Flow of ``fdb3644``.

Synthesis
---------

Synthesis took 23 s and estimated the clock missed by 3 ps, on the SEC-DED
path from ``u_line_low`` ``rdata_out[54]`` to ``core_ret_ue``, with ideal
clocks, so without the SRAMs' clock advance.

.. list-table::
   :header-rows: 1

   * - figure
     - revision B (run 19's synthesis, 1111 ps)
     - grade (1000 ps)
   * - cells
     - 43,926
     - 45,016
   * - registers
     - 13,339
     - 13,339
   * - RVT, LVT, SLVT
     - 91.3%, 4.9%, 3.8%
     - 88.6%, 7.1%, 4.2%

Placement
---------

::

    UTILIZATION 43.3%  (before the scan swap; 47.9% with scan flops)
    SLACK global_place l2_clk: 53.7 ps
    SLACK place l2_clk: 57.9 ps
    SLACK place core_clk: 187.8 ps
    VT RVT: 42661 (86.3%)  VT LVT: 4382 (8.9%)  VT SLVT: 2366 (4.8%)
    STAGE 6_place: 17.2 s, 49409 cells, 8 macros, 3568 taps

The project's family report (``scripts/report_families.tcl``) on the placed
database, at SS with the placement estimate and ideal clocks:

.. list-table::
   :header-rows: 1
   :widths: 18 10 40 32

   * - family
     - slack
     - worst path
     - fix chosen
   * - gather loop
     - +57.9 ps
     - ``u_request_stage.stage_be[27]`` to ``u_store_queue.open_q[61]``,
       eight buffer and inverter stages of the byte-enable fan-out, then the
       merge's OR tree
     - none beyond the folded term: the tree stage's repair times it with
       propagated clocks
   * - through the gather term
     - +147.4 ps
     - ``age_q[4]`` to ``u_arbiter.load_credit_q[2]``
     - none: with the keep gone the term's registers are early inputs of the
       AND tree, not a gate after the compare
   * - SEC-DED return
     - +94.4 ps
     - ``u_line_high`` ``rdata_out[63]`` to ``core_ret_ue``
     - the released return SRAM branch, whose advance (about 100 ps at SS)
       comes on top
   * - store SRAM inputs
     - +140.8 ps
     - ``u_load_queue.head_q[4]`` to ``u_attributes`` ``ren_in``
     - the released store SRAM branch: the advance of about 100 ps at SS
       still leaves some 40 ps, so the advance is not cut
   * - return SRAM inputs
     - +74.8 ps
     - ``u_return_path.select_tag_q[2]`` to ``u_line_check`` ``ren_in``
     - the advance takes about 100 ps from this path and gives it to the
       SEC-DED path, so repair after the tree, with propagated clocks, must
       win about 30 ps here
   * - drain
     - +504.9 ps
     - ``u_attributes`` ``rdata_out[28]`` to ``l2_req_thread[0]``
     - none
   * - ports
     - +151.9 ps out, +210.0 ps in (L2); +170.8 and +292.9 ps (core)
     - ``l2_req_data[57]`` out, ``l2_stat_st_pop`` in
     - none
   * - crossings
     - +89.2 ps (core to L2, bound 800 ps); +554.9 ps (L2 to core)
     - ``g_entry[5].word_q[207]`` through the head mux to
       ``u_owed_record.live_q[4]``
     - none: the storage path is the tightest crossing, as the plan expects

Every family met the grade's clock at placement, so no RTL change beyond the
keep attribute was made, and the released clock-tree, repair and routing
settings were kept for the first routed run (run 22). The SRAM clock advance
at SS moves about 100 ps from the return SRAMs' inputs to their outputs, so
the two return families were the ones to watch after the tree.

Not checked in this run: hold, which needs the tree, and sign-off.
