Run 25: first route of the low-power build
==========================================

The trial's second clock tree (run 24) taken through global and detailed
routing, fill and the GDS, then a whole sign-off run with ``--record``. Flow
of ``e135dcd``, RTL and constraints of ``17ce310``.

Layout
------

::

    OVERFLOW repaired: 0 gcell edges over the adjusted capacity
    SLACK global_route l2_clk: 51.2 ps
    DRC 0 router violations
    SLACK route l2_clk: 95.1 ps
    HOLD route: 5.9 ps at u_store_queue.write_data_q[109]$_DFF_P_/SI
    CLOCK route SRAM SS: clock pins 128.7 to 138.2 ps ahead of the register mean
    CLOCK route SRAM FF: clock pins 74.1 to 84.4 ps ahead of the register mean
    CLOCK route core_clk FF: mean 168.2 ps, 226 port registers from -2.0 to +8.5 ps

Sign-off
--------

Every group passed but one: setup +101.7 ps at SS, hold +5.6 ps at FF (the
core request input ``core_req_thread[1]`` into ``u_request_fifo.input_q[205]``),
power 49.76 mW at TT, IR drop 1.14% on VDD and 2.01% on VSS, 51,937 placed
cells, DRC, LVS, frozen ports and outline, gate simulation and equivalence.

The mutants group stopped on its run with no mutant on::

    error run: with no mutant on, run test=lp_store_first_read of lp_bench_tb does not pass
    on the RTL as Yosys reads it: ... %Error-DIDNOTCONVERGE: tests/lp/lp_bench_tb.sv:6:
    NBA region did not converge

The directed bench was being changed while the run went on: the first form of
the ``scan_en`` hold (review LP-9) drove the scan ports from the test class,
which the sign-off simulator does not settle. With the finished files the
group passed on its own (``--only mutants``), 29 of 30 mutants caught. The
survivor was a gate stuck open::

    survivor 19 (all): l2if_sram_clock_gate.sv:12: u_store_queue.write_valid_q stuck at 1
    at pin ENA of u_store_queue.g_data[3].u_data.u_write_gate.u_icg

Sign-off simulates mutants on a flattened design. The clock-edge run is bound
into the SRAM wrappers, which are gone there, so its bench found no port and
printed ``EDGE FAIL 0 SRAM ports checked`` after ``BENCH PASS``, which sign-off
does not read. The mutant needed a better test: a check bound into the
register-file models, which stay modules, fails any clock edge at a pin whose
enable is low (``tests/lp/lp_sram_pin_bind.sv``, ``8582345``). It holds only
while every gate enable is its port enable exactly, as in this build, and its
own mutants in ``make lp-bench-selftest`` fail on it.

Power and IR drop
-----------------

Power by part from sign-off's report by instance (``scripts/report_power_parts.py``),
at TT on the workload:

.. list-table::
   :header-rows: 1

   * - part
     - revision B, run 23 (mW)
     - low-power build, run 25 (mW)
   * - SRAM clock pins and internal power
     - 38.78
     - 13.30
   * - SRAM pin switching
     - 0.12
     - 0.09
   * - SRAM leakage
     - 1.03
     - 1.03
   * - SRAM clock gates
     -
     - 0.09
   * - SRAM fixed power
     - 24.00
     - 24.00
   * - flops
     - 5.83
     - 5.77
   * - clock tree buffers and register clock gates
     - 3.21
     - 2.95
   * - logic
     - 2.26
     - 2.53
   * - **total**
     - **75.23**
     - **49.76**

The clock-edge run of ``make lp-bench`` on the workload gives each gate's
enable duty beside its port enable's. Every gate enable is its port enable, so
the three figures agree:

.. list-table::
   :header-rows: 1

   * - ports
     - clock edges, gate enable, port enable (per 100 cycles)
   * - store SRAMs, write (5 ports)
     - 37.48
   * - store SRAMs, read (5 ports)
     - 26.61
   * - return SRAMs, write (3 ports)
     - 37.88
   * - return SRAMs, read (3 ports)
     - 37.88

Static IR drop went from 1.94% on VDD and 1.84% on VSS in revision B (worst
at store SRAMs) to 1.14% on VDD and 2.01% on VSS. The SRAM current fell, and
the worst VSS spot moved to the north row buffer, which the clock-tree stage
had put in the top row of the channel beside a store SRAM.

Project checks
--------------

On copies of this layout: loop slack +119.6 ps, SRAM inputs +100.2 ps, SRAM
gate enables +102.7 ps (store read), +109.7 ps (return read), +570.3 and
+595.9 ps (writes), SRAM clock pins at least 74.1 ps ahead at FF with a slew
of at most 46.6 ps, port registers within 8.5 ps of their mean, crossings
with at least 108.0 ps left of 800 ps, SLVT 3.6%, utilization 47.8% at the
floorplan. The routed netlist was proved equal to the build's RTL.

What followed
-------------

A review of the clock-tree stage found the row buffers and gates placed over
other cells before legalization (LP-8). Its fix changes the placement, so the
layout of run 26 replaces this one.
