Elder-L2IF known items
======================

Main (run 48) gives SIGNOFF PASS on all six configurations of
``elder_l2if``. One project script misses its target and is open: the
compact build's cost check, which stands in ``signoff/pending`` as
``compact_spare_cost``. The items below are known and left as they are,
the open ones included. Each gives its reason and the run that shows it. The
figures are those of Elder-L2IF figures.

Timing and constraints
----------------------

* **Hold margins of the released revisions and the grade.** Hold at FF is
  +5.6 ps on revision A and +5.5 ps on revision B, on the core request input
  ``core_req_data[124]`` into ``u_request_fifo.input_q[140]``, and +6.3 ps on
  the grade, on ``core_req_ttype[2]`` into ``u_request_fifo.input_q[208]``.
  All are positive at sign-off. Shown by run 46.
* **Crossing bound of the released constraints.** The released constraints
  bound the crossings at 1000 ps, one core clock period, which leaves no room
  for the clock's uncertainty (GR-2, RL-2). Revisions A and B keep them, as
  released. Their worst routed crossing path, a FIFO storage word into
  ``u_owed_record.sync_done_q[3]``, is 868.6 ps by the project's report, and
  their Gray pointers take 290.4 and 257.3 ps. Shown by run 46.
* **The grade's constraints repeat the released ones.** The grade's
  constraints repeat the released ones but for the clock period and the
  crossing bounds, because the released constraints do not
  move. Shown by runs 22 and 46, which were built with them.
* **The grade's loop-slack check cannot separate the gather term.** Without
  the hook nets, the check cannot tell the paths through the aged-entry term
  from the compare's other paths, so it holds every path from the term's
  registers and from the compare registers to the limit (44.7 ps). Shown by
  runs 22 and 46.
* **Hold in the view sessions.** The view sessions time the block with no
  driving cell on the ports, and print hold at FF at the core request input
  registers: -2.4 ps on the grade (``u_request_fifo.input_q[206]``), -6.5 ps
  on the base and revision C (``input_q[148]``), +0.1 ps on revisions A and B
  and +0.8 ps on the compact build. Sign-off, with the driving cell, gives
  +6.3 ps on the grade and +6.4 ps on the base. The top must time these
  inputs with their real driver. Shown by run 46.

Power
-----

* **Power above the plan.** Revisions A and B take 75.2 mW and the grade
  81.0 mW against the plan's 45 mW, because the specified 3 mW for each SRAM
  comes on top of their Liberty energy. The base takes 50.1 mW, of which the
  fixed 3 mW a macro is 24 mW. Shown by run 46.
* **The workload never ages an entry.** The workload run, which gives power
  and IR drop, never makes an entry age, so the power figures of revision B,
  the grade, the base, revision C and the compact build do not show the
  aged-entry rule's activity. Shown by runs 20, 22, 26 and 46.
* **The compact build draws about as much as the base.** It draws 50.2 mW
  against the base's 50.1 mW, not less as the architecture expected.
  Release 1.5's layouts drew 50.0 and 49.7 mW, the difference then being the
  clock network (3.28 mW against 2.96 mW, run 33). Shown by run 46.

Verification
------------

* **No aged entry before a core reset.** No run combines an aged entry that a
  load, stcx, sync or packet closed with a later core reset (RB-7), and the
  core-reset cases of revision B and the grade are directed only. The reason
  is that the testbench cannot tell which requests a core reset drops from
  the FIFO (Elder-L2IF verification, Not verified). Shown by run 19, whose
  sixteen runs are also those of the grade.
* **Mutant 13 survives.** Mutant 13 inverts the read clock of store-data
  SRAM 0, and it survives on both revisions and the grade. The early read
  returns the same data, because no grant or write of that row can occur in
  the cycle after a store grant. Shown by runs 20, 22 and 46.
* **The low-power build's register-file pin check.** The check at the
  register files' clock pins holds only while every gate enable is exactly
  its port enable. A superset enable would need the clock-edge run, which
  binds into the SRAM wrappers and so cannot serve sign-off's flattened
  mutants. Shown by run 25.
* **The low-power build's ``scan_en`` run is under make only.** The sign-off
  simulator does not settle a bench that drives the scan ports from a
  process, so the run with ``scan_en`` high runs under ``make lp-bench``
  only. Shown by run 25.
* **The low-power build's bench tops are edited copies.** The directed
  benches need tops of their own, and the locked testbench stays as
  released, so the two tops are copies of the locked testbench's top with a
  few lines edited. ``make lp-bench`` checks that each equals the locked top
  with its edits. Shown by run 27 (``LP BENCH PASS``).
* **``revc_inv_stcx_after_packet`` is outside sign-off.** It runs under make
  only (``make revc-bench``, ``make compact-bench``), because sign-off's
  benches take the released top and the run needs a copy of it that make
  writes (CR-10). It has not been compiled with the simulator that ``make
  test`` uses (see Tools, Steps). Shown by runs 33 and 34.

* **The released testbench's core reset run can time out.** In its core
  reset test the bench waits at most 2,000 cycles for a held sync to reach
  the L2 port, behind whatever store and load traffic its random phase left
  queued, and with the L2's beats 150 to 200 cycles late that chain can take
  longer. Over seeds 1 to 120 release 1.5's design failed seed 100, and a
  first form of release 1.6's repaired selection failed seeds 1 and 68.
  Release 1.7's RTL passes all 120 (run 45's record). The bench is locked and
  sign-off runs seed 1 only.
* **The L2 request port's fields take the raw L2 reset.** The core port
  register's fields no longer take the L2 reset, so that none can be cleared
  under a transfer that its valid bit still loads. The L2 request port
  registers still all take the raw reset, so an assertion that reaches
  ``l2_req_valid`` after an edge and a field before it could show the L2 a
  request with a cleared field in the first cycle of the reset. The L2 is
  itself in reset then, and its obligations have it drop its work. Found by
  reasoning on the repair of the core return port and the reset edges; not
  simulated.

Sign-off coverage and capacity
------------------------------

* **Partial RTL check and DRC windows.** Sign-off's RTL check rests about 130
  of some 41,500 compare points (the SEC-DED outputs) on random cycles, and
  its DRC deck covers 49 of the die's 242 windows a run (38 of 190 on the
  compact die). Shown by runs 17, 20 and 23, and by run 33 for the compact
  die.
* **Memory of the sign-off runs.** Three sign-offs side by side peaked at
  43.8 GB of the machine's 48 GB in run 27, less than 4 GB short of it, so
  ``make signoff`` runs them two at a time. Run 34 peaked at 36.0 GB that
  way, run 37 at 37.4 GB, run 39 at 34.8 GB, run 44 at 37.4 GB, run 46 at 38.7 GB and run 47 at
  35.3 GB.
* **A listed miss does not fail the run.** ``make signoff`` runs the compact
  build's cost check and prints its result, but a project script that stands
  in ``signoff/pending`` under a key without a colon, with the bounds of its
  figures, does not fail the run while its figures stay within the bounds and
  it ran to its end. The run's last line then says that the design is not
  signed off, and ``make signoff`` ends with status 0, as the sign-off
  command does for an open item. The cost check is the only one listed.

Spares and the ECO of revision C
--------------------------------

* **Cost of a spare cell in the compact build (open, ``compact_spare_cost``
  in ``signoff/pending``).** The compact build carries loop clusters beside
  the grid's (36 on release 1.7's layout, placed where the loop endpoints
  lie), and every loop endpoint has a spare of each loop kind within 11.5 um
  in Manhattan distance. The cost check, ranked 40 deep, still finds 61 of
  its 480 splices above 60 ps, the worst 81.1 ps (a grid NAND2x1 before
  ``mask_q[1][25]``, run 46). Most of the cost
  sits in the endpoint's driver, the spare's input slope and the flop's setup
  time, so even spares within 6 um cost up to 64 ps, and covering the 2,327
  endpoints at that reach would take 116 to 158 clusters, about twice the
  1.5% budget. The check stays in ``signoff/pending`` with these figures as
  its bounds.
* **Endpoint drivers raised and resized back.** The loop spare stage raises
  the x1 drivers of loop endpoints to x2 (2,137 on release 1.5's layout,
  2,125 on release 1.6's and 2,102 on release 1.7's), and the repair at
  global route resizes most of them back (1,349 of 2,327 drivers were x1 on
  release 1.5's routed layout; later layouts were not counted). Shown by
  runs 36, 39 and 46. Every measured splice still left
  at least 23.7 ps of slack, but it may take the slack above the reserve
  (CR-1). Shown by runs 35 and 36.
* **Two gates in series on the loop.** A two-gate change costs some 70 to
  90 ps. The compact build's gather endpoints and its stcx cone keep at
  least 73.6 ps, which covers only the cheapest of them. Shown by run 46.
* **Unloaded inverters after revision C.** The two inverters that gave the
  compares their copies of ``inv_addr[0]`` drive no load after revision C
  but keep their wires (RC-9), because taking them out is not a metal-only
  change. Shown by run 29.
* **Lower wiring of untouched nets is not compared.** The ECO stage writes
  every untouched net's wiring back from the base's DEF text, so it cannot
  change it. Only sign-off's frozen check on M5 to M9 and V4 to V8 compares
  wiring, and M1 to M4 of untouched nets are not compared (RC-14). Shown by
  run 29 and its sign-off in run 30.
* **The ECO's plan step and the renamed registers.** The plan step checks
  that each compare holds bit 0 in both product terms of an ``AO`` cell, not
  the partner pins' senses, so equivalence is the proof of the change
  (RC-12). The checker pairs registers by name, and ``make revc-lec`` reads a
  copy of the netlist in which the granule's spare flop bears the RTL
  register's name, and the six registers ``u_store_queue.write_index_q[0]``
  to ``[5]``, which the base's synthesis and revision C's keep under
  different instance names, bear revision C's. The copy changes no function,
  and on it the job proves the netlist equal to revision C's RTL. Sign-off's
  equivalence and RTL checks pass on the netlist as built. Shown by run 47.

Flow code
---------

* **The checks after a routed change are written four times.** The routing
  stage, revision B's and revision C's ECO stages and the compact build's
  hold ECO stage each end with the same router check, antenna check and
  wiring check (some 20 lines), and the loop spare stage builds its cluster
  list as the grid's stage does. One procedure in the flow's shared file
  would serve all of them, but it would change the inputs of every released
  stage and so the stamps that decide a rebuild; it is left for a release
  that rebuilds the layouts anyway. Found by a scan for repeated code at
  release 1.5.
