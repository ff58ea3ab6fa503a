Run 24: trial of the low-power build
====================================

The low-power build's first netlist: revision B's RTL with the grade's patch
and the SRAM gates of ``lp/rtl.patch``, synthesized at the released clocks
with the build's constraints and no store-queue margin, then floorplan, grid,
scan swap, placement, scan stitch and repair with revision A's settings, and
the clock tree. Scan flops, clock gates, 5% OCV and the 33 ps and 30 ps setup
uncertainty were in from placement on. RTL and constraints of ``17ce310``.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - revision B (run 19's synthesis)
     - low-power build
   * - cells
     - 43,926
     - 43,774
   * - clock gates
     - 112
     - 128 (16 SRAM gates)
   * - RVT, LVT, SLVT
     - 91.3%, 4.9%, 3.8%
     - 94.4%, 3.4%, 2.1%

::

    SLACK place l2_clk: 74.8 ps
    SLACK place core_clk: 292.6 ps
    UTILIZATION 49.8%
    STAGE 6_place: 36.0 s, 48386 cells, 8 macros, 3568 taps

First clock tree
----------------

The clock-tree stage set aside the 16 gates' clock pins, built the tree, and
hung the gates on the row buffers in the branch buffers' places, each beside
its SRAM at the height of its pin. With the regular-threshold ``ICGx5`` of the
RTL, the north row's SRAM pins came out late:

::

    CLOCK cts SRAM SS: clock pins 62.1 to 112.2 ps ahead of the register mean
    CLOCK cts SRAM FF: clock pins 27.8 to 77.4 ps ahead of the register mean
    CLOCK an SRAM clock pin is only 27.8 ps ahead at FF, under 45 ps

Revision A's tree put the same pins 54.5 ps ahead at FF. The clock path of
``g_data[0]`` showed 102.4 ps at FF from the north row buffer's output to the
gate's output, against 38.5 ps on the south row. The north row buffer stands
below its row, while the store SRAMs' clock pins are at their top edge, so
the row net ran up the side of every SRAM to its pair of gates. Ten gate
clock pins load that net more than five branch buffers did, and the
regular-threshold gate is slower than the SLVT ``BUFx6f`` it replaced.

We tried three changes on this database, each in a timing session at FF and
SS with the placement estimate:

.. list-table::
   :header-rows: 1

   * - change
     - store SRAM pins ahead at FF
     - store read gate enable at SS
     - return read gate enable at SS
   * - as built
     - 25.5 to 44.5 ps
     - +53.1 ps
     - +46.0 ps
   * - SLVT gates
     - 42.6 ps and up
     - +73.9 ps
     - +74.5 ps
   * - SLVT gates, ``BUFx24`` row buffers
     - 37.1 ps and up
     - +82.2 ps
     - +80.8 ps
   * - SLVT gates, row buffers level with the pins
     - 65.5 ps and up
     - +64.8 ps
     - +73.3 ps

The larger row buffer loads the port net and makes every gate later. The
SLVT gate also has a smaller setup (37.2 ps at SS), which is why the enables
gain. We took the last line: the clock-tree stage swaps each SRAM gate for the
SLVT cell when it places it, and in a gated build puts each row buffer at the
mean height of its row's clock pins (``e135dcd``).

Second clock tree
-----------------

::

    SLACK cts l2_clk: 36.9 ps
    HOLD cts: 9.4 ps at u_request_fifo.g_entry[7].word_q[170]$_DFF_P_/SI
    CLOCK cts SRAM SS: clock pins 121.7 to 141.0 ps ahead of the register mean
    CLOCK cts SRAM FF: clock pins 65.9 to 88.5 ps ahead of the register mean
    CLOCK cts core_clk FF: mean 172.0 ps, 226 port registers from -0.7 to +9.2 ps

The family report after the tree, at SS with the placement estimate and
propagated clocks:

.. list-table::
   :header-rows: 1
   :widths: 18 10 40 32

   * - family
     - slack
     - worst path
     - fix chosen
   * - store write gate
     - +543.0 ps
     - ``write_valid_q`` to ``g_data[0]`` write gate
     - none
   * - store read gate
     - +43.4 ps
     - ``u_request_stage.g_copy[1].granule_q[25]``, the compare, the AND tree,
       the merge and the drain grant, to ``g_data[1]`` read gate, whose clock
       pin is 207 ps ahead of the launching flop at SS
     - exact enable kept, with the grade's patch in; the store SRAMs' advance
       is not cut and no superset is formed, since the routed figure is
       expected higher
   * - return write gate
     - +583.0 ps
     - ``u_return_path.valid_q`` to ``u_line_check`` write gate
     - none
   * - return read gate
     - +62.5 ps
     - ``u_return_path.select_tag_q[3]`` to ``u_line_high`` read gate
     - exact enable kept
   * - gather loop
     - +46.2 ps
     - ``g_copy[1].granule_q[25]`` to ``open_q[33]``
     - none; no reserve is kept
   * - store SRAM inputs
     - +41.5 ps
     - ``g_copy[1].granule_q[25]`` to ``g_data[0]`` ``ren_in``
     - none
   * - return SRAM inputs
     - +36.9 ps
     - ``select_tag_q[3]`` to ``u_line_check`` ``raddr_in[3]``
     - none
   * - SEC-DED return
     - +100.5 ps
     - ``u_line_high`` ``rdata_out[59]`` to ``core_ret_ue``
     - none
   * - FIFO storage into ``l2_clk``, 800 ps bound
     - +41.7 ps
     - ``g_entry[5].word_q[209]`` to ``u_owed_record.live_q[29]``
     - none

Every family was positive with the exact enables, so the recovery order of the
plan stopped at its first step, the grade's patch. The core-side port
registers sit within 9.2 ps of their clock's mean at FF (review RL-3).

What was not checked
--------------------

The trial was judged on the placement estimate. Hold into the SRAMs and the
slew at the gated pins were read from the stage logs, not from the project's
checks, which were extended for the gates in the same session.
