Run 18: ECO stage trials on a stand-in revision B
=================================================

The ECO stage was first run on the routed database of run 16 with a stand-in
for the revision B RTL: the age count and the gated gather term written
directly, without the core reset. These trials set how the stage holds
revision A while it works. None of their layouts is kept.

Patch size
----------

The cones of the five new registers and of the 64 gated gather terms ended at
registers, the kept ``gather_select`` nets and the reset synchronizers' kept
legs::

    ECO 5 new registers, 93 new cells, 64 nets rewired, 138 routed nets used

A first stand-in restarted the count from the store queue's ``grant``, whose
cone runs back through the whole arbiter and drain candidate logic. The count
now restarts from the arbiter's send flag (a register), which the RTL of
revision B keeps.

Trials
------

* The hook nets are do-not-touch, so connecting the new gates to them failed
  (``ODB-0373 Attempt to connect iterm to dont_touch net``). The stage now
  frees each hook while the patch goes in and holds it again after.
* Holding the existing cells alone was not enough. Hold repair found 212
  endpoints of revision A below its 10 ps margin (hold at the flow's
  estimate was 2.6 ps) and put 224 buffers on them, which counted against
  the 400 instances and touched revision A's routing. Setup before repair
  was -82.1 ps, on the aged signal::

      u_arbiter.store_send_q/QN   fanout 9
      eco_33 INVx1                22.7 fF  slew 256 ps
      eco_6  OR2x2                fanout 65, 57 fF, slew 316 ps
      ...    u_store_queue.age_q[0]/D          slack -82.1 ps

  Repair now holds every net that the patch left alone as well, so it can
  only size the new cells and buffer the nets that they touch, and it runs
  repair_design first, which buffers the aged net.
* The global route after repair reported one overflowing edge that came from
  the route before repair, whose markers it wrote out again. The stage now
  clears the global route markers before the final route.

Result of the last trial: 100 cells added, none moved, setup 45.6 ps and hold
2.6 ps at the flow's extraction, 0 router markers, 0 antenna violations.
Sign-off did not judge these layouts.
