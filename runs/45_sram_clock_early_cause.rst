Run 45: the cause of the sram_clock_early miss, on release 1.7's layouts
========================================================================

``make signoff SIGNOFF_PAIR_JOBS="7 --record"`` on a clean clone of
``0939ba9``, whose flow, RTL and checks are those of ``c3483ca`` (run 44),
into an empty folder. All six configurations were laid out in 34 minutes.
The run was stopped 10 minutes into the sign-off of revisions A and B, once
the mend below had landed, so that the release run (run 46) would take the
mended selftest. Its layouts served for the analysis and the trials below.

The layouts are run 44's. The loop check on revision A gave the same
105.0 ps at the gather endpoints, 77.6 ps through the gather term and
65.6 ps at the SRAM inputs, and the compact build's spare map written from
its routed DEF is byte for byte run 44's.

Cause
-----

The selftest times the faulty layout with ``CHECK_SPEF`` empty. On a routed
database the loop check then extracts the parasitics from the routing; it
falls back to placement estimates only on an unrouted one. Extraction of
revision A's unfaulted layout gives 77.6 ps through the gather term, the
figure that the routed SPEF gives, so the estimates are not the cause.

The fault moved the three read clock pins of the load-return SRAMs onto the
``l2_clk`` port net. The worst path through the gather term runs from
``u_request_stage.g_copy[0].granule_q[26]`` to the read enable of
store-data SRAM 0 (``u_store_queue.g_data[0].u_data.u_macro/ren_in``),
whose clock the fault leaves on the tree. The three SRAM pins load the
port, behind the constraints' ``BUFx4`` driving cell, and the derated
launch and capture paths take the slower root unequally::

    unfaulted   2   17.8   80.5   28.3   28.3 ^ l2_clk (in)
    faulty      5   92.8  357.5  160.5  160.5 ^ l2_clk (in)

.. list-table:: Revision A, the gather term's worst path, extracted (ps)
   :header-rows: 1

   * - figure
     - unfaulted
     - three pins on the port net
   * - load on the port net (fF)
     - 17.8
     - 92.8
   * - slew at the port
     - 80.5
     - 357.5
   * - launch clock at ``granule_q[26]``
     - 295.1
     - 447.4
   * - capture clock at the SRAM's ``rclk``, from the edge
     - 129.6
     - 258.8
   * - slack
     - 77.6
     - 54.5

The launch moved 23.1 ps more than the capture, which took the gather term
below the 60 ps reserve (on revision B, 38.4 to 15.3 ps against 16 ps, run
44). The fault was not confined to the SRAM inputs that it is meant to
break, so the selftest's expectation stands and the fault was wrong. The
other four configurations passed in run 44. On them the worst paths from
the term's registers and from the compare end at registers
(``u_store_queue.write_index_q[2]`` on the grade,
``u_arbiter.load_credit_q[2]`` on the base and revision C,
``u_store_queue.open_q[27]`` on the compact build, in the trials below),
whose clocks stay on the tree.

Mend
----

In ``370e20f`` each moved pin hangs on a ``BUFx12f`` of its own whose
input is on the port net. The port then carries three buffer inputs
(22.7 fF), and the SRAM pins are still clocked ahead of the whole tree.
``make checks-selftest`` ran at ``370e20f`` with each configuration's
check settings on run 45's layouts, into a folder of its own. All nine
selftests of the layout checks rejected their faults on all six, and the
loop check failed on the SRAM inputs alone::

    selftest sram_clock_early: rejected
    CHECK loop_slack FAIL 105.0 ps worst gather slack at SS (reserve 60 ps), ... 72.4 ps through the gather term to any endpoint; extracted, propagated clocks; -42.4 ps worst at SRAM inputs (limit 0 ps), 22 of 898 timed below, 244 untimed all tied; below: SRAM inputs

.. list-table:: The loop check on the sram_clock_early fault, mended (ps)
   :header-rows: 1

   * - configuration
     - gather term (reserve)
     - SRAM inputs
   * - revision A
     - 72.4 (60)
     - -42.4
   * - revision B
     - 33.2 (16)
     - -42.5
   * - the grade
     - 44.7 (0)
     - -55.4
   * - the base
     - 73.8 (60)
     - -37.4
   * - revision C
     - 73.8 (60)
     - -37.5
   * - the compact build
     - 73.6 (60)
     - -29.0

On revisions A and B the gather term still loses 5.2 ps to the buffers'
inputs on the port net, and keeps 12.4 and 17.2 ps above its reserve. The
SRAM gate enables of the three gated builds lose about 5 ps the same way
(78.2 ps against 83.3 ps on the base).

Beside the run
--------------

The released testbench's core reset run passed every seed from 1 to 120 on
the RTL of ``a2e73a7`` (release 1.7's), with the simulator build of
``make test``.

Not done
--------

Sign-off, the project checks, the other selftests, the benches and the
model comparisons did not run on these layouts. Run 46 ran them all.
