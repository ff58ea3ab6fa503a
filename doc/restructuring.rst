RTL restructuring
=================

The RTL follows the Elder-L2IF interface specification cycle by cycle at every port.
In a few places the logic behind the ports is arranged differently from the way the
specification describes it, either to shorten a path at the L2 clock or to keep a
synchronizer clean. Each change is listed here with the reason why no port can tell
the difference.

Core request ready
------------------

The specification loads a ready register at every core edge with W − R + V < 8, taken
after the edge. The synchronized read pointer after the edge is the value that the first
synchronizer stage holds before it, so a register loaded that way would put logic behind
the first stage and break the synchronizer.

We register the fill W + V after the edge as a 4-bit Gray count instead, and drive
``core_req_ready`` low when that count equals the synchronized read pointer with its two
top bits inverted, which is R + 8 in Gray code. The fill never runs more than eight ahead
of the synchronized pointer, so this is the same comparison. A flop that is set at the
first edge out of core reset stands for the reset value of the ready register, and the
core reset still forces the port low at once. The port shows the same value in every
cycle. It is now the AND of flops rather than a flop output, which the output budget of
the core side allows.

Tail entry of the store queue
-----------------------------

Only the valid bit of the tail entry waits for the allocate-or-merge decision. The other
fields (granule, thread, class, byte enables, load mask, open and write-pending) are
loaded whenever a store, stcx or sync enters, whether or not it then allocates. A gather
match needs the valid bit, the load dependency needs it, and the drain looks at the entry
only while allocated entries are unsent, so an entry that stays invalid is never read.
When the entry is allocated later, every field is loaded again. This takes the 64-way hit
OR out of the paths to the byte enables, the static fields and the clock gates of the
entries, and leaves it only in front of the valid bits, the pointers and the counts.

Compare copies
--------------

The granule and thread of stage R are held in one extra register for every 16 store-queue
entries, loaded with stage R. Each copy drives the compares of its own group, so the
granule compare starts from a register of low fan-out. One more copy of the line drives
the compares of the load queue, the reservations and the back-invalidate. The copies
always hold the same value as stage R.

Sent bits of the store queue
----------------------------

Entries are sent in order from the drain pointer, so the entry at the drain pointer is
valid and unsent exactly when the count of allocated, unsent entries is not zero. That
count is needed for the drain watermark anyway, and it replaces the per-entry sent bits.

Store data and attribute rows
-----------------------------

An allocation writes the whole data row, with the bytes that are not enabled written as
zero. A merge writes only its own bytes. The attribute row also holds the entry's thread
and byte enables, written whole at allocation and as ones under the merge's enables. The
drain therefore reads finished beats and needs neither a 64-way selection of the byte
enables nor a mask on the data. The L2 port shows the same data, zero where a byte is not
enabled, and the same enables.

A store that enters either merges or allocates, so the SRAM write register is loaded
without waiting for the hit. Only the row number and the full-row write flag depend on it.

Counts and credits
------------------

The credit counts, the entry count and the unsent count are formed both ways ahead of the
late grant and allocate terms, which then only select. The values are those of the
specification's add and subtract.

Error correction flags
----------------------

The corrected-error and uncorrectable flags of each half come from a 256-entry table of
the syndrome, in which the correctable syndromes are the 64 data columns and the 8 values
of weight 1. The flags no longer wait for the 64 flip terms. The table gives the same
result as the rules of the specification for every syndrome.

Return thread
-------------

The beat scheduler records the tag of a selected beat and looks up its thread in the owed
record in the next cycle, when the core port register is loaded. A live tag cannot change
its thread in between, so ``core_ret_thread`` is unchanged.

Revision B: the age count
-------------------------

The specification restarts the age count at the end of a store-queue grant.
The RTL restarts it one cycle later, from the arbiter's send flag, which holds
that grant, and in that cycle masks aged and loads the count with 1 when the
unsent count is not zero. The count of every later cycle, and aged in every
cycle, are those of the specification. The counter then reads only registers,
so the functional ECO copies none of the grant logic into the routed database.

Revision B: the gather term
---------------------------

The specification adds the aged term to each entry's gather condition. The RTL
keeps revision A's condition as the named net ``gather_select`` and forms the
gated term beside it (``gather_open``), which feeds the merge. The function is
the same. Revision A keeps ``gather_select`` through synthesis and repair, so
that the ECO has a net of that name to attach its gate to.

The 1000 MHz grade
------------------

The grade's RTL is revision B's, with the patches of ``grade/`` applied to a copy
under ``build/grade/src``. Revision A's source and the patches of ``eco/`` do not
change. Each patch of the grade is listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - change
     - reason
     - why the ports are unchanged
   * - The keep attribute is removed from ``u_store_queue.gather_select`` and
       ``gather_open``.
     - The nets were kept only as the ECO's hooks. While they are kept,
       synthesis must build the revision B term after the compare, as the ECO
       did, instead of folding it into the loop.
     - Only a synthesis attribute changes, so the logic and every port are
       cycle-identical to revision B.

The low-power build
-------------------

The low-power build's RTL is revision B's with the grade's patch and the
patch of ``lp/`` applied to a copy under ``build/lp/src``. The change was
called for by sign-off's power report by instance for revision B (release
1.1, run 23), which put 38.8 mW of the 75.2 mW on the 16 SRAM clock pins,
ticking in every cycle whatever their enables.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - change
     - reason
     - why the ports are unchanged
   * - The grade's patch: the keep attribute is removed from
       ``u_store_queue.gather_select`` and ``gather_open``.
     - It lets synthesis fold revision B's term into the compare, which the
       store SRAMs' read enable needs once it is checked at a gate (plan,
       Enable timing).
     - Only a synthesis attribute changes.
   * - Each SRAM wrapper has a gate, ``l2if_sram_clock_gate`` (an
       ``ICGx5``), on each of its two clock pins, with a clock enable input
       per port and ``clock_test_enable`` on ``scan_en``. The store queue
       and the return path pass each port's own enable as its clock enable.
     - An edge on an SRAM clock pin costs 1.345 pJ whatever the enables say,
       so a pin should tick only in cycles that use its port.
     - The macro's ``ren_in`` and ``wen_in`` stay on the exact enables, and
       the register file reads and writes nothing on an edge whose enable is
       low, so the gate removes only edges that do nothing. The locked
       testbench's 16 runs pass on the build's RTL.

Revision C
----------

Revision C changes function, so its RTL is not a restructuring. It is noted
here because the routed netlist implements it differently from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - RTL
     - routed netlist
     - why they agree
   * - ``u_config.inv_granule_q``, loaded on ``packet`` from ``data_q[24]``
       and cleared by the L2 reset.
     - A spare ``SDFHx1`` of the base with four spare gates before it, built
       from the registers' outputs and a buffered copy of ``l2_reset``.
     - The routed netlist is proved equal to revision C's RTL by sign-off's
       equivalence and RTL checks and by ``make revc-lec``.
   * - Each of the five back-invalidate compares takes bit 0 of the line it
       is compared with in place of ``inv_addr[0]`` while the granule is set.
     - The compares' two bit-0 pins are driven by ``NOR2(inv0, granule)`` and
       ``NOR2(inv0', granule)``, which removes the bit-0 term of each
       compare's AND-OR mismatch.
     - With both pins low the term is 0, which is the RTL's mismatch of a bit
       compared with itself.
