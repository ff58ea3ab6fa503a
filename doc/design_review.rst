Elder-L2IF design review
========================

The plan was reviewed from the requirements and the plan alone, apart from
its writing. Concrete cases were worked through it step by step, in ordinary
traffic, at the limits, across resets and mode changes and against the
budgets, and only faults that could be shown with a failing case were kept. Each finding below was fixed, and each names the test or run
that covers it. The fixes of DR-1 to DR-10 are those of the plan as it now
stands. SR-1 to SR-6 come from a second review of the plan and are settled in
the Elder-L2IF interface specification.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 28 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1 an open store entry below the watermark never drains
     - Watermark 8. Thread 1 writes 4 bytes to a new granule and then only
       loads. The entry stays open at a count of one, and a thread 0 sync
       behind it never leaves. With the watermark above ``SQ_DEPTH``, a queue
       of open entries deadlocks.
     - high
     - The entry at the drain pointer is sent whenever it did not gather in
       that cycle and a credit and the port are free. The watermark only sets
       priority and is clamped to ``SQ_DEPTH``.
     - ``+test=directed`` (lone store, then silence), the message model's
       deadlock check
   * - DR-2 one-sided resets corrupt the request FIFO
     - Both pointers at 5 (Gray 0111) and a core reset zeroes the write
       pointer only. Three bits change at once at the L2 synchronizer, stale
       entries are read, and the FIFO then counts 11 entries. An L2 reset left
       ``core_req_ready`` high into logic in reset.
     - high
     - Both pointers are reset by the core reset alone, so the write side is
       never in reset during an L2 reset, which only blocks reads. SR-4 gives
       the final form of ``core_req_ready``.
     - ``+test=core_reset``, ``+test=l2_reset``
   * - DR-3 forwarding back-invalidates needs unbounded storage
     - ``core_ret_stall`` is held 20 cycles while the L2 sends an invalidate
       every cycle. The status channel has no flow control, so any finite
       queue loses one.
     - high
     - Back-invalidates only clear reservations, and the core takes them from
       the status channel itself. Results are bounded to one of each kind per
       thread.
     - ``+test=atomics``
   * - DR-4 an L2 reset alone leaves the core waiting
     - Load tag 3 is sent and a sync is queued, then ``l2_rst_n`` is low for
       20 cycles. Neither the beats nor the sync completion ever arrive. A
       configuration packet in the first cycle after reset is dropped.
     - high
     - The record of work owed to the core survives an L2 reset and is
       answered after it. The first cycle in which the L2 may send is stated.
     - ``+test=l2_reset``
   * - DR-5 orphaned loads never free their tags
     - Load tag 3 is sent, the core is reset, and the beats are absorbed. The
       core reuses tag 3, which stays live, and the FIFO head blocks every
       thread.
     - high
     - An orphan's tag is freed when its fourth beat is absorbed.
     - ``+test=core_reset``
   * - DR-6 a dependency recorded in the cycle it is released is never
       released
     - The last beat of load tag 7 completes in the cycle in which a store to
       the same line records tag 7. The store and every younger store wait
       forever. A load recording a store entry that pops in the same cycle
       does the same.
     - high
     - Only loads not complete or completing, and stores not popping, are
       recorded. The cycle's pops and completions also clear the entry being
       written.
     - the pipeline model, ``+test=directed``
   * - DR-7 a drain reads an SRAM row before the last gather is written
     - A 16-byte store allocates an entry, the next 16 bytes fill it a cycle
       later, and it is selected the cycle after. The read meets the
       registered write and sends the old upper bytes with their enables set.
     - high
     - A write-pending bit keeps an entry from draining until its SRAM write
       is done.
     - ``+test=directed``, the pipeline model
   * - DR-8 LWSYNC and MBAR were not decoded as barriers
     - Thread 0 stores data and flag to two granules, issues lwsync, and
       stores the flag again, which gathers into the older flag entry. Another
       core reads the new flag with old data.
     - medium
     - Every barrier code of the A2X package is a sync with the same
       sequencing.
     - ``+test=barriers``
   * - DR-9 the early SRAM clock shrinks at FF
     - An advance of 50 ps built at SS is about 26 ps at FF. Hold at a write
       pin is then about +5 ps from a register at the mean, and fails from
       registers clocked early.
     - medium
     - The advance is stated at FF (at least 45 ps), setup into the SRAMs is
       checked at SS, and hold buffers on SRAM inputs are the fallback within
       the instance budget.
     - hold at FF on every SRAM input pin in each routed run's record (a
       project script)
   * - DR-10 the revision B reserve was set at the wrong stage, too small and
       in one place
     - 56 ps of slack at placement loses about 30 ps to the real tree and OCV,
       and the ECO gate costs about 42 ps at SS, leaving -16 ps with the tree
       frozen. The drain pointer rotates, so the term enters every entry's
       gather path.
     - medium
     - At least 60 ps of routed slack at SS on every gather path, a one-hot
       drain pointer in revision A, spare sites and leaf capacity spread over
       the store queue, and an ECO estimate of about 170 instances.
     - the routed loop-slack report of revision A, the instance count of the
       revision B run
   * - SR-1 stores at the watermark starve a load
     - The core keeps the unsent stores at or above the watermark. Stores win
       every arbitration and a load never reaches the L2, so its thread hangs.
     - high
     - A load candidate that has waited 512 cycles wins the next arbitration
       (interface specification, Arbitration).
     - ``+test=starvation``
   * - SR-2 a back-invalidate overtakes the load return
     - The L2 invalidates line A while a load of A is in flight. The
       invalidate reaches the core directly, the beats arrive through the
       SRAM later, and the core installs a stale line.
     - high
     - Settled in the interface specification (L2 return and status). The
       core matches back-invalidates against its outstanding loads and uses,
       but does not install, such a line.
     - the message model's stale-line check, ``+test=atomics``
       (back-invalidates during stalls)
   * - SR-3 stcx results and sync completions starve behind load beats
     - A steady stream of load beats fills every cycle of the core return
       port, and a ready stcx result is never selected.
     - medium
     - A result that has been ready for 512 cycles goes ahead of non-critical
       beats (interface specification, Core return port).
     - ``+test=starvation``
   * - SR-4 an L2 reset drops ``core_req_ready`` asynchronously
     - ``l2_rst_n`` falls just before a ``core_clk`` edge with valid and ready
       high. The core counts the request as taken, but the input register
       does not take it.
     - high
     - ``core_req_ready`` no longer depends on the L2 reset. Logic that
       survives a reset sees it through one more flop.
     - ``+test=l2_reset``
   * - SR-5 the FIFO replays old requests after a core reset
     - ``core_clk`` is stopped or slow while ``core_rst_n`` pulses. The write
       pointer, which resets synchronously, keeps its old value while the L2
       side clears its read pointer, leaves reset and reads the old entries
       again.
     - high
     - The L2 side reads again only after it has seen the core side leave
       reset.
     - ``+test=core_reset`` (stopped and slow core clock)
   * - SR-6 a partly returned load gets more than four beats after an L2
       reset
     - Beats 0 and 2 of tag 5 have reached the core when the L2 is reset.
       After release all four beats are sent as lost beats, six in total.
     - medium
     - The owed record keeps the sent beats of each live tag, and only the
       missing beats are returned as lost beats.
     - ``+test=l2_reset``

Review of the landed revision A
-------------------------------

After the RTL freeze the landed project was reviewed in the same way, against
the A2X package, the specification and the build. RV-1 changes the RTL after
the freeze, so the freeze was declared again with that change.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 28 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - RV-1 the L2 request has no hwsync bit
     - HWSYNC and stcx share the code 101011. An L2 that decodes the header
       beat alone takes a HWSYNC for a stcx and waits for a second beat that
       never comes. The A2L2 request record of the A2X package carries
       hwsync beside ttype for this reason.
     - high
     - ``l2_req_hwsync`` on the east edge, set on the header beat of a HWSYNC
       and 0 on every other beat (interface specification, L2 request port).
     - ``+test=barriers`` (a HWSYNC and a stcx of one thread back to back, in
       both orders), with the testbench's L2 decoding the header beat alone
   * - RV-2 CI does not start from an empty build folder
     - CI linked ``build/`` to a fixed cache folder that outlived each run.
       A make rule that had lost a step could still pass on files that an
       earlier run had left there.
     - medium
     - CI builds into a new empty folder on every run and removes it at the
       end.
     - the CI run of the landing, with its time in the commit message
   * - RV-3 the signed-off run names no worst paths
     - The record of the signed-off run gave slacks but no paths, and said
       that 244 SRAM inputs were untimed without saying which or why. An
       SRAM input driven by logic and left untimed would have hidden a hold
       miss.
     - medium
     - The run record names the worst setup path of each mode at SS and the
       worst hold path at FF. The SRAM check now fails on any untimed SRAM
       input that is not tied, and lists the tied ones.
     - the record of the final revision A run, the SRAM check and its
       selftest (a false path to a store-data SRAM input)
   * - RV-4 the review table attributed the review to people
     - The text named the plan's reviewers as engineers.
     - low
     - The review is described by its method alone.
     - this document

Review of revision B
--------------------

The Revision B sections of the specification and the plan were reviewed in the
same way, from those two documents alone, before the ECO was run. The cases
worked were merging streams of 14 to 17 cycles and one that never stops, an L2
reset and a core reset in mid-count and after aging, a grant in the aging
cycle and the cycle before, the watermark, the 512-cycle load guard,
configuration packets, sync and stcx entries, load masks and a full queue, and
the plan's budget and reserve. The stream table, the boundaries and the L2
reset worked out as written. These were found and fixed.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 28 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - RB-1 the plan's counter restarts a cycle late
     - Read as written, the count is 0 at the end of the send-flag cycle, so
       the second entry of a stream counts from *c+20* and leaves every 19
       cycles instead of 18.
     - medium
     - The plan gives the next count in the send-flag cycle: 1 when the
       unsent count is not zero, else 0. The RTL was already so.
     - ``+test=aging`` (one entry every 18 cycles while a stream runs)
   * - RB-2 the count samples an asynchronously asserted reset
     - ``core_rst_n`` falls just before an L2 edge with the count at 15. The
       aged bit can resolve late into the gather loop of a queue that keeps
       running, and a store could be both merged and allocated.
     - medium
     - The count takes the reset controller's late core reset, one flop
       later. The specification's timeline moves by one cycle.
     - ``+test=aging_reset`` (gathers in the 16th counted cycle after the
       release, allocates in the 17th)
   * - RB-3 the reserve did not cover paths through the gather term
     - The new gate also lengthens the paths from the gather term to the
       drain candidate, the grant, the pointers and the credits, which the
       loop-slack check did not measure.
     - medium
     - At least 60 ps in revision A on every path through a
       ``gather_select`` net as well. The loop-slack check measures it and
       fails below.
     - the project's loop-slack check on both revisions
   * - RB-4 the plan gave the term with the wrong polarity
     - "The AND of the drain bit and aged" would let only the aged entry
       gather.
     - low
     - gather AND NOT (drain bit AND aged), with aged masked in the send-flag
       cycle.
     - ``+test=aging``
   * - RB-5 the new flops were called plain and also scanned
     - The plan called the new flops plain, but every flop but the reset
       synchronizers is a scan flop.
     - low
     - They become SDFH scan flops in one ``l2_clk`` chain, which grows by
       five.
     - the scan shift simulation of revision B
   * - RB-6 which packets close the aged entry
     - A packet that only changes the watermark, applied in the first aged
       cycle, was read as closing the entry.
     - low
     - Only a packet that disables gathering for the entry's thread closes
       it.
     - ``+test=aging_config`` (disable and enable packets during a stream)
   * - RB-7 an aged entry after a core reset
     - The text said the entry gathers again unless a store closed it, but a
       load to its line, a stcx or sync of its thread and a packet close it
       too.
     - low
     - Any close rule of Store queue or Configuration keeps it closed.
     - the close rules of revision A and their tests; no revision B run
       combines a load closure with a core reset

Review of the 1000 MHz grade
----------------------------

The grade's budgets were recomputed at 1000 ps in one reading, apart from
their writing, from the requirements, the plan and the released run records.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 28 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - GR-1 revision B's worst path ends at an SRAM pin
     - Run 19's worst setup path runs from an entry's granule flop through the
       compare, the revision B gate, the merge and the drain grant to the
       attribute SRAM's ``ren_in``, whose clock is 156 ps ahead of the
       launching flop. Its +65.9 ps at 1111 ps becomes -45 ps at 1000 ps. The
       plan quoted only revision A's worst path and proposed more SRAM clock
       advance, which makes this path worse.
     - high
     - The SRAM inputs are a path family of their own in the plan's budgets.
       The store SRAMs' advance is held to what their hold needs, and the
       loop-slack check takes SRAM input pins as endpoints.
     - the grade's trial placement record (worst path of each family), the
       loop-slack check on the routed grade with SRAM input pins as
       endpoints
   * - GR-2 a 1000 ps crossing bound leaves no margin at 1000 ps
     - The read pointer changes every 1000 ps. One Gray bit on a 1000 ps path
       and the next value's bit on a 20 ps path, with 33 ps of jitter, arrive
       13 ps apart in the wrong order. ``core_clk`` can then sample a pointer
       two reads ahead and take two unread entries as free. The write pointer
       of the released revisions has the same zero margin with a 1.0 GHz core
       clock.
     - high
     - The grade bounds both Gray pointers and the FIFO storage paths at
       800 ps. Revisions A and B keep their 1000 ps bound, and their routed
       worst delay on these paths is stated beside it.
     - the grade's sign-off timing of the crossing paths, the crossing report
       of revisions A and B quoted in the grade's run record
   * - GR-3 the limits did not hold the slot
     - The released limits bound only the die area. A 209.0 by 105.5 um die
       (22,050 um2) with a reordered L2 bus would pass them and not fit the
       slot.
     - medium
     - The grade's locked limits bound the die width and height to 210.06 by
       105.03 um. Its sign-off configuration has a frozen table against
       revision A's final DEF that keeps ports, pins, pin order and outline.
     - the die width and height goals and the frozen check of the grade's
       sign-off run
   * - GR-4 the grade's L2 port budget left out the port terms
     - 1000 - 550 - 33 = 417 ps leaves out clock-to-output or setup and the
       30 ps port-register skew of the plan's port table, which leave 327 ps
       out and 362 ps in.
     - low
     - The plan states 327 and 362 ps. A registered port needs 30 to 60 ps of
       that, so nothing fails.
     - the port paths in the grade's sign-off timing
   * - GR-5 the plan named only the period as the grade's change
     - The grade's constraints also move the bound on both Gray pointers and
       the FIFO storage paths from 1000 ps to 800 ps, which the plan's list
       of what changes left out.
     - low
     - The plan names the crossing bound beside the period.
     - the grade's sign-off timing of the crossing paths, as GR-2

The grade's one RTL change, the keep attribute taken off ``gather_select``
and ``gather_open``, was reviewed the same way, by one reading apart from its
writing, from the patch, revision B's store queue, the plan, the record of RTL
restructurings and the interface specification. The cases worked through were
the patch applied to revision B's sources, the elaborated design with and
without the attribute, the testbench's 16 runs on the grade's RTL at 1.111 ns
and 1.0 ns, the register names of revision B's and the grade's netlists, every
use of the two nets in the flow, the checks and the sign-off configuration,
and the loop-slack check without them. They showed no fault in the change, and
GR-5 in the plan.

Review of the low-power build
-----------------------------

The gate's drive, the enable timing and the power of the low-power build were
recomputed in one reading, apart from their writing, from the requirements,
the plan, the released run records, the kit's Liberty and the workload's
activity from the release 1.1 sign-off.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 28 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - LP-1 an ``ICGx1`` cannot drive an SRAM clock pin
     - Into the macro's 25 fF clock pin the register groups' ``ICGx1`` gives
       about 179 ps at SS and 76 ps at FF, with a slew of about 357 ps at SS,
       past the macro's 227 ps limit. In the branch buffer's place it moves
       the SRAM pin about 50 ps later at FF, below the 45 ps of advance that
       the SRAM hold needs, and revision A's worst path out of the return
       SRAMs goes to about -65 ps.
     - high
     - The SRAM gates are ``ICGx5`` behind a wrapper of their own, beside the
       macro, and the gated nets keep the slew and advance checks.
     - sign-off's slew and clock checks, the project's SRAM check on the 16
       gated pins at FF
   * - LP-2 the enable check moves about 75 ps earlier, not 45
     - The gate's enable is checked at the gate's clock pin, 65 ps ahead of
       the SRAM pin at SS, against a setup of 66 ps instead of 55. The store
       read enable (the drain grant, +65.9 ps by sign-off in revision B) ends
       at -10 to -26 ps, and the return read enable near zero.
     - high
     - Recover first what costs no power: the grade's patch, then the store
       SRAMs' advance held to 45 ps at FF. Only then a superset enable. The
       16 gate enables are endpoints of the loop-slack check.
     - the trial record with the worst path into each gate enable, the
       loop-slack check on the routed build
   * - LP-3 a superset enable formed a cycle early misses reads
     - A lone store allocates entry 5 in c1 and is written in c2. In c3 the
       arbiter grants entry 5 while it is still open, but an enable formed in
       c2 from "entry complete and unsent" was low, so no read edge comes and
       the L2 port shows the previous row. On the return side a critical beat
       written in t1 and read in t2 finds the gate shut by an enable formed
       in t1 from "a beat waiting".
     - high
     - A superset is a shallow function of the current cycle's flops that is
       high in every cycle that reads.
     - the directed first-read cases on each SRAM kind, the clock-edge run
   * - LP-4 a clock-edge check of exactly the enabled cycles fails on a
       correct superset
     - With "any entry unsent" as the gate's enable, the cycle after a grant
       has no read but the clock still ticks.
     - medium
     - At each SRAM port, an edge in every cycle whose port enable is set and
       none in a cycle whose gate enable is clear, with each port's edge rate
       printed.
     - the clock-edge run, mutants of a gate stuck open and stuck closed
   * - LP-5 four sign-offs side by side do not fit the machine
     - Run 23 peaked at 36 GB with three sign-offs on five cores each. A
       fourth needs about 12 GB more, past the machine's 48 GB, and the three
       already take all 15 cores.
     - medium
     - ``make signoff`` runs the three released sign-offs together and the
       low-power build's after them on all cores.
     - the release run's record, with its time and peak memory

The plan section, the RTL change, the constraints and the clock-tree stage's
placement of the gates were then reviewed again, by one reading apart from
their writing, with the trial's and the first route's databases at hand.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 28 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - LP-6 the plan's store superset breaks the power limit
     - "Any entry unsent" opens the store read gates in 76.2% of the
       workload's cycles against the port's 26.6%, which adds
       5 x 2.42 x 0.496 = 6.0 mW and takes the estimate from 49.8 to 55.8 mW.
       The plan listed it as a recovery step without its cost.
     - medium
     - The plan states each superset's measured duty and cost, and takes one
       only if the estimate stays at about 50 mW.
     - the edge rates of the clock-edge run's superset controls, sign-off's
       power
   * - LP-7 the SRAM clock energy was stated per rising edge
     - The register file's Liberty gives 1.345 pJ on both the rising and the
       falling edge of ``rclk`` and ``wclk``, so 2.69 pJ a cycle. The plan's
       2.42 mW a pin was right, its sentence gave half of it.
     - low
     - The plan states 2.69 pJ a cycle.
     - the power table of the plan against sign-off's report by instance
   * - LP-8 the clock-tree stage placed row buffers and gates over other
       cells
     - The row buffer went to the mean of the pins' x, which for both rows is
       the west edge of the middle SRAM, inside the macro, and the two gates
       of an SRAM went to the same x, 96 or 144 nm apart in y, off the row
       grid. Detailed placement moved the row buffers about 2.1 um and the
       gates up to 0.6 um, after the stage had printed the advance.
     - low
     - Each row buffer goes in the channel left of the middle SRAM's gates,
       and each gate on a row of its own, on the site grid.
     - the clock-tree stage's placement check, the advance printed before
       and after detailed placement (run 26)
   * - LP-9 nothing showed that ``scan_en`` holds the gates open
     - The clock-edge run skips every cycle with ``scan_en`` high, no run
       raises it, and no mutant ties the gate's test enable low, so a wrapper
       with ``.test_enable (1'b0)`` passed every bench and equivalence.
     - low
     - A run with ``scan_en`` high asks for an edge at all 16 pins in every
       such cycle, and a mutant ties the test enable low.
     - that run in make lp-bench, the mutant in make lp-bench-selftest

Review of revision C
--------------------

The plan of revision C was read for faults in the spare cells and the
metal-only ECO, with the requirements, the specification, the RTL of the
reservations, the configuration registers and the store queue, the bench's
environment, the low-power build's run records and revision B's ECO stage
(RC-1 to RC-5). The plan section, the RTL, model and bench patches, the ECO
scripts and the specification's revision C sections then had one more
reading, by a reader who had no part in them, while the ECO stage was first
run (RC-6 to RC-17).

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 28 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - RC-1 the released runs turn the new bit on at random
     - The bench builds each configuration packet from random bits, so about
       half the packets of the random and configuration runs set
       ``data[24]``. With a reservation on line X and a back-invalidate of
       X's other half, revision C fails the next stcx, and the bench's own
       tracking, which counts only the exact line, reports a stcx that failed
       with its reservation held.
     - high
     - Revision C's bench patch teaches the tracking the 128-byte rule while
       the bit is set, and the released runs keep their random packets.
     - revision B's sixteen runs on revision C's RTL with the patched model
       and bench (make revc-test, sign-off's bench group)
   * - RC-2 the base kept no reserve on the path the ECO lengthens
     - The low-power build was built with no store-queue margin and a loop
       reserve of 0 ps, and the change puts a spare gate and its wires at the
       start of the stcx path with no resizing possible.
     - high
     - The base takes back revision A's 60 ps at SS, with the stcx check's
       cone among the loop-slack endpoints.
     - the loop-slack check on the base, and make revc-timing before and
       after
   * - RC-3 the base has no net that holds the changed term
     - The RTL compares whole lines, so no net of the synthesised compare
       holds the equality of bit 0.
     - high
     - The change lands on the pins that read bit 0 of the back-invalidate
       register at the five compares, and the base keeps no hook net.
     - sign-off's equivalence of revision C, make revc-lec, the spares used
       in the ECO's record
   * - RC-4 routing whole nets again breaks the metal-only freeze
     - Revision B's ECO stage repairs, places, refills and routes each touched
       net whole over M2 to M7, which would change cells, fill and every
       layer.
     - high
     - Revision C's stage places, sizes, buffers and fills nothing, cuts only
       the wires at the pins it moves and routes the new connections on M1 to
       M4.
     - sign-off's frozen check with ``base_layers``, ``clock_tree`` and M5
       to M9, and its ``nets_rerouted``
   * - RC-5 the core is not told that an invalidate covers 128 bytes
     - With the bit set, a core load of X's other half is outstanding when
       the L2 sends one back-invalidate for X, and a core that matches by
       64-byte line installs a stale line.
     - medium
     - The specification and the integration notes require the core to match
       by 128-byte line while the bit is set.
     - the specification's and the integration notes' revision C sections
   * - RC-6 the ECO stage went on past router violations
     - The first routes left 7 to 26 violations (minimum area and end of line
       on the cut nets, spacing to held wires), and the stage spliced them
       into the final database.
     - high
     - The stage runs the router's checker on the whole spliced database and
       stops on any violation. Cut nets and the compares' other nets are
       routed as ordinary nets where their wires lie on M1 to M4, so the
       router can mend them.
     - make revc-eco (0 violations), sign-off's routing and DRC groups
   * - RC-7 two links to one net shared one anchor pin
     - The granule flop's output gained two loads, both linked to the flop's
       own pin, and one link came back unrouted. Every link also showed a
       false short at its anchor.
     - high
     - Links are gone. A net that gains a pin is an ordinary net in the
       router's session, with its wires, and the stage stops if any of its
       wires above M4 changes.
     - make revc-eco
   * - RC-8 the cut's geometry ignored widths and free ends
     - Pruning counted touching pieces, so a stub that met two others at its
       tip was kept, and a patch beside a live via could be taken for a
       floating piece.
     - medium
     - Dead ends are found on a graph of wire ends and junctions, and a patch
       stays while a live end lies within 60 nm. What this still misjudges is
       left to the router's check of the spliced database.
     - make revc-eco, sign-off's routing, DRC and LVS groups
   * - RC-9 the source of the inverted sense was misdescribed, and inverters
       are left without loads
     - The compares' inverted pins read bit 0 through two inverters, not the
       register's ``QN``, and after the ECO those inverters drive no load.
     - medium
     - The plan describes the netlist as built. The ECO makes ``inv0`` again
       with a spare inverter from ``QN``. The unloaded inverters and their
       wires stay, since removing them is not a metal-only change.
     - the plan's section Where revision C lands
   * - RC-10 the granule flop sat on the wrong side of the long wire
     - With the flop by the load logic, 37 um from the compares, and one
       INVx1 driving the compares' NOR2 gates and the wire back, the flop's
       path through the compares kept 45.6 ps at SS, under the reserve.
     - medium
     - The flop and its inverters sit by the compares, a second inverter
       drives the wire back, and both compare gates are NOR2x2. make
       revc-timing stops on a negative slack.
     - make revc-timing (+111.9 ps)
   * - RC-11 hold into the spare flop was printed but not judged
     - The stage printed FF hold into the granule flop and went on whatever
       it was.
     - low
     - make revc-timing stops on negative hold at FF, and the cluster's hold
       buffer is there if it is needed.
     - make revc-timing (+69.2 ps)
   * - RC-12 the plan step accepted any AND-OR compare
     - Forcing both pins low is right only when bit 0 is a mismatch term
       with one sense in each product term. A base built with an equality
       term would pass the plan step.
     - medium
     - The plan step stops unless each compare is an ``AO`` cell with one
       bit-0 pin in each product term. It does not trace the partner pins'
       senses, so equivalence remains the proof.
     - make revc-eco, sign-off's equivalence, make revc-lec
   * - RC-13 the spare flop's clock was not checked
     - The nearest spare flop could be one of the west column's, on
       ``core_clk``.
     - medium
     - The mapping takes no spare flop from the west column.
     - make revc-eco, sign-off's equivalence (both clocks are compared)
   * - RC-14 the plan, the script and the configuration disagreed on layers
     - The plan said M2 to M4, while the router reaches the kit's pins on M1
       and the script allowed it.
     - medium
     - M1 to M4 and V1 to V3 everywhere. The wiring of untouched nets is
       written back from the base's DEF unchanged, which only sign-off's
       frozen check on M5 to M9 judges.
     - sign-off's frozen check
   * - RC-15 the stage's outputs came from overlapping runs
     - Two runs of the stage shared its folder, so file times and counts
       disagreed.
     - low
     - Figures are quoted from one run alone, on a settled base.
     - the run record of revision C
   * - RC-16 the directed runs did not pin down their cycles
     - The packet-and-invalidate case never checked that the two landed in
       the same cycle, no case put the invalidate one cycle after the
       packet, and no mutant applied the granule a cycle late.
     - low
     - The case fails unless the two go out in the same cycle, a new run
       puts the invalidate one cycle after the packet (it fails on the
       low-power build's RTL), and a mutant that applies the granule a cycle
       late is caught by that run alone.
     - make revc-bench, make revc-bench-selftest
   * - RC-17 unfinished text
     - The plan's timing section was a placeholder, and the integration
       notes' spares table was empty.
     - low
     - Both filled from the ECO's run.
     - the plan and the integration notes

Review of the compact build
---------------------------

The compact build's section of the plan was first read for faults against
the requirements, the whole plan and the released project (CB-1 to CB-4).
The section as written, the flow changes, the sign-off configuration, the
make rules and the measured trials then had one more reading, by a reader
who had no part in them, once the first routed layout stood (CR-1 to CR-10).
The compact build has no RTL change of its own, so none was read.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 28 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - CB-1 less horizontal capacity where the block overflowed
     - Revision A's only recorded overflow (run 06), 247 horizontal edges
       between the south SRAMs and under the north row's mouths, cleared
       only with the M4 and M6 adjustments that the flow still uses. In the
       compact outline the released macro rules overlap the rows over 54 um
       with 28 um between the halos, so a cut through the overlap has fewer
       M4 and M6 tracks for the same buses.
     - high
     - The store row moves west by two strap steps (overlap 42.9 um), chosen
       from three placed trials taken through global route. Usage and
       overflow by layer and a congestion picture are read before any
       detailed route.
     - runs 32 and 33, make compact-congestion
   * - CB-2 density costs about 6 ps a point
     - Runs 13 and 15 moved the loop slack by about 6 ps a point, so twelve
       points could take the base's 93.2 ps near 20 ps, and the return
       SRAMs' read address near zero.
     - high
     - The plan budgets the loss and lists its recovery (synthesis margin,
       LVT and SLVT on the compare, RTL in ``compact/``). The trial's loop,
       stcx-cone, SRAM-input and gate-enable slacks and the SRAM clock
       advance decide whether routing starts. None of the recovery was
       needed.
     - runs 32 and 33 (loop 85.9 ps, return SRAM inputs 66.6 ps routed)
   * - CB-3 the released flow held the old slot
     - The floorplan check held 210.06 x 105.03 um and 48%, and the base's
       spare grid put its east column at x = 199 um, outside the compact
       die.
     - medium
     - The check's targets come from each build's make rules (revision A's
       by default) and the spare grid from the build's settings. The spare
       stage stops on a centre outside the core.
     - make compact-checks and compact-checks-selftest, the grid fault of run
       32, the released floorplan stages byte for byte (run 32)
   * - CB-4 the reserve against the cost of a spare change
     - Revision C's change cost 58.6 ps on the back-invalidate register's
       path, and a wider cluster reach would cost more on a loop endpoint.
     - medium
     - The grid is derived from the core (reach 20.3 um), and the plan
       states the measured cost of one spare gate against the reserve. See
       CR-1, which found the reserve too small at that reach.
     - make compact-spares, make compact-spare-cost
   * - CR-1 one spare gate at the grid's reach does not fit the reserve
     - The plan's first estimate, about 55 ps at full reach, took 0.17 fF/um
       and a guessed drive. Spliced into the worst gather endpoint, a spare
       NAND2x1 cost 33.2 ps from a cluster 8.3 um away and 82.4 to 97.1 ps
       from the clusters 22 to 23 um away (placement estimates).
     - high
     - The plan states the measured cost: one gate fits the 60 ps reserve
       within about 15 um of a loop endpoint, and the loop flops lie 10 to
       19 um from their nearest cluster (median 14.5 um). A change on a far
       endpoint needs the slack above the reserve (25.9 ps routed) or a
       NOR2x2. Left open, because the plan fixes the grid's count and reach.
     - make compact-spare-cost (run 33)
   * - CR-2 the floorplan check's targets came from the settings it checks
     - With the targets read from ``die_width``, ``die_height`` and
       ``target_utilization``, an overlay that changed them changed the
       targets too, and revision A's outline was no longer held by anything
       apart from the settings.
     - high
     - The targets are literal values in each build's make rules
       (``TARGET_DIE_WIDTH``, ``TARGET_DIE_HEIGHT``,
       ``TARGET_UTILIZATION``), revision A's by default, and the settings
       are checked against them again. The utilization check takes the same
       target.
     - the settings_moved fault of check-floorplan-selftest and
       lp-check-floorplan-selftest, and the compact build's floorplan check
       failing without its targets
   * - CR-3 the overflow that moved the store row lay outside the overlap
     - The one edge over capacity in the released position stood at (62.7,
       35.9) um, west of the return row, which a store-row move does not
       widen. One seed is one sample.
     - medium
     - Both positions taken through global route again with a second
       placement seed, and the plan says the move changes where the
       placer puts the logic rather than the capacity of that cut.
     - run 32
   * - CR-4 the trial's loop check failed and the plan did not say so
     - The loop check on the global-route database, on placement estimates,
       gave 57.8 ps from the compare against the 60 ps reserve.
     - medium
     - The plan states the 2.2 ps miss and why routing started (the base
       missed by 6.2 ps at the same point and gained 28 ps once routed).
     - runs 32 and 33 (85.9 ps routed)
   * - CR-5 the spare check measured little
     - It took the straight-line distance only, with a limit 0.7 um above
       the figure, and never failed on the cluster count or size.
     - medium
     - It fails on anything but 24 clusters of 22 cells with 48 flops, and
       reports the Manhattan distance beside the straight one (28.7 um). A
       second selftest drops one cell of a cluster. The 21 um limit is the
       plan's reach of about 20 um.
     - make compact-spares, compact-spares-selftest
   * - CR-6 IR drop and power were not read
     - The plan gave no figure for the smaller mesh.
     - medium
     - Read from the compact build's sign-off and quoted beside the base's.
     - run 33 (sign-off's ir and power groups)
   * - CR-7 the compact build's check selftests had not run
     - Only the spare selftest had run on the compact layout. The stcx
       fault of 300 ps then passed there, because with the granule
       synthesized bit 0 reaches the cone through its multiplexer with
       some 330 ps to spare.
     - medium
     - The compact build sets the stcx fault to 500 ps
       (``STCX_FAULT_PS``), and every selftest of the checks ran on its
       layout.
     - make compact-checks-selftest (run 33)
   * - CR-8 byte for byte rested on two configurations
     - Only revision A's and the base's floorplan stages had been compared.
     - low
     - The grade's three floorplan stages were compared too. Revisions B
       and C take A's and the base's databases.
     - run 32, the release run
   * - CR-9 the schedule gave no time or memory
     - Revision C moves from 15 cores to 7 beside the compact build.
     - low
     - The plan gives the expected total and peak, and the release run
       measures them.
     - the release run's record
   * - CR-10 the new directed run is not in sign-off's benches
     - ``revc_inv_stcx_after_packet`` needs a copy of the released top that
       make writes, and the compact bench took revision C's model and
       testbench.
     - low
     - Left out of the sign-off configurations, and run by make
       compact-bench on the compact RTL. That target now stops if the
       build's model or testbench differs from revision C's.
     - make compact-bench

Decisions of the specification
------------------------------

These outcomes were chosen, not forced, while the interface specification was
written.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - decision
     - reason
   * - A store, stcx or sync waits in stage R while the store queue is full,
       even when it would gather.
     - Whether stage R moves is then known from flops, so the FIFO read never
       waits on the compare and the allocate-or-merge loop stays one cycle.
   * - Loads are sent in entry order.
     - One candidate a cycle from a list of tags needs no age search over 32
       entries, and the 512-cycle wait has a single subject. A load held by its
       dependency holds younger loads, which we accept.
   * - Overlap is exact by line and granule.
     - The A2X package's check also flags the next line and would add waits
       that protect nothing.
   * - A gather into the entry at the drain pointer wins over its send.
     - The row is then never read while a merge is pending, and the entry
       leaves two cycles later.
   * - A back-invalidate and a stcx to the same line in one cycle fail the
       stcx.
     - Another core may have written the line, and failing is always safe.
   * - A back-invalidate and a LARX to the same line in one cycle set the
       reservation.
     - The L2 serves the LARX after the invalidate, so the line it returns is
       newer than the invalidate.
   * - A configuration packet acts from the second cycle after it is at the
       port.
     - The packet decode stays out of the gather loop, which reads the
       configuration from flops.
   * - Two transfers can still reach the core after ``core_ret_stall`` is
       raised.
     - The stall input and the return port are both registered, so the core's
       FIFO raises the flag with room for two.
   * - Beats of one class go out lowest tag and beat first.
     - A fixed order keeps the reference model exact at the port.

Review of the tapeout of the compact base
-----------------------------------------

The plan's section on the tapeout of the compact base was first read for
faults against its budgets and the project's own measurements (TB-1 to TB-5).
The section as written, the new stages, checks and make rules and the logs of
the rebuilt layout then had one more reading, by a reader who had no part in
them, once the compact layout was rebuilt (TR-1 to TR-10).

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 28 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - TB-1 a cluster 10 um away leaves room for one spare gate, not two
     - One gate at 10 um cost 39 to 45 ps on release 1.4's layout, and
       revision C's two gates 58.6 ps, so a two-gate change 10 um away costs
       64 to 75 ps.
     - high
     - The loop clusters serve a one-cell change, every kind is measured,
       and the plan says that a two-gate change needs the slack above the
       reserve.
     - the cost check, runs 35 and 36
   * - TB-2 about 528 spares cannot put a cluster within 10 um of every loop
       endpoint
     - The grid is at 20.3 um against 21, and the store entries need some
       23 clusters at 10 um.
     - high
     - The endpoints' spread was measured first (2,327 pins over 132 by
       62 um), and 33 loop clusters bring the spares to 1.51% of the placed
       cells.
     - the reach check, runs 35 and 36
   * - TB-3 the cost check as written bounds nothing at most endpoints
     - A routed SPEF has no parasitics for the new net, equal distances gave
       82.4 and 97.1 ps, and only the spliced endpoint was timed.
     - high
     - Placement estimates on both sides, endpoints ranked by detour and by
       slack less predicted cost, every kind spliced, every load timed.
     - the cost check on release 1.4's layout and the rebuilt one, runs 35
       and 36
   * - TB-4 clusters placed from a first placement do not stay near the final
       endpoints
     - Seeds moved setup by 31 ps, and coordinates measured on one run change
       the next layout.
     - high
     - The clusters are inserted in a stage of their own, from the endpoints
       as placed, after the clock tree (the tree moved the entry gates by up
       to 28 um), legalized and locked.
     - the reach check on the routed DEF, two builds with the same DEF, run 36
   * - TB-5 a Liberty model cannot agree with flat timing within 2 ps under
       the block's own constraints
     - The budgets count from the registers' mean clock arrival, the arcs
       carry the insertion delay, and the derates are left out.
     - high
     - Budgets counted from the clock port on both sides. The models were
       found to carry the derates at their input checks only, so the views
       now write them without derates, and the top's margins restore them.
     - the model comparisons, run 36
   * - TR-1 the raised endpoint drivers do not survive the global-route repair
     - The stage raises 2,137 drivers, the repair resizes 1,908 cells down,
       and 1,349 of 2,327 drivers are x1 on the routed layout. The stage
       reads -93.6 ps against +33.0 ps after the tree.
     - high
     - Stated in the plan and the known items with its cause (the raised
       inputs load the gather buffers). The layout keeps the stage as it is,
       because the cost figures were measured on it.
     - run 36, open
   * - TR-2 the loop-cluster selftest cannot fail
     - Removing ``spare_loop_0`` passed the reach, as did 12 of the 33
       clusters removed one at a time.
     - high
     - The check counts the 33 clusters, and the selftest drops
       ``spare_loop_2``, which the reach needs.
     - ``make compact-spares-selftest``, run 36
   * - TR-3 the pending list hides every kind of cost check failure
     - A listed check passed the run whatever its failure.
     - high
     - ``signoff/pending`` gives bounds for the count and the worst cost, and
       the verdict fails on a stop, a missing summary or a worse figure.
     - ``make compact-spare-cost-selftest``
   * - TR-4 the 6 um claim and the pending reason contradict the figures
     - A grid NAND2x1 cost 64 ps within 6 um, the ranked-40 check found
       83.8 ps, and the cluster estimate had no run.
     - high
     - The plan quotes the ranked-40 figures and the cover counts (50 at
       9 um, 116 to 158 at 5 and 4 um), the known items the ranked-40
       figures and the counts at 5 and 4 um, and ``signoff/pending`` the
       ranked-40 figures.
     - runs 36 and 46
   * - TR-5 all three attempts keep the grid exemption
     - 68 of 171 splices on grid x1 cells exceed 60 ps, against 51 of 303 on
       loop cells.
     - medium
     - Not taken into this layout. Covering every endpoint with loop
       clusters at 9 um takes 50 clusters (1.8% with the grid), and the loop
       cells still exceed 60 ps at 6 to 9 um. Listed as the next attempt.
     - open
   * - TR-6 the cost check samples few endpoints and shows no passing case
     - Ranked 10 deep it missed the worst splice, and no selftest passed.
     - medium
     - Ranked 40 deep (79 endpoints, 474 splices), a selftest that must pass
       at a 200 ps limit, and a load without a timed path fails.
     - ``make compact-spare-cost-selftest``
   * - TR-7 figures and properties without a record
     - Run 36 had no record, the cover's tie order was misstated, and no
       repeat build was shown.
     - medium
     - Run 36 records the layout, its logs and the repeat build in a second
       folder with the same DEF. The plan gives the database order.
     - run 36
   * - TR-8 the hold figure after the ECO is misattributed
     - 5.6 ps was the design's worst hold, not the fixed pin's, and the stage
       failed on no hold after the change.
     - medium
     - The stage reports each fixed pin after the change and fails on any
       negative hold, and the plan gives the pin's and the design's figures.
     - run 36
   * - TR-9 the model comparison accepts unconstrained ports
     - The four untimed ports were skipped silently, and 0.91 ps was quoted
       where the compact build gave 1.23 ps.
     - low
     - The comparison fails on an untimed port that is not listed, and the
       documents quote 1.23 ps.
     - ``make compact-model-compare``
   * - TR-10 the stage after the tree is not recorded as a departure
     - The plan did not say that the stage departs from the aim, and gave
       47 and 48 GB for the machine.
     - low
     - The plan states the departure and its evidence, and 48 GB throughout.
     - run 36

Faults in the core return port and at reset edges
-------------------------------------------------

Four faults were found in every configuration of release 1.5, each with
legal input. RE-1 and RE-2 were starvation that SR-1 and SR-3 had not closed,
and RE-3 and RE-4 were reset assertions that two register groups could see at
different edges, which the reset ports' bound allows.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 28 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - RE-1 a load's beats wait for ever behind lower tags
     - After a 90-cycle stall, threads 0 to 2 stream loads on tags 0 to 23
       with one beat arriving in every cycle. The lowest *4·tag + beat* always
       wins, so tag 31's whole line never reaches the core.
     - high
     - Other beats go in rotation by tag, staying on a tag until its line has
       been taken, with a bound of 128 selections (interface specification,
       Core return port).
     - ``make returns-sim`` (beat_starvation)
   * - RE-2 a stcx result or sync-done return waits for ever behind a lower
       thread's
     - Thread 0 runs a stcx loop while loads fill the port. Each time the
       512-cycle rule fires, thread 0's next result is ready too and wins, so
       thread 1's result never leaves.
     - high
     - Results go in rotation, with a bound of eight result selections.
     - ``make returns-sim`` (result_starvation)
   * - RE-3 a transfer at the L2 reset's edge is lost or sent twice
     - The L2 reset reaches the core port register at edge *E* and the owed
       record at *E+1*, or the other way round. The record counts a beat
       that the core never gets, or misses one that it got.
     - high
     - The record counts a delivery from the core port register a cycle
       later. Only that register's valid bit takes the raw reset, and the
       status registers that feed the record take the late one.
     - ``make returns-sim`` (l2_reset_edge, both orders)
   * - RE-4 a core reset replays a stale FIFO entry to the L2
     - The core reset reaches the read pointer at edge *E* and the write
       pointer's synchronizer and the late reset at *E+1*. Stage R reads a
       request that was sent long before, and an old store reaches the L2
       again.
     - high
     - The read pointer, the synchronizer, the read enable and the record's
       orphan marking all take the late core reset.
     - ``make returns-sim`` (core_reset_edge)
   * - RE-5 a line ended by its critical beat keeps the rotation
     - Tag 31's beats 1 to 3 are ready after its critical beat 0. Thread 0
       loads tag 0 again and again, each line returned as beats 0 to 2 and
       then a critical beat 3, and the stall allows one selection a beat of
       tag 0. A critical take never moved the rotation, so it stayed on tag 0
       and every new line of tag 0 went first: tag 31 waited as long as the
       pattern ran.
     - high
     - A critical beat that completes the line of the tag where the rotation
       stands moves the rotation to the next tag, as an other beat does.
     - ``make returns-sim`` (critical_line_end)
