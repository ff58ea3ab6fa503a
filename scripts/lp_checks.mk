# PROJECT CHECKS OF THE LOW-POWER BUILD
# The released checks on the build's routed layout, netlist, chains, RTL and
# constraints, as for the grade. The loop keeps no reserve, since no ECO
# follows, and the enables of the SRAM clock gates are held to zero slack
# beside the SRAM inputs. FIFO read to L2 port is counted at the released
# clocks, and the crossings are judged against the build's joined constraints.
LP_SRAM_GATES = 16
LP_CHECK_DB = $(LP_ROUTE)/$(DESIGN).final.odb
LP_CHECK_SETTINGS = $(LP_SETTINGS) CHECK_DB=$(LP_CHECK_DB) CHECK_TREE_DB=$(LP_CHECK_DB) \
  CHECK_DEF=$(LP_FINAL_DEF) CHECK_SPEF=$(LP_ROUTE)/$(DESIGN).final.spef CHECK_DIR=$(LP_DIR)/checks \
  SCAN_NETLIST=$(LP_ROUTE)/$(DESIGN).v SCAN_CHAINS=$(LP_DIR)/place/$(DESIGN).scan_chains \
  SCAN_BUILD=$(LP_DIR)/scan TESTS_RTL="$(LP_RTL)" XPROP_BUILD=$(LP_DIR)/xprop LATENCY_BUILD=$(LP_DIR)/latency \
  LATENCY_L2_PERIOD=1.111 LATENCY_CORE_PERIOD=1.0 LOOP_RESERVE_PS=60 LOOP_SRAM_GATES=$(LP_SRAM_GATES) LOOP_STCX=1

# The released builds have no SRAM clock gates, and the loop check refuses a
# layout whose gate count differs from the one it is given.
LOOP_SRAM_GATES ?= 0
LOOP_STCX ?= 0
CHECK_ENV += LOOP_SRAM_GATES=$(LOOP_SRAM_GATES) LOOP_STCX=$(LOOP_STCX)

LP_CHECKS = checks lp-check-floorplan scan-sim xprop-sim latency-sim lp-crossings
LP_CHECK_SELFTESTS = checks-selftest lp-gates-selftest lp-stcx-selftest lp-check-floorplan-selftest lp-scan-sim-selftest \
  lp-xprop-sim-selftest latency-sim-selftest crossings-selftest lp-crossings-selftest

.PHONY: lp-checks-selftest lp-check-floorplan lp-check-floorplan-selftest lp-crossings lp-crossings-selftest
.PHONY: lp-gates-selftest lp-stcx-selftest lp-scan-sim-selftest lp-xprop-sim-selftest
lp-crossings lp-crossings-selftest lp-gates-selftest lp-stcx-selftest: PNR_THREADS = $(CHECK_THREADS)
lp-check-floorplan lp-check-floorplan-selftest: PNR_THREADS = $(CHECK_THREADS)

lp-checks: lp-route
	@$(MAKE) --no-print-directory -k $(LP_CHECKS) $(LP_CHECK_SETTINGS)

lp-checks-selftest: lp-route
	@$(MAKE) --no-print-directory -k $(LP_CHECK_SELFTESTS) $(LP_CHECK_SETTINGS)

# The targets below run inside those two, with the build's settings.

# FLOORPLAN
# The released check of the floorplan and the placement, with its logs
# among the checks instead of in the placement folder.
lp-check-floorplan:
	@mkdir -p $(CHECK_DIR)/logs
	@for stage in floorplan:3_scan_swap placed:6_place; do \
	  $(FLOORPLAN_CHECK_ENV) CHECK_STAGE=$${stage%%:*} CHECK_DEF=$(PLACE_DIR)/$${stage#*:}.def \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(CHECK_DIR)/logs/floorplan_$${stage%%:*}.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|CHECK)' $(CHECK_DIR)/logs/floorplan_$${stage%%:*}.log; \
	  if [ $$status -ne 0 ]; then exit 1; fi; \
	done

lp-check-floorplan-selftest:
	@mkdir -p $(CHECK_SELFTEST_DIR)/floorplan
	@for fault in macro_rotated pin_moved die_grown; do \
	  log=$(CHECK_SELFTEST_DIR)/floorplan/$$fault.log; \
	  tclsh flow/floorplan_fault.tcl $$fault $(PLACE_DIR)/6_place.def $(CHECK_SELFTEST_DIR)/floorplan/$$fault.def || exit 1; \
	  if $(FLOORPLAN_CHECK_ENV) CHECK_STAGE=placed CHECK_DEF=$(CHECK_SELFTEST_DIR)/floorplan/$$fault.def \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "selftest $$fault: the check passed a faulty layout"; exit 1; \
	  elif ! grep -q '^FAIL' $$log; then \
	    echo "selftest $$fault: the check did not run"; tail -5 $$log; exit 1; \
	  else \
	    echo "selftest $$fault: rejected"; grep '^FAIL' $$log | $(SELFTEST_QUOTE); \
	  fi; \
	done
	@log=$(CHECK_SELFTEST_DIR)/floorplan/settings_moved.log; \
	  { $(if $(FLOW_OVERLAY),echo "source $(abspath $(FLOW_OVERLAY))";) \
	    echo "set target_utilization 0.55"; echo "set die_width 200.0"; } > $(CHECK_SELFTEST_DIR)/floorplan/settings_moved.tcl; \
	  $(FLOORPLAN_CHECK_ENV) FLOW_OVERLAY=$(CHECK_SELFTEST_DIR)/floorplan/settings_moved.tcl CHECK_STAGE=placed \
	    CHECK_DEF=$(PLACE_DIR)/6_place.def $(PNR_RUN) scripts/check_floorplan.tcl > $$log 2>&1; \
	  if ! grep -q '^FAIL settings_utilization' $$log || ! grep -q '^FAIL settings_outline' $$log; then \
	    echo "selftest settings_moved: the check took settings that leave the build's targets"; tail -5 $$log; exit 1; \
	  else echo "selftest settings_moved: rejected"; grep '^FAIL settings' $$log | $(SELFTEST_QUOTE); fi

# SRAM CLOCK GATES
# A chain of hold buffers before one gate enable, and a false path to
# another, must fail the loop only on the gate enables. The released count
# of gates must not run on this layout at all. One gate clocked from a
# register leaf must leave its SRAM pin short of the advance, and one gate
# at the weakest drive must put its SRAM pin over the slew limit.
lp-gates-selftest:
	@mkdir -p $(CHECK_SELFTEST_DIR)
	@test -n "$(CHECK_TREE_DB)" || { echo "selftest lp-gates: no layout with a clock tree"; exit 1; }
	$(call make_fault,loop_slack,gate_enable_slow,FAULT=gate_enable CHECK_DB=$(CHECK_TREE_DB))
	$(call expect_failure,loop_slack,gate_enable_slow,CHECK_DB=$(CHECK_SELFTEST_DIR)/gate_enable_slow.odb CHECK_SPEF=)
	@grep -q '^CHECK loop_slack FAIL .*; below: SRAM gate enables$$' $(CHECK_SELFTEST_DIR)/gate_enable_slow.log || \
	  { echo "selftest gate_enable_slow: the check failed on more than the SRAM gate enables"; exit 1; }
	@grep -q '^SRAM gate store write .* worst -' $(CHECK_SELFTEST_DIR)/gate_enable_slow.log && \
	  grep '^SRAM gate store write .* worst -' $(CHECK_SELFTEST_DIR)/gate_enable_slow.log | $(SELFTEST_QUOTE) || \
	  { echo "selftest gate_enable_slow: the store write gates are not below"; exit 1; }
	@cp $(SDC) $(CHECK_SELFTEST_DIR)/gate_enable_false.sdc
	@echo 'set_false_path -to [get_pins u_return_path.u_line_high.u_read_gate.u_icg/ENA]' >> $(CHECK_SELFTEST_DIR)/gate_enable_false.sdc
	@echo "FAULT false path to a return read gate enable"
	$(call expect_failure,loop_slack,gate_enable_false,CHECK_DB=$(CHECK_TREE_DB) SDC=$(CHECK_SELFTEST_DIR)/gate_enable_false.sdc)
	@grep -q '^CHECK loop_slack FAIL .* 1 untimed by logic, .*; below: SRAM gate enables$$' $(CHECK_SELFTEST_DIR)/gate_enable_false.log || \
	  { echo "selftest gate_enable_false: the untimed enable was not the reason"; exit 1; }
	@$(CHECK_ENV) CHECK_WORK=$(CHECK_SELFTEST_DIR) LOOP_SRAM_GATES=0 $(PNR_RUN) scripts/check_loop_slack.tcl \
	  > $(CHECK_SELFTEST_DIR)/gate_count.log 2>&1; \
	  if grep -q '^CHECK loop_slack FAIL cannot run: $(LP_SRAM_GATES) SRAM clock gates (ICGx5) found, 0 expected$$' \
	    $(CHECK_SELFTEST_DIR)/gate_count.log; then \
	    echo "selftest gate_count: rejected"; grep '^CHECK ' $(CHECK_SELFTEST_DIR)/gate_count.log | $(SELFTEST_QUOTE); \
	  else \
	    echo "selftest gate_count: the released count was not refused"; tail -5 $(CHECK_SELFTEST_DIR)/gate_count.log; exit 1; \
	  fi
	$(call make_fault,sram_hold,gate_clock_late,FAULT=gate_late CHECK_DB=$(CHECK_TREE_DB))
	$(call expect_failure,sram_hold,gate_clock_late,CHECK_DB=$(CHECK_SELFTEST_DIR)/gate_clock_late.odb CHECK_SPEF=)
	@grep -q '^SRAM FF: .*(least at u_store_queue.u_attributes.u_macro/wclk)$$' $(CHECK_SELFTEST_DIR)/gate_clock_late.log && \
	  grep -q '^CHECK sram_hold FAIL .*; failed: SRAM clock advance$$' $(CHECK_SELFTEST_DIR)/gate_clock_late.log && \
	  grep '^SRAM FF: .*(least at u_store_queue.u_attributes.u_macro/wclk)$$' $(CHECK_SELFTEST_DIR)/gate_clock_late.log | $(SELFTEST_QUOTE) || \
	  { echo "selftest gate_clock_late: the late gated pin was not the reason"; exit 1; }
	$(call make_fault,sram_hold,gate_slew,FAULT=gate_slew CHECK_DB=$(CHECK_TREE_DB))
	$(call expect_failure,sram_hold,gate_slew,CHECK_DB=$(CHECK_SELFTEST_DIR)/gate_slew.odb CHECK_SPEF=)
	@grep -q '^SRAM clock pin u_return_path.u_line_low.u_macro/rclk: slew .* over its limit' $(CHECK_SELFTEST_DIR)/gate_slew.log && \
	  grep -q '^CHECK sram_hold FAIL .*; failed: .*SRAM clock slew$$' $(CHECK_SELFTEST_DIR)/gate_slew.log && \
	  grep '^SRAM clock pin u_return_path.u_line_low.u_macro/rclk: slew .* over its limit' $(CHECK_SELFTEST_DIR)/gate_slew.log | $(SELFTEST_QUOTE) || \
	  { echo "selftest gate_slew: the slew was not the reason"; exit 1; }

# STCX CHECK
# 300 ps more on the back-invalidate register's bit 0 must fail the loop on
# the stcx check's cone alone, since no gather path starts there.
# Where the granule is synthesized, bit 0 reaches the cone through its
# multiplexer with some 330 ps to spare, so such a build needs a slower fault.
STCX_FAULT_PS ?= 300
lp-stcx-selftest:
	@mkdir -p $(CHECK_SELFTEST_DIR)
	@cp $(SDC) $(CHECK_SELFTEST_DIR)/stcx_slow.sdc
	@echo 'set_assigned_delay -cell -from [get_pins {u_status_input.inv_addr[0]$$_DFF_P_/CLK}] -to [get_pins {u_status_input.inv_addr[0]$$_DFF_P_/QN}] $(STCX_FAULT_PS)' \
	  >> $(CHECK_SELFTEST_DIR)/stcx_slow.sdc
	@echo "FAULT $(STCX_FAULT_PS) ps on the back-invalidate register's bit 0"
	$(call expect_failure,loop_slack,stcx_slow,SDC=$(CHECK_SELFTEST_DIR)/stcx_slow.sdc)
	@grep -q '^CHECK loop_slack FAIL .*; below: stcx cone$$' $(CHECK_SELFTEST_DIR)/stcx_slow.log || \
	  { echo "selftest stcx_slow: the stcx cone was not the reason"; exit 1; }

# SCAN SHIFT
# The released faults, with the length of chain 5 read from the chains of
# this build, since it holds one flop more than in revision A.
lp-scan-sim-selftest:
	@skipped=$$(awk '$$1 == "chain" && $$2 == 5 { print $$4 - 1 }' $(SCAN_CHAINS)); \
	  test -n "$$skipped" || { echo "SELFTEST FAIL no chain 5 in $(SCAN_CHAINS)"; exit 1; }; \
	  $(MAKE) --no-print-directory scan-sim-selftest \
	    SCAN_FAULTS="swap:'^SCAN chain 5 stage 40[12] holds' skip:'^SCAN chain 5 length $$skipped at scan_out'"

# FOUR-STATE RESET
# The released fault in a copy of the RTL that the checks take.
LP_XPROP_SELFTEST = $(XPROP_BUILD)/selftest
LP_XPROP_RTL = $(patsubst %/,%,$(dir $(filter %/l2if_arbiter.sv,$(TESTS_RTL))))
lp-xprop-sim-selftest:
	@mkdir -p $(LP_XPROP_SELFTEST)
	@test -n "$(LP_XPROP_RTL)" || { echo "SELFTEST FAIL xprop-sim: no l2if_arbiter.sv among the checks' RTL"; exit 1; }
	@scripts/xprop_fault.sh $(LP_XPROP_RTL) $(LP_XPROP_SELFTEST)
	@printf '%s\n' $(addprefix $(LP_XPROP_SELFTEST)/rtl/,$(notdir $(TESTS_RTL))) $(TESTS_MACROS) $(TESTS_CELLS) \
	  tests/xprop/xprop_tb.sv > $(LP_XPROP_SELFTEST)/files.f
	@for file in $$(cat $(LP_XPROP_SELFTEST)/files.f); do \
	  test -s $$file || { echo "SELFTEST FAIL xprop-sim: $$file missing"; exit 1; }; done
	@status=0; $(call sim_bench,$(LP_XPROP_SELFTEST)/files.f,xprop_tb,) > $(LP_XPROP_SELFTEST)/xprop.log 2>&1 || status=$$?; \
	  if $(call bench_verdict,XPROP,$(LP_XPROP_SELFTEST)/xprop.log,$$status); then \
	    echo "SELFTEST FAIL xprop-sim passed the RTL without the credit reset"; exit 1; \
	  fi; \
	  grep -q '^XPROP l2_req_valid unknown' $(LP_XPROP_SELFTEST)/xprop.log || \
	    { tail -n 5 $(LP_XPROP_SELFTEST)/xprop.log; echo "SELFTEST FAIL xprop-sim failed, but not on l2_req_valid"; exit 1; }
	@grep '^XPROP' $(LP_XPROP_SELFTEST)/xprop.log | head -n 2 | $(SELFTEST_QUOTE)
	@echo "SELFTEST PASS xprop-sim fails on the RTL without the credit reset"

# CLOCK CROSSINGS
# The crossing report, and the bound that it found on both FIFO pointers and
# the storage, which must be the one that the build's own constraints set.
LP_CROSSING_BOUND = $(shell sed -n 's/^ *set_max_delay \([0-9.]*\) -ignore_clock_latency -from \[get_clocks core_clk\].*/\1/p' \
  constraints/elder_l2if_lp.sdc)
lp-crossings:
	@mkdir -p $(CHECK_DIR)/logs
	@$(call run_crossings,$(CHECK_DIR)/logs/crossings.log,)
	@test -n "$(LP_CROSSING_BOUND)" || { echo "crossings FAIL no bound in constraints/elder_l2if_lp.sdc"; exit 1; }
	@for group in write_pointer read_pointer storage; do \
	  grep -q "^CROSSING $$group worst .*(bound $(LP_CROSSING_BOUND) ps" $(CHECK_DIR)/logs/crossings.log || \
	    { echo "crossings FAIL $$group is not bound at $(LP_CROSSING_BOUND) ps as in constraints/elder_l2if_lp.sdc"; exit 1; }; \
	done
	@echo "crossings judged against the bound of $(LP_CROSSING_BOUND) ps in constraints/elder_l2if_lp.sdc"

# The build's own bound from l2_clk to core_clk cut to 100 ps, with revision
# B's bound left as it was, must fail the read pointer. Revision B's
# constraints alone must fail the bound check, though every path meets them.
lp-crossings-selftest:
	@mkdir -p $(CHECK_SELFTEST_DIR)
	@echo "FAULT revision B's constraints alone"
	@log=$(CHECK_SELFTEST_DIR)/crossings_released_sdc.log; \
	  if $(MAKE) --no-print-directory lp-crossings SDC=constraints/elder_l2if.sdc \
	    CHECK_DIR=$(CHECK_SELFTEST_DIR)/released_sdc > $$log 2>&1; then \
	    echo "selftest released_sdc: the bound of revision B passed"; exit 1; \
	  elif ! grep -q '^crossings FAIL write_pointer is not bound at $(LP_CROSSING_BOUND) ps' $$log; then \
	    tail -5 $$log; echo "selftest released_sdc: the check failed, but not where expected"; exit 1; \
	  else \
	    echo "selftest released_sdc: rejected"; grep -E '^(CHECK|crossings) ' $$log | $(SELFTEST_QUOTE); \
	  fi
	@sed '/^# ---- constraints\/elder_l2if_lp.sdc$$/,$$ s/^\( *set_max_delay\) [0-9.]* \(-ignore_clock_latency -from \[get_clocks l2_clk\] -to \[get_clocks core_clk\]\)/\1 100 \2/' \
	  $(SDC) > $(CHECK_SELFTEST_DIR)/lp_bound_cut.sdc
	@test $$(grep -c '^ *set_max_delay 100 -ignore_clock_latency -from \[get_clocks l2_clk\]' $(CHECK_SELFTEST_DIR)/lp_bound_cut.sdc) -eq 1 && \
	  grep -q '^ *set_max_delay 1000 -ignore_clock_latency -from \[get_clocks l2_clk\]' $(CHECK_SELFTEST_DIR)/lp_bound_cut.sdc || \
	  { echo "selftest lp_bound_cut: the build's bound alone was not cut"; exit 1; }
	@echo "FAULT the build's l2_clk to core_clk bound cut to 100 ps"
	@log=$(CHECK_SELFTEST_DIR)/crossings_lp_bound_cut.log; \
	  $(CHECK_ENV) CHECK_WORK=$(CHECK_SELFTEST_DIR) SDC=$(CHECK_SELFTEST_DIR)/lp_bound_cut.sdc \
	    $(PNR_RUN) scripts/report_crossings.tcl > $$log 2>&1; \
	  if grep -q '^CHECK crossings PASS' $$log; then \
	    echo "selftest lp_bound_cut: the report passed faulty constraints"; exit 1; \
	  elif ! grep -q '^CHECK crossings FAIL' $$log || grep -q '^CHECK crossings FAIL cannot run' $$log; then \
	    echo "selftest lp_bound_cut: the report did not run"; tail -5 $$log; exit 1; \
	  elif ! grep -q '^CHECK crossings FAIL .*read_pointer: [0-9.]* ps over its bound of 100 ps' $$log; then \
	    grep '^CHECK ' $$log; echo "selftest lp_bound_cut: the report failed, but not where expected"; exit 1; \
	  else \
	    echo "selftest lp_bound_cut: rejected"; grep -E '^(CROSSING|CHECK) ' $$log | $(SELFTEST_QUOTE); \
	  fi
