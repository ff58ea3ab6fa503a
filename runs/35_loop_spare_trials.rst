Run 35: loop spares, the figures before and three trials at global route
========================================================================

The new reach and cost checks were first run on release 1.4's compact layout
(the routed DEF and database of run 33, rebuilt byte for byte by run 34). The
loop clusters were then tried three times through global route in a folder of
their own, each from synthesis with the same RTL and settings but for the
spare stage. Trials 1 and 2 used states of ``flow/loop_spares.tcl`` and
``flow/compact_settings.tcl`` that were not committed; their settings are
given below. Trial 3 is the flow of ``72ce284``.

Before
------

``scripts/spare_reach.py`` with ``--loop-reach 12`` and ``flow/spare_cost.tcl``
(rank 10, every spare) on release 1.4's layout::

    SPARE loop clusters 0, 0 cells; all spares 528 of 52117 placed cells (1.01%)
    SPARE FAIL no loop cluster (spare_loop_*) in the DEF
    SPARE FAIL loop reach NAND2 farthest 26.5 um Manhattan (u_store_queue.mask_q[53][13]$_SDFF_PP0_), 1174 of 2327 endpoints beyond 12.0 um
    SPARE FAIL loop reach AO22  farthest 26.8 um Manhattan (u_store_queue.mask_q[53][16]$_SDFF_PP0_), 1145 of 2327 endpoints beyond 12.0 um
    COST FAIL 120 splices at 20 endpoints, worst 138.5 ps (NAND2 spare_1_0_nand2x1_1 before u_store_queue.mask_q[36][9]$_SDFF_PP0_/D), 117 above the 60 ps limit

The loop check holds 2,327 pins, not the 150 flops that release 1.4's count of
the stcx cone suggested, because the 2,048 mask flops are gather endpoints.
They spread over 132 by 62 um, most of the core west of the return SRAMs.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - spare stage
     - loop clusters
     - reach, beyond 12 um
     - cost, above 60 ps
     - setup at global route
     - loop at global route (gather, compare to any endpoint)
   * - 1
     - after global placement; NAND2x1, NOR2x2, INVx2, AOI22x1, OAI22x1, AO22x1; cover 9 um of the endpoints the grid misses at 12 um
     - 27, 216 cells
     - not recorded
     - 22 of 72 on loop spares alone, worst 101.1 ps
     - 23.9 ps
     - 63.8 ps, 29.0 ps (fail)
   * - 2
     - as 1, with NAND2x2, INVx3 and AO22x2
     - 27, 216 cells
     - 10 to 13 of 2,327, farthest 19.1 um
     - 37 of 120, worst 77.3 ps
     - 42.8 ps
     - 90.7 ps, 62.5 ps
   * - 3
     - as 2, after the clock tree, drivers of the endpoints to x2
     - 33, 264 cells
     - none, farthest 11.9 um
     - 18 of 120, worst 80.0 ps
     - 24.9 ps
     - 76.4 ps, 69.2 ps

Trial 1's cost check offered only the loop clusters, so endpoints that the
grid covered were spliced from loop clusters 17 to 19 um away. From trial 2
on it offers every spare. Trial 2's reach failed at the entry clock gates,
which the tree stage moved by up to 28 um after the spares were placed
(``g_entry[52]``'s gate from 106.7, 38.1 to 95.0, 54.8 um). Trial 3 places
the clusters after the tree.

A splice path of trial 1 (``mask_q[37][28]``, NAND2x2 about 9 um away, 86.4 ps
before) shows where the cost goes::

    before: 0.6 fF  29.3   47.7  1255.4 v _065946_/Y (NOR2x1_ASAP7_75t_R)
            library setup time -21.4, slack 86.4 ps
    after:  7.8 fF  99.6   92.5  1300.3 v _065946_/Y (NOR2x1_ASAP7_75t_R)
            6.5 fF  76.4   72.2  1372.6 ^ spare_loop_5_nand2x2_0/Y (NAND2x2_ASAP7_75t_R)
            library setup time -43.3, slack -56.8 ps

The endpoint's driver carries the detour wire (about 0.8 fF a micron on
placement estimates), the spare sees its slope, and the flop's setup time
grows with the slope at D. Trial 3 raises the drivers to x2 for that reason.
Across trials the cost at 4 to 6 um was 40 to 57 ps for every kind, and the
costliest splices at 9 to 12 um were the grid's x1 cells.

Trial 3 is the best of the three: reach met, the loop above its reserve at
global route, and the fewest splices above 60 ps. It was taken on to the
rebuilt layout (run 36). The cost check stays open, because 60 ps holds only
within about 6 um and about 100 clusters would be needed at that reach.

Unchecked
---------

Trial 1's reach output was not kept. Its cost check ranked 6 endpoints each
way (72 splices) on the loop clusters alone. A second run on every spare,
ranked 20 deep (240 splices), gave 42 above 60 ps and 89.0 ps at worst.
Trials 2 and 3 ranked 10 deep (120 splices), as the released check does.
