Elder-L2IF verification
=======================

Elder-L2IF is verified at its ports. The testbench plays the core and the L2,
drives the RTL and the reference model with the same inputs, compares them in
every cycle, and checks the outcome of every request by itself. Two protocol
models checked the ordering rules before the queue RTL existed, and each of
their counterexamples is now a testbench case. A few benches of our own cover
what the testbench cannot see: scan shift on the placed netlist, a start from
an unknown state, and the latency from the FIFO read to the L2 port.

Approach
--------

Reference model
  The model follows the Elder-L2IF interface specification cycle by cycle at
  every port of the L2 domain, with the FIFO crossing modelled for the clock
  periods that the testbench uses. The testbench compares every output of the
  core return port, the L2 request port and ``scan_out`` at each falling edge
  of ``l2_clk``, and ``core_req_ready`` at each falling edge of ``core_clk``,
  from the end of the power-up reset to the end of the run. A difference, or
  an unknown ``valid``, fails the run in that cycle.

End-to-end checks
  The responders keep their own account of each request and need no model:

  * Each request at the L2 port is the oldest accepted request that may go,
    field by field. A store-queue entry carries the merge of its gathered
    stores with the younger bytes winning, zero where no byte is enabled, in
    two beats on consecutive cycles.
  * A load leaves only after every older overlapping store is popped and every
    older sync of its thread is acknowledged. A store leaves only after every
    older overlapping load has its whole line, and a sync only after every
    older load of its thread. No entry of a thread leaves while its sync waits
    for the acknowledge.
  * Neither kind of request exceeds its 16 credits, and every credit is back
    at the end.
  * The L2 keeps a memory image that stores update in arrival order and loads
    read. Every beat at the core port equals the beat that the L2 sent after
    correction by the testbench's own SEC-DED decoder, arrives once, and
    carries the right thread, critical flag and error flags. Lost beats are
    accepted only for tags that were live at an L2 reset.
  * A stcx is sent only when its reservation can still hold, its result at the
    core is the L2's, and a fail without sending is accepted only when the
    reservation was not certain. A sync-done return comes only after the
    acknowledge.
  * No transfer reaches the core in the third cycle after ``core_ret_stall``
    rises, and none appears at the L2-side ports while the L2 domain is in
    reset.
  * A run ends with nothing owed, and a run that makes no progress for 4,000
    cycles fails.

Exact cycles
  Where a protocol-model case names the cycle in which a request is compared,
  the run sets the core clock to the L2 period, 0.3 ns after each L2 edge.
  Every request then crosses the FIFO in the same number of cycles, which a
  lone load measures against its specified port timing (at the port three
  cycles after its compare). The case then places its requests and the L2's
  answers in the named cycles and checks the cycles of the outcome at the
  ports.

Protocol models
  The message model and the pipeline model (see Protocol models) run with
  ``make model``, outside CI. Each of their 20 counterexample cases is a case
  in the testbench, labelled in the test code with its number. Cases 8, 9, 11
  and 12 are obligations of the core or the L2, and are checked as far as the
  ports show them. Case 14 is the model's own check of an unexpected message,
  and its counterpart at the ports is that the unit keeps the two kinds of pop
  apart.

Runs
----

``make test`` builds the testbench with Verilator (about 50 s) and runs the 12
runs on 4 threads. Together they take about 10 s of simulator time, within the
40 s that sign-off allows. Lengths are in ``l2_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 44 14 16 12

   * - run
     - covers
     - review findings
     - protocol-model cases
     - cycles
   * - ``workload``
     - throughput windows (below), then a realistic mix with stalls and
       back-invalidates for the power activity
     -
     -
     - 12,965
   * - ``random_1``, ``random_2``
     - 12 phases each of random traffic, L2 timing, stalls, invalidates,
       configuration packets, ECC errors and core clocks of 1.0, 2.0 and
       3.7 ns
     -
     -
     - 16,098 and 16,508
   * - ``core_reset``
     - core reset with 0 to 8 requests in the FIFO, with ``core_clk`` stopped,
       with a pulse shorter than a core cycle, orphans and their tags reused,
       first request after the release
     - DR-2, DR-5, SR-5
     -
     - 19,546
   * - ``l2_reset``
     - L2 reset in mid-traffic with beats, a stcx and a sync owed, store queue
       and FIFO full, a configuration packet in the first cycle after release
     - DR-2, DR-4, SR-4, SR-6
     -
     - 4,799
   * - ``ecc``
     - every single-bit error position, double and triple errors, then
       random errors under traffic
     -
     -
     - 1,773
   * - ``config``
     - gathering on and off, per-thread disables, watermarks 0 to 127,
       packets landing on compares
     - DR-1
     -
     - 5,948
   * - ``atomics``
     - reservation rules, back-invalidates swept across the stcx and the
       larx, results held through a 20-cycle stall with an invalidate every
       cycle
     - DR-3, SR-2
     - 8, 9, 10
     - 3,439
   * - ``barriers``
     - every barrier code: message passing, waiting for older loads, holding
       younger loads, acknowledge in the compare cycle of a load, a HWSYNC
       and a stcx of one thread back to back in both orders (the testbench's
       L2 decodes the header beat alone, with ``l2_req_hwsync``)
     - DR-8, RV-1
     - 4, 5, 20
     - 3,768
   * - ``limits``
     - store queue, FIFO, both credit counts and all 32 tags full, a 700-cycle
       stall, slow pops
     -
     -
     - 6,197
   * - ``directed``
     - lone requests within the latency limit, open entries below the
       watermark, completions and pops in the compare cycle, gathers in the
       write and drain cycles, every store-queue entry
     - DR-1, DR-6, DR-7, SR-2
     - 1 to 7, 10 to 19
     - 4,264
   * - ``starvation``
     - a load behind stores above the watermark, a stcx result behind a
       stream of beats
     - SR-1, SR-3
     -
     - 1,694

DR-9 and DR-10 concern the clock tree and the routed slack, and are covered by
the routed runs' records, not by the testbench.

Revision B
~~~~~~~~~~

``make eco-test`` builds the testbench from the revision B copy under
``build/eco/src`` and runs revision A's 12 runs and four more. Revision B's
sign-off configuration runs the four as an extra bench beside the twelve.
Each of the four checks the L2 request port directly (entry contents and the
cycle of each send) as well as comparing with the model, and each fails on the
revision A RTL, with the revision B model and with the revision A model.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - run
     - covers
     - review findings
   * - ``aging``
     - 150 stores to one granule, eight entries sent while the stream runs at
       one every 18 cycles, with their contents and port cycles; two
       interleaved streams; 60 bursts of mixed traffic that age entries
     - RB-1, RB-4
   * - ``aging_boundary``
     - streams of 15, 16, 17 and 18 merging cycles; a store in the 16th
       counted cycle, in the first aged cycle and in the one after; entries
       held by a load or a sync while they age
     -
   * - ``aging_reset``
     - an L2 reset in mid-count; a core reset in mid-count (a store in the
       16th counted cycle after it gathers, one in the next allocates); an
       entry aged before a core reset gathers again and ages again; L2
       resets under traffic that ages entries
     - RB-2
   * - ``aging_config``
     - a thread with gathering disabled (one entry per store), a stream of
       another thread behind it, and disable and enable packets during a
       stream
     - RB-6

Revision A's twelve runs never make an entry age: the revision B RTL passes
them with the revision A model as well. Only the four runs above cover the
rule.

Throughput
----------

The workload run measures each figure over a window of 2,400 cycles after 400
cycles of warm-up, with the core clock at 1.0 GHz and an L2 that pops within 1
to 4 cycles. The run fails unless the L2 returned a beat in at least 99 of
every 100 cycles of the return window.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - figure
     - definition
     - target
     - measured
   * - ``request_rate_pct``
     - core requests taken per 100 cycles, from a stream of 16-byte store
       pairs that gather
     - 100
     - 100.00
   * - ``drain_rate_pct``
     - twice the store entries sent per 100 cycles, with stores to distinct
       granules so that the drain is the bottleneck
     - 100
     - 100.00
   * - ``return_rate_pct``
     - beats at the core port per 100 cycles, with the L2 returning a beat
       every cycle and no stall
     - 100
     - 100.00
   * - ``crit_return_cycles``
     - worst delay from a critical beat at the L2 return port to the core
       port, unstalled
     - at most 4
     - 4

Mutants and coverage
--------------------

These are the figures of the sign-off coverage and mutant checks of release
1.7's run (run 46), on the RTL of ``rtl/`` and, for revision B, that RTL with
the patches of ``eco/``.

* Revision A: mutants 29 of 30 caught over all modules and 20 of 20 in control
  logic; lines 100% (488 of 488) and branches 100% (195 of 195) by the 12
  runs.
* Revision B: mutants 29 of 30 and 20 of 20; lines 100% (495 of 495) and
  branches 100% (199 of 199) by the 16 runs.
* Both exclude the find-first tree's branch past the end of the vector. Every
  instance of that tree is 16, 64, 128 or 256 wide, so no input reaches it. The
  reset synchronizer's test-mode bypass is plain logic and has no branch. No
  functional run sets ``test_mode``, so the scan-shift bench, on the routed
  netlist, is the only run with it set.

Mutant 13 survives on both revisions. It inverts the read clock of store-data
SRAM 0, so the read comes half a cycle early. The early read returns the same
data, because no grant or write of that row can occur in the cycle after a
store grant. We list it as a known weakness of the testbench and do not
exclude it.

In run 17, mutant 97 of the control draw (entry 22's full term stuck at 1)
survived: every merge closed that entry, and the directed run's walk over all
entries used pairs of stores, which never need an entry open after its merge.
The walk now gathers three stores into every entry, and the release run
catches it.

Our own benches
---------------

Each bench has a selftest that gives it a bad input and must see it fail.

.. list-table::
   :header-rows: 1
   :widths: 16 40 28 16

   * - bench
     - what it does
     - selftest
     - last result
   * - scan shift (``make scan-sim``)
     - the placed netlist in the simulator, both clocks on one 100 MHz
       clock, LFSR patterns shifted through all 16 chains. Every stage is
       checked against the chain file in the last 32 edges, and each chain's
       length is measured at its ``scan_out``.
     - two neighbouring stages of chain 5 swapped (found only by the stage
       check), and one stage bypassed (length 813 at ``scan_out``)
     - pass, 13,336 stages on revision A and 13,341 on revision B (run 46)
   * - four-state (``make xprop-sim``)
     - the RTL from an unknown state, both resets released together, 600
       cycles of loads, stores and syncs. No ``valid`` or ``core_req_ready``,
       and no kind, tag, thread or beat of a valid transfer, may be unknown
       from the sixth edge after the release.
     - the load credit count without its reset must give an unknown
       ``l2_req_valid``
     - pass, 86 requests, 131 L2 request beats, 146 core returns
   * - latency (``make latency-sim``)
     - lone loads and stores, three each, from the FIFO read to the L2 port,
       against the specification's limit of 6 cycles
     - a limit of 3 cycles, which every request misses
     - load 4, store 5
   * - core return port and reset edges (``make returns-sim``, and
       ``make returns-sim-configs`` on the other five configurations' RTL)
     - two streams that fill the core return port, checking every beat and
       stcx result against the Selection bounds (8,448 and 4,616 cycles), and
       two reset-edge runs that force one register group to see an assertion
       an edge after another: the core port register against the owed record
       in both orders, and the FIFO read pointer against its synchronizer and
       the late core reset. A fifth run leaves tag 31's line after its
       critical beat 0 and then loads tag 0 up to 3,000 times, each line
       ending with a critical beat 3, with the stall low for one selection
       per beat of tag 0. A sixth run, from a fixed seed, loads random free
       tags from random threads beside a larx and stcx loop on each thread,
       returns each line's beats in any order with at most one critical, and
       holds the stall high in 0 to 97% of cycles, 40,000 cycles in all; it
       passes on ``1812ca0``'s RTL too, so it shows the bounds in mixed
       traffic, not the fault that the fifth finds. In every run, every beat
       must reach the core once, no request may reach the L2 twice, and no
       ready beat may be passed by more than 127 selections of other beats
       (the Selection paragraph's 128 selections of its class).
     - the pre-repair RTL of ``6253d30`` with its own force map, on which
       each bench must fail for its fault, and the RTL of ``1812ca0``, on
       which the fifth must fail both bounds (``make
       returns-sim-selftest``)
     - pass on all six configurations' RTL, largest waits 132 cycles for a
       beat and 1,999 for a result (run 46); the selftest sees each bench
       fail
   * - scan-port assertion (``make test-selftest``)
     - every testbench run asserts that ``scan_en`` and ``test_mode`` stay
       low, which the functional mode's multicycle paths on the scan ports
       rely on
     - a copy of the testbench with ``scan_en`` high must stop on the
       assertion
     - stops on the assertion

The low-power build
-------------------

The build runs the locked testbench's 16 runs on its own RTL (``make
lp-test``, and sign-off's bench group). Its own benches are in
``tests/lp`` and run by ``make lp-bench``, with mutants in ``make
lp-bench-selftest``.

.. list-table::
   :header-rows: 1
   :widths: 18 40 26 16

   * - run
     - what it does
     - caught in the selftest
     - last result
   * - directed first reads (``lp_store_first_read``,
       ``lp_return_first_read``, ``lp_stall_release``)
     - on the locked environment, every port compared with the model in
       every cycle. A lone store into an idle queue is granted while its
       entry is open, after gaps of 1 to 33 cycles and on every thread. The
       first beat after a quiet return path reaches the core port 4 cycles
       after the L2 port, and beats held by a stall leave 4 cycles after the
       release.
     - gates stuck closed, a store read gate that opens only for complete
       entries, a return read gate a cycle late
     - pass, 74 grants, 168 beats and 21 releases checked to the cycle
   * - clock edges (workload, two random runs, and the directed runs)
     - bound into the SRAM wrappers. At each of the 16 ports, with
       ``scan_en`` low, an edge in every cycle whose port enable is set,
       none in a cycle whose gate enable is clear, and the edge rates
       printed
     - gates stuck open or closed, and the two enables above; two correct
       superset enables must pass
     - pass, rates 37.48 and 26.61 (store write and read), 37.88 (return)
       per 100 cycles
   * - ``scan_en`` hold (``lp_scan_hold``)
     - ``scan_en`` and ``test_mode`` high for 64 cycles after the compared
       traffic, an edge at all 16 pins in every such cycle
     - the gates' test enable tied low at a gate and at a wrapper
     - pass, 64 edges at every pin
   * - register-file pins (workload, and in sign-off beside the directed
       and random runs)
     - bound into the register-file models, which sign-off's flattened
       mutants keep. No clock edge at a pin whose enable is low. This holds
       only while each gate enable is its port enable exactly.
     - a store write gate and a return read gate stuck open
     - pass

The scan hold top drives the scan ports from a process, which the sign-off
simulator does not settle, so it runs under make only. The clock-edge bench
binds into the SRAM wrappers, which are gone in sign-off's flattened mutants,
so sign-off's mutants rest on the register-file pin check and the benches.

Revision C
----------

Revision C adds the invalidate granule to the low-power build, as the
Elder-L2IF interface specification describes it under Revision C. The bit is
``data[24]`` of the configuration packet, held in ``inv_granule_q`` of the
configuration block, cleared by the L2 reset and used from the second cycle
after the packet, like the other configuration registers. While it is set,
bit 0 of the back-invalidate's line (``l2_stat_inv_addr[0]``, ``ra[6]``)
compares equal in the five back-invalidate compares of the reservation block:
one for each thread's reservation and one for the stcx in the compare stage.
The RTL, model and testbench changes are the patches in ``eco/revc``, and
``make revc-src`` applies them to a copy of the low-power build's sources in
``build/revc/src``.

The testbench's own reservation tracking learns the rule too (RC-1). The
released random and configuration runs build their packets from random bits,
so about half of the packets set ``data[24]``, and the released testbench then
expects a reservation to survive a back-invalidate of its other half. The
patched testbench records the bit of every packet it sends and, while the bit
is set, counts a back-invalidate against both halves of its 128-byte line. A
back-invalidate driven in the same cycle as a packet is applied in the packet's
cycle and sees the value from before the packet, and one driven a cycle later
is the first to see the new value. On revision C's RTL and model,
9 of 40 further random seeds (3 to 42) stopped on the released testbench with
``stcx ... failed its check with its reservation held``, and all 40 passed on
the patched one.

``make revc-test`` runs revision A's 12 runs and revision B's four on revision
C's RTL, model and testbench, with the released random packets. ``make
revc-bench`` runs the seven directed runs below with the simulator, first on
revision C's RTL, where each must pass, and then on the low-power build's RTL
with revision C's model and testbench, where each must fail on a testbench
error. Every directed run sets the bit before its cases unless stated.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - cases
   * - ``revc_inv_other_half``
     - on each thread and each half, a back-invalidate of the other half and
       of the same half clears the reservation, and one of the next 128-byte
       line does not. Another thread's store to the other half leaves the
       reservation, and a stcx to the other half fails its check. Four
       reservations on both halves are cleared by one back-invalidate of
       either half.
   * - ``revc_stcx_same_cycle``
     - exact cycles, with the stcx compared in cycle *c* and the
       back-invalidate applied in *c-1*, *c* or *c+1*. Of the same half, it
       fails the stcx in *c* and lets it pass in *c+1*, which places *c*. Of
       the other half, it fails the stcx in *c-1* and *c* and lets it pass in
       *c+1*. Threads 0 to 3, both halves.
   * - ``revc_larx_same_cycle``
     - exact cycles, with a LARX compared in *c*. A back-invalidate of either
       half in *c*, or of the other half in *c-1*, leaves the reservation
       set, and one in *c+1* clears it.
   * - ``revc_bit_toggle``
     - with the bit clear a back-invalidate of the other half leaves the
       reservation. The bit set while a reservation is held, then cleared
       while one is held. Packets that set, keep or clear the bit, each with a
       back-invalidate of the other half in the same cycle, which sees the
       value from before the packet.
   * - ``revc_reset``
     - an L2 reset with the bit set and a reservation held. After it, a
       back-invalidate of the other half leaves each thread's new
       reservation, until a packet sets the bit again.
   * - ``revc_inv_after_packet``
     - the bit is clear at the start. On each thread, with a reservation
       held, six packets in turn, each with a back-invalidate of the other
       half. For a packet applied in *t*, a back-invalidate applied in *t+1*
       sees the new value, so after the packet that clears the bit the
       reservation holds, and after the one that sets it the reservation is
       cleared. A back-invalidate applied in *t* sees the old value and gives
       the opposite outcome. Packets that keep the bit set or clear are
       included.
   * - ``revc_inv_stcx_after_packet``
     - exact cycles, with the core clock locked to the L2 clock. On each
       thread, with a reservation held, five packets in turn (sets the bit,
       keeps it set and clears it, each with a back-invalidate of the other
       half a cycle later, and sets or clears it with one in the same cycle),
       each with the stcx compared a cycle before the back-invalidate, in its
       cycle or a cycle after. 60 cases in all.

In ``revc_bit_toggle`` and ``revc_inv_after_packet`` the testbench records the
cycles in which it drives each packet and back-invalidate, and fails the run
when the back-invalidate is not driven in the packet's cycle or exactly one
cycle later, as the case requires. Both inputs are registered once before they
are applied, so the drive cycles give the apply cycles. A copy of the
testbench that drove the same-cycle back-invalidate a cycle late stopped on
``thread 0, invalidate with the packet that sets the granule: back-invalidate
driven 0 cycles after the packet (driven 146, packet 145)``.

The mutants of ``make revc-bench-selftest`` are sed edits of a copy of
revision C's RTL. Each must fail every run listed for it on a testbench error.

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - mutant
     - edit
     - caught by (first error)
   * - ``stuck_0``
     - ``inv_granule`` tied to 0
     - all six directed runs (``inv_other_half`` in cycle 46)
   * - ``stuck_1``
     - ``inv_granule`` tied to 1
     - ``bit_toggle`` (45), ``reset`` (108) and the released ``atomics``
       run (279, back-invalidate of the next line)
   * - ``no_reset``
     - the L2 reset keeps ``inv_granule_q``
     - ``reset`` (108)
   * - ``no_packet``
     - ``inv_granule_q`` loads ``data[24]`` in every cycle
     - ``inv_other_half`` (46), ``bit_toggle`` (45)
   * - ``early``
     - the granule taken in the packet's own cycle
     - ``bit_toggle`` (157), ``inv_after_packet`` (45),
       ``inv_stcx_after_packet`` (456)
   * - ``late``
     - a further register between ``inv_granule_q`` and ``inv_granule``
     - ``inv_after_packet`` (86), ``inv_stcx_after_packet`` (327)
   * - ``thread_only``
     - bit 0 ignored in the thread compares only
     - ``stcx_same_cycle`` (159)
   * - ``stcx_only``
     - bit 0 ignored in the stcx compare only
     - ``inv_other_half`` (46), ``larx_same_cycle`` (269), ``bit_toggle``
       (87), ``reset`` (46)
   * - ``wrong_bit``
     - the granule loaded from ``data[25]``
     - ``inv_other_half`` (46), ``bit_toggle`` (87)
   * - ``wide_line``
     - the granule applied to the reservation's line match as well
     - ``inv_other_half`` (142)

Every first error is a model mismatch at the core return port, and the
testbench's own stcx check reports ``no_reset``, ``early`` and ``late`` as
well. The ``late`` mutant passes the other five directed runs, because none of
them drives a back-invalidate in the cycle after a packet. Run by hand,
``revc_inv_after_packet`` also fails on ``stuck_1``, ``no_packet``,
``stcx_only`` and ``wrong_bit``, and passes on ``no_reset``, ``thread_only``
and ``wide_line``. We also
ran the directed runs by hand on the low-power build's RTL with the low-power
build's model, where no model difference can occur. Each run stopped on its own
expectation, for example ``thread 0, other half in the compare cycle: stcx not
sent``.

We measured these results on the working tree over ``3d178aa``, with the
patches of ``eco/revc`` applied to the low-power build of that commit. The
Verilator build of ``make revc-test`` found its outputs unchanged from an
earlier run on the same sources, which rebuilt it and took 61 s in all.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - command
     - result
     - wall time
   * - ``make revc-src``
     - three patches applied
     - 1 s
   * - ``make revc-test``
     - 16 of 16 runs pass
     - 5 s
   * - ``make revc-bench``
     - 6 of 6 pass on revision C (558 to 1,549 cycles, 905 for
       ``revc_inv_after_packet``), 6 of 6 fail on the low-power build's RTL
       (``revc_inv_after_packet`` in cycle 125)
     - 13 s
   * - ``make revc-bench-selftest``
     - 10 of 10 mutants caught
     - 28 s

The six directed runs also pass in Verilator, run by hand with the testbench
that ``make revc-test`` builds (0.06 to 0.16 s each). They are not in revision C's design
file, which keeps the low-power build's 12 runs. No directed run combines the
bit with a core reset, and all of these runs are on the RTL, not on the ECO
netlist.

``revc_inv_stcx_after_packet`` closes the gap that release 1.3 listed: a
back-invalidate in the cycle after a packet that sets the bit, while a stcx
is compared. It lives in a test file of its own,
``tests/revc/revc_inv_stcx_after_packet.sv``, a package whose class extends
the released test class. Its run takes a copy of the released top in which
only the declaration of the bench names that class, and make checks that
exactly one line differs. On the low-power build's RTL it stops on
``[327] ERROR mismatch core_ret_valid dut=0 model=1``, in the case of thread
0 with the stcx compared in the back-invalidate's cycle, a cycle after the
packet that sets the bit, and the ``late`` mutant stops on the same line. It
also catches ``stuck_0``, ``stuck_1``, ``no_packet``, ``thread_only``,
``stcx_only`` and ``wrong_bit`` run by hand, and passes on ``no_reset`` and
``wide_line``. It runs with the simulator only (seed 1, one 128-byte line)
and is not in revision C's sign-off configuration, whose benches take the
released top. The six cases with the stcx compared a cycle before the
back-invalidate and nothing cleared pass on every RTL and only place the
cycles.

The compact build
-----------------

The compact build's RTL is revision C's, so it is judged by the same runs.
``make compact-test`` runs revision A's 12 runs and revision B's four on its
RTL with revision C's model and testbench, ``make compact-bench`` runs the
seven directed runs of revision C, each of which must pass, and ``make
compact-lp-bench`` runs the low-power build's 11 bench runs. All 34 passed
on the RTL of ``6a711ee`` (run 33). Sign-off's bench group on
``signoff/elder_l2if_compact.toml`` runs revision A's 12 runs, revision B's
four, revision C's six directed runs on the released top and the low-power
build's directed and pin-check runs, and its mutants and coverage.

Checks of the release run
-------------------------

From release 1.5 ``make signoff`` runs, after each configuration's checks,
the selftests of every project check and the benches' mutants on that
configuration's layout, netlist and RTL (``make selftests`` and the ``eco-``,
``grade-``, ``lp-``, ``revc-`` and ``compact-`` targets), so each release run
shows every check failing on its bad input. Each configuration's timing
models are then compared with its flat timing (``make model-compare``), and
the selftest of the comparison rejects a model with one arc 10 ps late and
the wrong corner's model. The compact build adds three checks of its own, each
with its selftests:

.. list-table::
   :header-rows: 1

   * - check
     - passes when
     - selftests, each of which must fail
   * - ``make compact-spares``
     - 24 grid clusters of 22 cells and 48 flops, every placed cell within
       21 um of one, 36 loop clusters each with the six loop kinds and both
       ties, and each of the 2,327 loop endpoints within 12 um (Manhattan)
       of a spare of each kind
     - a grid cluster dropped, a grid cell dropped, the loop cluster
       ``spare_loop_2`` (which the reach needs) dropped, a loop cell dropped
   * - ``make compact-spare-cost``
     - no spare cell spliced before the 40 endpoints of longest detour and
       the 40 of least slack after the predicted cost costs more than 60 ps
       at any load of the spliced net
     - only the grid's spares offered (must fail), and a 200 ps limit (must
       pass)
   * - the pending verdict of ``signoff/pending``
     - a listed check that fails stays within its listed bounds and ran to
       its end
     - a log with a worse figure than the bounds

The cost check fails on the compact layout (run 48) and is listed in
``signoff/pending`` as ``compact_spare_cost``, so its failure is printed as
open and does not fail ``make signoff`` while its figures stay within the
listed bounds.

Each selftest prints the lines that its check gave on the faulty input under
its own ``selftest NAME: rejected`` line, each marked ``expected on the
faulty input:``, so that they are not read as the run's failures, and the
run ends with each configuration's sign-off verdict, each status and each
listed miss. Run 48 (``make signoff`` of ``adb6d8e`` on release 1.7's
layouts) ran all of these on the six layouts and printed 118
``SELFTEST PASS`` lines. Every selftest of the layout checks rejected its
fault on all six. The low-power build's bench caught its 15 mutants and
revision C's its 10 on each configuration that runs them, the spare reach
check passed on the compact build's 36 loop clusters, the cost check stayed
open within its bounds, and every model comparison and its selftest passed.

Revision C's equivalence job reads a copy of the routed netlist in which the
granule's spare flop bears the RTL register's name, and in which each
register that the base's synthesis keeps under another instance name than
revision C's synthesis bears revision C's (six on release 1.7's layouts,
``u_store_queue.write_index_q[0]`` to ``[5]``), since the checker pairs
registers by name. The copy stops where an instance to rename is not in the
netlist exactly once, where revision C's name is already taken, or where the
two records keep a register at different pins or polarities, and ``make
revc-lec-names-selftest`` feeds it a record that the netlist does not match. On the copy the job
proves the netlist equal to revision C's RTL (runs 47 and 48).

Not verified
------------

* Metastability. The model and the testbench take each synchronizer as two
  ideal flops, and the testbench moves reset pins at least 60 ps away from
  clock edges so that the RTL and the model resolve them alike. The crossing
  itself is held by the constraints and the sign-off crossing check.
* Clock-gating glitches. Clock gates are simulated as cell models without
  timing, and their enables are left to static timing.
* Gate-level timing simulation. None is run. The sign-off gate simulation is
  zero-delay.
* The core's obligations beyond the ports. The testbench shows that a stcx
  passed by the unit can be failed by the L2 and that the fail reaches the
  core (cases 8 and 9), that a store can leave before the core has the beats
  of an older load (case 11), and that a back-invalidate can reach the core
  before the beats of its line (case 12). What the core then does with the
  line is not checked.
* Revision B under a core reset with random traffic. The testbench cannot
  tell which requests a core reset drops from the FIFO, so the core-reset
  cases of the age count are directed only, and no run combines an aged entry
  closed by a load, a stcx, a sync or a packet with a later core reset
  (RB-7).
