# PROJECT CHECKS
CHECKS = utilization slvt m7 loop_slack sram_hold clock

CHECK_DIR ?= build/checks
CTS_DIR ?= build/cts
ROUTE_DIR ?= build/route
CHECK_THREADS ?= 4

# Revision A keeps 60 ps on the gather loop for the ECO's gate (about 44 ps
# with derate). Revision B is held to what the plan leaves after it.
LOOP_RESERVE_PS ?= 60

# The newest layout is checked: routed, else with its clock tree, else placed.
CHECK_DB ?= $(firstword $(wildcard $(ROUTE_DIR)/elder_l2if.final.odb $(ROUTE_DIR)/elder_l2if.final.def \
  $(CTS_DIR)/7_cts.odb) $(PLACE_DIR)/6_place.odb)
CHECK_DEF ?= $(basename $(CHECK_DB)).def
CHECK_SPEF ?= $(if $(filter $(ROUTE_DIR)/%,$(CHECK_DB)),$(wildcard $(ROUTE_DIR)/elder_l2if.final.spef))
CHECK_TREE_DB ?= $(firstword $(wildcard $(ROUTE_DIR)/elder_l2if.final.odb $(ROUTE_DIR)/elder_l2if.final.def \
  $(CTS_DIR)/7_cts.odb))

# The floorplan as placement receives it, with the scan flops in.
CHECK_FLOORPLAN_DB ?= $(PLACE_DIR)/3_scan_swap.odb

CHECK_ENV = $(FLOW_ENV) CHECK_DB=$(CHECK_DB) CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) \
  CHECK_FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB) CHECK_WORK=$(CHECK_DIR) LOOP_RESERVE_PS=$(LOOP_RESERVE_PS)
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
	    echo "selftest $(2): rejected"; grep '^CHECK ' $(CHECK_SELFTEST_DIR)/$(2).log; \
	  fi
endef

# make_fault CHECK FAULT ENV: writes $(CHECK_SELFTEST_DIR)/FAULT.odb
define make_fault
	@$(CHECK_ENV) $(3) FAULT_DB=$(CHECK_SELFTEST_DIR)/$(2).odb $(PNR_RUN) scripts/check_$(1).fault.tcl \
	  > $(CHECK_SELFTEST_DIR)/$(2).fault.log 2>&1 || \
	  { echo "selftest $(2): the fault was not made"; tail -5 $(CHECK_SELFTEST_DIR)/$(2).fault.log; exit 1; }
	@grep '^FAULT ' $(CHECK_SELFTEST_DIR)/$(2).fault.log
endef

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
	@sed 's/^\( *set l2_period\) 1111$$/\1 950/' $(SDC) > $(CHECK_SELFTEST_DIR)/period_cut.sdc
	@grep -q 'l2_period 950' $(CHECK_SELFTEST_DIR)/period_cut.sdc || { echo "selftest period_cut: the period was not cut"; exit 1; }
	@echo "FAULT l2_clk period cut from 1111 to 950 ps"
	$(call expect_failure,loop_slack,period_cut,SDC=$(CHECK_SELFTEST_DIR)/period_cut.sdc)
	@test -n "$(CHECK_TREE_DB)" || { echo "selftest sram_clock_late: no layout with a clock tree for clock and sram_hold"; exit 1; }
	$(call make_fault,sram_hold,sram_clock_late,CHECK_DB=$(CHECK_TREE_DB))
	$(call expect_failure,sram_hold,sram_clock_late,CHECK_DB=$(CHECK_SELFTEST_DIR)/sram_clock_late.odb CHECK_SPEF=)
	@cp $(SDC) $(CHECK_SELFTEST_DIR)/sram_input_false.sdc
	@echo 'set_false_path -to [get_pins u_store_queue.g_data[0].u_data.u_macro/wdata_in[0]]' >> $(CHECK_SELFTEST_DIR)/sram_input_false.sdc
	@echo "FAULT false path to a store-data SRAM input"
	$(call expect_failure,sram_hold,sram_input_false,CHECK_DB=$(CHECK_TREE_DB) SDC=$(CHECK_SELFTEST_DIR)/sram_input_false.sdc)
	$(call make_fault,clock,port_register_early,CHECK_DB=$(CHECK_TREE_DB))
	$(call expect_failure,clock,port_register_early,CHECK_DB=$(CHECK_SELFTEST_DIR)/port_register_early.odb CHECK_SPEF=)
