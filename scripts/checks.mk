# PROJECT CHECKS
CHECKS = utilization slvt m7 loop_slack sram_hold clock

CHECK_DIR ?= build/checks
CTS_DIR ?= build/cts
ROUTE_DIR ?= build/route
CHECK_THREADS ?= 4

# Revision A keeps 60 ps on the gather loop for the ECO's gate (about 44 ps
# with derate). Revision B is held to what the plan leaves after it.
LOOP_RESERVE_PS ?= 60

# The paths through the gather term go through the kept gather_select nets,
# or from the term's registers where the netlist keeps none. LOOP_TERM=nets
# or registers takes one way whatever the netlist keeps.
LOOP_TERM ?=

# The newest layout is checked: routed, else with its clock tree, else placed.
CHECK_DB ?= $(firstword $(wildcard $(ROUTE_DIR)/elder_l2if.final.odb $(ROUTE_DIR)/elder_l2if.final.def \
  $(CTS_DIR)/7_cts.odb) $(PLACE_DIR)/6_place.odb)
CHECK_DEF ?= $(basename $(CHECK_DB)).def
CHECK_SPEF ?= $(if $(filter $(ROUTE_DIR)/%,$(CHECK_DB)),$(wildcard $(ROUTE_DIR)/elder_l2if.final.spef))
CHECK_TREE_DB ?= $(firstword $(wildcard $(ROUTE_DIR)/elder_l2if.final.odb $(ROUTE_DIR)/elder_l2if.final.def \
  $(CTS_DIR)/7_cts.odb))

# The floorplan as placement receives it, with the scan flops in.
CHECK_FLOORPLAN_DB ?= $(PLACE_DIR)/3_scan_swap.odb

CHECK_ENV = $(FLOW_ENV) $(TARGET_ENV) CHECK_DB=$(CHECK_DB) CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) \
  CHECK_FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB) CHECK_WORK=$(CHECK_DIR) LOOP_RESERVE_PS=$(LOOP_RESERVE_PS) LOOP_TERM=$(LOOP_TERM)
CHECK_SELFTEST_DIR = $(CHECK_DIR)/selftest
CHECK_TAGS = CHECK|GATHER|CLOCK|SRAM|VT|M7|FAULT

.PHONY: project-checks checks-selftest $(addprefix check-,$(CHECKS))
project-checks $(addprefix check-,$(CHECKS)) checks-selftest: PNR_THREADS = $(CHECK_THREADS)

# RUNS
# A run passes only on its own PASS line and a clean exit. A run that prints
# no verdict, a crash or a Tcl error among them, fails.
# run_check NAME
define run_check
$(CHECK_ENV) $(PNR_RUN) scripts/check_$(1).tcl > $(CHECK_DIR)/logs/$(1).log 2>&1; status=$$?; \
  grep -E '^($(CHECK_TAGS)) ' $(CHECK_DIR)/logs/$(1).log | grep -v '^CHECK '; \
  verdict=$$(grep -m1 '^CHECK $(1) ' $(CHECK_DIR)/logs/$(1).log); \
  if [ -z "$$verdict" ]; then \
    verdict="CHECK $(1) FAIL cannot run: no verdict (exit $$status), see $(CHECK_DIR)/logs/$(1).log"; \
    tail -5 $(CHECK_DIR)/logs/$(1).log; \
  fi; \
  echo "$$verdict"; \
  case "$$verdict" in "CHECK $(1) PASS"*) test $$status -eq 0 ;; *) false ;; esac
endef

$(addprefix check-,$(CHECKS)): check-%:
	@mkdir -p $(CHECK_DIR)/logs
	@$(call run_check,$*)

project-checks:
	@mkdir -p $(CHECK_DIR)/logs
	@failed=""; \
	$(foreach name,$(CHECKS),( $(call run_check,$(name)) ) || failed="$$failed $(name)";) \
	if [ -n "$$failed" ]; then echo "project checks failed:$$failed"; exit 1; fi; \
	echo "project checks passed: $(CHECKS)"

# SELFTESTS
# Each fault must make its check fail on a figure. A check that cannot run
# on the faulty input proves nothing, so the selftest fails then too.
# expect_failure CHECK FAULT ENV
define expect_failure
	@$(CHECK_ENV) CHECK_WORK=$(CHECK_SELFTEST_DIR) $(3) $(PNR_RUN) scripts/check_$(1).tcl > $(CHECK_SELFTEST_DIR)/$(2).log 2>&1; \
	  if grep -q '^CHECK $(1) PASS' $(CHECK_SELFTEST_DIR)/$(2).log; then \
	    echo "selftest $(2): the check passed a faulty layout"; exit 1; \
	  elif ! grep -q '^CHECK $(1) FAIL' $(CHECK_SELFTEST_DIR)/$(2).log || \
	       grep -q '^CHECK $(1) FAIL cannot run' $(CHECK_SELFTEST_DIR)/$(2).log; then \
	    echo "selftest $(2): the check did not run"; tail -5 $(CHECK_SELFTEST_DIR)/$(2).log; exit 1; \
	  else \
	    echo "selftest $(2): rejected"; grep '^CHECK ' $(CHECK_SELFTEST_DIR)/$(2).log | $(SELFTEST_QUOTE); \
	  fi
endef

# make_fault CHECK FAULT ENV: writes $(CHECK_SELFTEST_DIR)/FAULT.odb
define make_fault
	@$(CHECK_ENV) $(3) FAULT_DB=$(CHECK_SELFTEST_DIR)/$(2).odb $(PNR_RUN) scripts/check_$(1).fault.tcl \
	  > $(CHECK_SELFTEST_DIR)/$(2).fault.log 2>&1 || \
	  { echo "selftest $(2): the fault was not made"; tail -5 $(CHECK_SELFTEST_DIR)/$(2).fault.log; exit 1; }
	@grep '^FAULT ' $(CHECK_SELFTEST_DIR)/$(2).fault.log
endef

# The functional l2_clk period in $(SDC), and the one that the period_cut
# fault puts in its place.
L2_PERIOD_PS ?= 1111
PERIOD_CUT_PS ?= 950

checks-selftest:
	@mkdir -p $(CHECK_SELFTEST_DIR)
	$(call make_fault,utilization,core_shrunk,)
	$(call expect_failure,utilization,core_shrunk,CHECK_FLOORPLAN_DB=$(CHECK_SELFTEST_DIR)/core_shrunk.odb)
	$(call make_fault,slvt,slvt_swapped,)
	$(call expect_failure,slvt,slvt_swapped,CHECK_DB=$(CHECK_SELFTEST_DIR)/slvt_swapped.odb)
	$(call make_fault,m7,m7_wire,FAULT=wire)
	$(call expect_failure,m7,m7_wire,CHECK_DB=$(CHECK_SELFTEST_DIR)/m7_wire.odb)
	$(call make_fault,m7,m7_unblocked,FAULT=obstruction CHECK_DB=$(PLACE_DIR)/6_place.odb)
	$(call expect_failure,m7,m7_unblocked,CHECK_DB=$(CHECK_SELFTEST_DIR)/m7_unblocked.odb)
	@sed 's/^\( *set l2_period\) $(L2_PERIOD_PS)$$/\1 $(PERIOD_CUT_PS)/' $(SDC) > $(CHECK_SELFTEST_DIR)/period_cut.sdc
	@grep -q 'l2_period $(PERIOD_CUT_PS)$$' $(CHECK_SELFTEST_DIR)/period_cut.sdc || { echo "selftest period_cut: the period was not cut"; exit 1; }
	@echo "FAULT l2_clk period cut from $(L2_PERIOD_PS) to $(PERIOD_CUT_PS) ps"
	$(call expect_failure,loop_slack,period_cut,SDC=$(CHECK_SELFTEST_DIR)/period_cut.sdc)
	@test -n "$(CHECK_TREE_DB)" || { echo "selftest sram_clock_early: no layout with a clock tree for loop_slack"; exit 1; }
	$(call make_fault,loop_slack,sram_clock_early,CHECK_DB=$(CHECK_TREE_DB))
	$(call expect_failure,loop_slack,sram_clock_early,CHECK_DB=$(CHECK_SELFTEST_DIR)/sram_clock_early.odb CHECK_SPEF=)
	@grep -q '^CHECK loop_slack FAIL .*; below: SRAM inputs$$' $(CHECK_SELFTEST_DIR)/sram_clock_early.log || \
	  { echo "selftest sram_clock_early: the check failed on more than the SRAM inputs"; exit 1; }
	@test -n "$(CHECK_TREE_DB)" || { echo "selftest sram_clock_late: no layout with a clock tree for clock and sram_hold"; exit 1; }
	$(call make_fault,sram_hold,sram_clock_late,CHECK_DB=$(CHECK_TREE_DB))
	$(call expect_failure,sram_hold,sram_clock_late,CHECK_DB=$(CHECK_SELFTEST_DIR)/sram_clock_late.odb CHECK_SPEF=)
	@cp $(SDC) $(CHECK_SELFTEST_DIR)/sram_input_false.sdc
	@echo 'set_false_path -to [get_pins u_store_queue.g_data[0].u_data.u_macro/wdata_in[0]]' >> $(CHECK_SELFTEST_DIR)/sram_input_false.sdc
	@echo "FAULT false path to a store-data SRAM input"
	$(call expect_failure,sram_hold,sram_input_false,CHECK_DB=$(CHECK_TREE_DB) SDC=$(CHECK_SELFTEST_DIR)/sram_input_false.sdc)
	$(call make_fault,clock,port_register_early,CHECK_DB=$(CHECK_TREE_DB))
	$(call expect_failure,clock,port_register_early,CHECK_DB=$(CHECK_SELFTEST_DIR)/port_register_early.odb CHECK_SPEF=)

# CLOCK CROSSINGS
# A report beside the checks, not among CHECKS: the worst path of each
# crossing group at SS against its set_max_delay bound in $(SDC). It fails
# on a group with no path, no bound or a delay over its bound.
.PHONY: crossings crossings-selftest
crossings crossings-selftest: PNR_THREADS = $(CHECK_THREADS)

# run_crossings LOG ENV
define run_crossings
$(CHECK_ENV) $(2) $(PNR_RUN) scripts/report_crossings.tcl > $(1) 2>&1; status=$$?; \
  grep -E '^CROSSING ' $(1); \
  verdict=$$(grep -m1 '^CHECK crossings ' $(1)); \
  if [ -z "$$verdict" ]; then \
    verdict="CHECK crossings FAIL cannot run: no verdict (exit $$status), see $(1)"; \
    tail -5 $(1); \
  fi; \
  echo "$$verdict"; \
  case "$$verdict" in "CHECK crossings PASS"*) test $$status -eq 0 ;; *) false ;; esac
endef

crossings:
	@mkdir -p $(CHECK_DIR)/logs
	@$(call run_crossings,$(CHECK_DIR)/logs/crossings.log,)

# The bound from l2_clk to core_clk cut to 100 ps must fail the read
# pointer, and the bound from core_clk to l2_clk taken out must leave the
# write pointer without one.
CROSSINGS_FAULTS = bound_cut:'^CHECK crossings FAIL .*read_pointer: [0-9.]* ps over its bound of 100 ps' \
  bound_removed:'^CHECK crossings FAIL .*write_pointer: no bound'
crossings-selftest:
	@mkdir -p $(CHECK_SELFTEST_DIR)
	@sed 's/^\( *set_max_delay\) [0-9.]* \(-ignore_clock_latency -from \[get_clocks l2_clk\] -to \[get_clocks core_clk\]\)/\1 100 \2/' \
	  $(SDC) > $(CHECK_SELFTEST_DIR)/bound_cut.sdc
	@grep -q '^ *set_max_delay 100 -ignore_clock_latency -from \[get_clocks l2_clk\] -to \[get_clocks core_clk\]' \
	  $(CHECK_SELFTEST_DIR)/bound_cut.sdc || { echo "selftest bound_cut: the bound was not cut"; exit 1; }
	@echo "FAULT l2_clk to core_clk bound cut to 100 ps"
	@sed '/^ *set_max_delay [0-9.]* -ignore_clock_latency -from \[get_clocks core_clk\] -to \[get_clocks l2_clk\]/d' \
	  $(SDC) > $(CHECK_SELFTEST_DIR)/bound_removed.sdc
	@! grep -q 'set_max_delay.*-from \[get_clocks core_clk\]' $(CHECK_SELFTEST_DIR)/bound_removed.sdc && \
	  ! cmp -s $(SDC) $(CHECK_SELFTEST_DIR)/bound_removed.sdc || { echo "selftest bound_removed: the bound was not removed"; exit 1; }
	@echo "FAULT core_clk to l2_clk bound removed"
	@for entry in $(CROSSINGS_FAULTS); do \
	  fault=$${entry%%:*}; expect=$${entry#*:}; log=$(CHECK_SELFTEST_DIR)/crossings_$$fault.log; \
	  $(CHECK_ENV) CHECK_WORK=$(CHECK_SELFTEST_DIR) SDC=$(CHECK_SELFTEST_DIR)/$$fault.sdc \
	    $(PNR_RUN) scripts/report_crossings.tcl > $$log 2>&1; \
	  if grep -q '^CHECK crossings PASS' $$log; then \
	    echo "selftest $$fault: the report passed faulty constraints"; exit 1; \
	  elif ! grep -q '^CHECK crossings FAIL' $$log || grep -q '^CHECK crossings FAIL cannot run' $$log; then \
	    echo "selftest $$fault: the report did not run"; tail -5 $$log; exit 1; \
	  elif ! grep -q "$$expect" $$log; then \
	    grep '^CHECK ' $$log; echo "selftest $$fault: the report failed, but not where expected"; exit 1; \
	  else \
	    echo "selftest $$fault: rejected"; grep -E '^(CROSSING|CHECK) ' $$log | $(SELFTEST_QUOTE); \
	  fi; \
	done
