# THE COMPACT BUILD
# Revision C's function built again from synthesis in the 188.46 x 94.23 um
# slot at 60% utilization, as a new tapeout base with spares. Its sources are
# revision C's, with the build's own patches in compact/ applied after
# revision C's; the stages are the base's, with flow/compact_settings.tcl
# read last.
COMPACT_DIR ?= build/compact
COMPACT_SRC = $(COMPACT_DIR)/src
COMPACT_PATCHES = $(sort $(wildcard compact/*.patch))
COMPACT_DESIGN = $(COMPACT_SRC)/design.json
COMPACT_SDC = $(COMPACT_SRC)/$(notdir $(LP_SDC))
COMPACT_RTL = $(patsubst $(REVC_SRC)/%,$(COMPACT_SRC)/%,$(REVC_RTL))
COMPACT_NETLIST = $(COMPACT_DIR)/synth/$(DESIGN).v
COMPACT_ROUTE = $(COMPACT_DIR)/route
COMPACT_FINAL_DEF = $(COMPACT_ROUTE)/$(DESIGN).final.def
COMPACT_GDS = $(COMPACT_ROUTE)/$(DESIGN).gds
COMPACT_PICTURE = doc/images/compact_routed.png
COMPACT_SETTINGS = PLACE_DIR=$(COMPACT_DIR)/place CTS_DIR=$(COMPACT_DIR)/cts ROUTE_DIR=$(COMPACT_ROUTE) \
  VIEWS_DIR=$(COMPACT_DIR)/views NETLIST=$(COMPACT_NETLIST) SDC=$(COMPACT_SDC) \
  FLOW_OVERLAY=flow/compact_settings.tcl FLOW_EXTRA=flow/spares.tcl ROUTE_FROM=7_loop_spares FINAL_FROM=10_hold_eco
$(eval $(call stamp_rule,$(COMPACT_DIR)))

.PHONY: compact-src compact-synth compact-place compact-cts compact-global-route compact-route
.PHONY: compact-gds compact-views compact-picture compact-lec compact-test

# SOURCES
$(COMPACT_DESIGN): $(REVC_DESIGN) $(call stamps_in,$(COMPACT_DIR),$(COMPACT_PATCHES) flow/compact.mk)
	@rm -rf $(COMPACT_SRC)
	@mkdir -p $(COMPACT_SRC)
	@cp -r $(addprefix $(REVC_SRC)/,$(ECO_COPIED) $(notdir $(LP_SDC))) $(COMPACT_SRC)/
	@rm -f $(COMPACT_SRC)/design.json
	@for patch in $(COMPACT_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(COMPACT_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@jq --arg from "$(REVC_SRC)/" --arg to "$(COMPACT_SRC)/" "$$REVC_DESIGN_PATHS" $(REVC_DESIGN) > $@.new
	@mv $@.new $@
	@echo "COMPACT $(words $(COMPACT_PATCHES)) patches applied in $(COMPACT_SRC) over revision C"
compact-src: $(COMPACT_DESIGN)
$(COMPACT_SDC) $(COMPACT_RTL): $(COMPACT_DESIGN)

# SYNTHESIS
COMPACT_SYNTH_MARGIN := 60
ifneq ($(SYNTH_DIR),$(COMPACT_DIR)/synth)
$(COMPACT_NETLIST): $(COMPACT_DESIGN)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(COMPACT_DIR)/synth SYNTH_RTL="$(COMPACT_RTL)" \
	  SYNTH_SDC=$(COMPACT_SDC) SYNTH_MARGIN=$(COMPACT_SYNTH_MARGIN)
endif
compact-synth: $(COMPACT_NETLIST)

# LAYOUT
compact-place: $(COMPACT_NETLIST)
	@$(MAKE) --no-print-directory place $(COMPACT_SETTINGS)
compact-cts: $(COMPACT_NETLIST)
	@$(MAKE) --no-print-directory cts $(COMPACT_SETTINGS)
compact-global-route: $(COMPACT_NETLIST)
	@$(MAKE) --no-print-directory global_route $(COMPACT_SETTINGS)
compact-route: $(COMPACT_NETLIST)
	@$(MAKE) --no-print-directory route $(COMPACT_SETTINGS)
compact-gds: compact-route
	@$(MAKE) --no-print-directory gds $(COMPACT_SETTINGS)
compact-views: compact-route
	@$(MAKE) --no-print-directory views $(COMPACT_SETTINGS)
compact-picture: compact-route
	@$(MAKE) --no-print-directory routed-picture $(COMPACT_SETTINGS) ROUTED_PICTURE=$(COMPACT_PICTURE) \
	  PICTURE_MARK="spare_?_?_*" PICTURE_MARK_OTHER="spare_loop_*"

# EQUIVALENCE
compact-lec: compact-route
	@$(MAKE) --no-print-directory lec SYNTH_DIR=$(COMPACT_DIR)/synth SYNTH_RTL="$(COMPACT_RTL)" \
	  SYNTH_SDC=$(COMPACT_SDC) SYNTH_MARGIN=$(COMPACT_SYNTH_MARGIN) LEC_NETLIST=$(COMPACT_ROUTE)/$(DESIGN).v \
	  LEC_DIR=$(COMPACT_DIR)/lec

# TESTS
# Revision A's twelve runs and revision B's four, with revision C's model and testbench.
compact-test: $(COMPACT_DESIGN)
	@$(MAKE) --no-print-directory -C $(COMPACT_SRC) -f tb/tb.mk test TB_BUILD=$(CURDIR)/$(COMPACT_DIR)/tb

# PROJECT CHECKS
# The base's checks, with its 60 ps loop reserve and the stcx cone, on the
# build's routed database, netlist, chains and RTL.
COMPACT_CHECK_DB = $(COMPACT_ROUTE)/$(DESIGN).final.odb
COMPACT_CHECK_SETTINGS = $(COMPACT_SETTINGS) CHECK_DB=$(COMPACT_CHECK_DB) CHECK_TREE_DB=$(COMPACT_CHECK_DB) \
  CHECK_DEF=$(COMPACT_FINAL_DEF) CHECK_SPEF=$(COMPACT_ROUTE)/$(DESIGN).final.spef CHECK_DIR=$(COMPACT_DIR)/checks \
  SCAN_NETLIST=$(COMPACT_ROUTE)/$(DESIGN).v SCAN_CHAINS=$(COMPACT_DIR)/place/$(DESIGN).scan_chains \
  SCAN_BUILD=$(COMPACT_DIR)/scan TESTS_RTL="$(COMPACT_RTL)" XPROP_BUILD=$(COMPACT_DIR)/xprop \
  LATENCY_BUILD=$(COMPACT_DIR)/latency LATENCY_L2_PERIOD=1.111 LATENCY_CORE_PERIOD=1.0 LOOP_RESERVE_PS=60 \
  LOOP_SRAM_GATES=$(LP_SRAM_GATES) LOOP_STCX=1 TARGET_DIE_WIDTH=188.46 TARGET_DIE_HEIGHT=94.23 \
  TARGET_UTILIZATION=0.60 STCX_FAULT_PS=500
.PHONY: compact-checks compact-checks-selftest
compact-checks: compact-route $(COMPACT_DESIGN)
	@$(MAKE) --no-print-directory -k $(LP_CHECKS) $(COMPACT_CHECK_SETTINGS)
compact-checks-selftest: compact-route $(COMPACT_DESIGN)
	@$(MAKE) --no-print-directory -k $(LP_CHECK_SELFTESTS) $(COMPACT_CHECK_SETTINGS)

# BENCHES
# Revision C's directed runs on the build's RTL, each of which must pass,
# and the low-power build's benches on a copy of the build's sources laid
# out as the low-power build's.
COMPACT_BENCH_DIR = $(COMPACT_DIR)/bench
COMPACT_LP_SRC = $(COMPACT_DIR)/lp_src
.PHONY: compact-bench compact-lp-bench
compact-bench: $(COMPACT_DESIGN) $(REVC_DESIGN)
	@diff -rq $(COMPACT_SRC)/model $(REVC_SRC)/model && diff -rq $(COMPACT_SRC)/tb $(REVC_SRC)/tb || \
	  { echo "COMPACT BENCH FAIL the build's model or testbench differs from revision C's, which the runs take"; exit 1; }
	@rm -rf $(COMPACT_BENCH_DIR)
	@$(MAKE) --no-print-directory -j $(REVC_BENCH_JOBS) $(addprefix revc-bench-run-,$(REVC_BENCH_RUNS)) \
	  REVC_RUN_DIR=$(COMPACT_BENCH_DIR) REVC_RUN_RTL=$(COMPACT_SRC)/rtl
	@failed=0; \
	$(foreach run,$(REVC_BENCH_RUNS),\
	  if $(call revc_bench_passed,$(run),$(COMPACT_BENCH_DIR)); then echo "PASS $(run) on the compact build"; \
	  else failed=$$((failed + 1)); echo "FAIL $(run) on the compact build ($(COMPACT_BENCH_DIR)/$(run).log)"; \
	    grep -h -m 3 -e 'ERROR' -e '%Error' $(COMPACT_BENCH_DIR)/$(run).log; fi;) \
	if [ $$failed -eq 0 ]; then echo "COMPACT BENCH PASS"; else echo "COMPACT BENCH FAIL: $$failed runs failed"; exit 1; fi
compact-lp-bench: $(COMPACT_DESIGN)
	@rm -rf $(COMPACT_LP_SRC)
	@cp -r $(COMPACT_SRC) $(COMPACT_LP_SRC)
	@sed -i 's#$(COMPACT_SRC)/#$(COMPACT_LP_SRC)/#g' $(COMPACT_LP_SRC)/design.json
	@$(MAKE) --no-print-directory lp-bench LP_SRC=$(COMPACT_LP_SRC) LP_DESIGN=$(COMPACT_LP_SRC)/design.json \
	  LP_BENCH_DIR=$(COMPACT_DIR)/lp_bench

# CONGESTION
# The database after global route, routed again in the viewer's session,
# with its usage by layer and a picture of the routing congestion.
COMPACT_CONGESTION_PICTURE = doc/images/compact_congestion.png
.PHONY: compact-congestion
compact-congestion: compact-global-route
	@mkdir -p $(COMPACT_ROUTE)/logs
	@QT_QPA_PLATFORM=offscreen $(FLOW_ENV) FLOW_OVERLAY=flow/compact_settings.tcl \
	  CONGESTION_DEF=$(COMPACT_ROUTE)/8_global_route.def CONGESTION_REPORT=$(COMPACT_ROUTE)/congestion_picture.rpt \
	  PICTURE=$(COMPACT_ROUTE)/congestion_full.png PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  $(OPENROAD) -exit -no_splash flow/congestion.tcl > $(COMPACT_ROUTE)/logs/congestion.log 2>&1 || \
	  { tail -20 $(COMPACT_ROUTE)/logs/congestion.log; exit 1; }
	@test -s $(COMPACT_ROUTE)/congestion_full.png || { echo "no picture written"; exit 1; }
	@sed -n '/Final congestion report/,/^Total /p' $(COMPACT_ROUTE)/logs/congestion.log | sed 's/^\[INFO GRT-0096\] //'
	@$(IMAGE_CONVERT) $(COMPACT_ROUTE)/congestion_full.png -colors 16 PNG8:$(COMPACT_CONGESTION_PICTURE)

# SPARE REACH
# Every placed cell within 21 um of a grid cluster's centre, 24 grid clusters
# of 22 cells with 48 flops, 36 loop clusters, and every one of the 2,327 loop
# endpoints within 12 um, in Manhattan distance, of a spare of each kind that
# the loop clusters hold. The selftests drop a grid cluster, a grid cell, a
# loop cluster that the reach needs and a loop cell from copies of the DEF,
# and each must fail.
COMPACT_SPARE_REACH_UM = 21
COMPACT_LOOP_REACH_UM = 12
COMPACT_SPARE_LEFS = $(filter-out %tech_1x_201209.lef,$(GDS_LEFS))
COMPACT_SPARE_FAULTS = cluster_dropped:'^ *- spare_1_4_' cell_dropped:'^ *- spare_1_4_invx1_0 ' \
  loop_cluster_dropped:'^ *- spare_loop_2_' loop_cell_dropped:'^ *- spare_loop_1_aoi22x1_0 '
COMPACT_SPARE_CHECK = python3 scripts/spare_reach.py
COMPACT_LOOP_ENDPOINTS = 2327
COMPACT_LOOP_CLUSTERS = 36
COMPACT_SPARE_ARGS = $(COMPACT_SPARE_REACH_UM) --loop-reach $(COMPACT_LOOP_REACH_UM) \
  --loop-endpoints $(COMPACT_LOOP_ENDPOINTS) --loop-clusters $(COMPACT_LOOP_CLUSTERS) --lef $(COMPACT_SPARE_LEFS)
.PHONY: compact-spares compact-spares-selftest
compact-spares: compact-route
	@mkdir -p $(COMPACT_DIR)/checks
	@$(COMPACT_SPARE_CHECK) $(COMPACT_FINAL_DEF) $(COMPACT_SPARE_ARGS) > $(COMPACT_DIR)/checks/spares.log; \
	  status=$$?; grep -v '^SPARE spare_' $(COMPACT_DIR)/checks/spares.log; exit $$status
compact-spares-selftest: compact-route
	@mkdir -p $(COMPACT_DIR)/checks/selftest
	@for fault in $(COMPACT_SPARE_FAULTS); do \
	  name=$${fault%%:*}; pattern=$${fault#*:}; file=$(COMPACT_DIR)/checks/selftest/spare_$$name; \
	  grep -v "$$pattern" $(COMPACT_FINAL_DEF) > $$file.def; \
	  if cmp -s $$file.def $(COMPACT_FINAL_DEF); then echo "selftest $$name: the fault left the DEF as it was"; exit 1; fi; \
	  if $(COMPACT_SPARE_CHECK) $$file.def $(COMPACT_SPARE_ARGS) > $$file.log; then \
	    echo "selftest $$name: the check passed a faulty layout"; exit 1; \
	  elif grep -q '^SPARE FAIL' $$file.log; then \
	    echo "selftest $$name: rejected"; grep '^SPARE FAIL' $$file.log | $(SELFTEST_QUOTE); \
	  else echo "selftest $$name: the check did not run"; exit 1; fi; \
	done

# SPARE MAP
# Every spare cell of the routed layout by cluster, kind and centre, for the
# hand-off.
COMPACT_SPARE_MAP = doc/compact_spare_map.csv
.PHONY: compact-spare-map
compact-spare-map: compact-route
	@$(COMPACT_SPARE_CHECK) $(COMPACT_FINAL_DEF) $(COMPACT_SPARE_ARGS) --map $(COMPACT_SPARE_MAP) > /dev/null

# COST OF A SPARE CELL
# The loop endpoints ranked by the Manhattan detour through their nearest
# spares and by their slack less the predicted cost, and the worst 40 of both
# spliced with every kind, timed at SS on placement estimates before and
# after at every load of the spliced net. A cost above 60 ps fails. The
# prediction takes 1.65 ps for every micron of detour, half of the 3.3 ps a
# micron of distance measured on release 1.4's layout, since a detour runs
# out and back. The selftests offer only the grid's spares, which must fail,
# raise the limit to 200 ps, which must pass, and give the pending verdict a
# log with a worse figure than signoff/pending allows, which must fail.
COMPACT_COST_SETTINGS = COST_DB=$(COMPACT_CHECK_DB) COST_PS_PER_UM=1.65 COST_RANK=40
COMPACT_COST_SPARES ?= spare_*
.PHONY: compact-spare-cost compact-spare-cost-selftest
compact-spare-cost: compact-route
	@mkdir -p $(COMPACT_DIR)/checks/logs
	@$(FLOW_ENV) $(COMPACT_SETTINGS) $(COMPACT_COST_SETTINGS) COST_LIMIT_PS=60 COST_SPARES='$(COMPACT_COST_SPARES)' \
	  $(PNR_RUN) flow/spare_cost.tcl > $(COMPACT_DIR)/checks/logs/spare_cost.log 2>&1; status=$$?; \
	  grep -E '^COST (kind|PASS [0-9]|FAIL)|FLOW-FAIL' $(COMPACT_DIR)/checks/logs/spare_cost.log; exit $$status
compact-spare-cost-selftest: compact-route
	@mkdir -p $(COMPACT_DIR)/checks/selftest
	@log=$(COMPACT_DIR)/checks/selftest/spare_cost_grid_only.log; \
	if $(FLOW_ENV) $(COMPACT_SETTINGS) $(COMPACT_COST_SETTINGS) COST_LIMIT_PS=60 COST_SPARES='spare_[0-9]*' \
	  $(PNR_RUN) flow/spare_cost.tcl > $$log 2>&1; then \
	  echo "selftest grid_only: the check passed a layout without loop clusters"; exit 1; \
	elif grep -q '^COST FAIL [0-9]* splices' $$log; then \
	  echo "selftest grid_only: rejected"; grep '^COST FAIL [0-9]* splices' $$log | $(SELFTEST_QUOTE); \
	else echo "selftest grid_only: the check did not run"; exit 1; fi
	@log=$(COMPACT_DIR)/checks/selftest/spare_cost_limit_200.log; \
	if $(FLOW_ENV) $(COMPACT_SETTINGS) $(COMPACT_COST_SETTINGS) COST_LIMIT_PS=200 COST_SPARES='$(COMPACT_COST_SPARES)' \
	  $(PNR_RUN) flow/spare_cost.tcl > $$log 2>&1 && grep -q '^COST PASS [0-9]* splices' $$log; then \
	  echo "selftest limit_200: passed"; grep '^COST PASS [0-9]* splices' $$log; \
	else echo "selftest limit_200: the check failed where every splice is inside the limit"; exit 1; fi
	@dir=$(COMPACT_DIR)/checks/selftest; echo 1 > $$dir/pending_status; \
	sed -E 's/worst ([0-9.]+) ps/worst 999.0 ps/' $(COMPACT_DIR)/checks/selftest/spare_cost_grid_only.log > $$dir/pending_worse.log; \
	if python3 scripts/pending_verdict.py compact_spare_cost $$dir/pending_status $$dir/pending_worse.log signoff/pending \
	  > $$dir/pending.log; then echo "selftest pending_worse: the verdict let a worse figure through"; exit 1; \
	elif grep -q '^PENDING compact_spare_cost FAIL' $$dir/pending.log; then echo "selftest pending_worse: rejected"; \
	else echo "selftest pending_worse: the verdict did not run"; exit 1; fi

# TRIAL AT GLOBAL ROUTE
# The loop check, the spare reach and the cost of a spare cell on the
# database after global route, on placement estimates, before anything is
# detail-routed.
COMPACT_TRIAL_DIR = $(COMPACT_DIR)/trial
COMPACT_TRIAL_DB = $(COMPACT_ROUTE)/8_global_route.odb
.PHONY: compact-trial
compact-trial: compact-global-route $(COMPACT_DESIGN)
	@mkdir -p $(COMPACT_TRIAL_DIR)/logs
	-@$(MAKE) --no-print-directory check-loop_slack $(COMPACT_CHECK_SETTINGS) CHECK_DB=$(COMPACT_TRIAL_DB) \
	  CHECK_TREE_DB=$(COMPACT_TRIAL_DB) CHECK_SPEF= CHECK_DIR=$(COMPACT_TRIAL_DIR)
	-@$(COMPACT_SPARE_CHECK) $(COMPACT_ROUTE)/8_global_route.def $(COMPACT_SPARE_ARGS) | grep -v '^SPARE spare_'
	@$(FLOW_ENV) $(COMPACT_SETTINGS) $(COMPACT_COST_SETTINGS) COST_DB=$(COMPACT_TRIAL_DB) COST_LIMIT_PS=60 \
	  COST_SPARES='$(COMPACT_COST_SPARES)' \
	  $(PNR_RUN) flow/spare_cost.tcl > $(COMPACT_TRIAL_DIR)/logs/spare_cost.log 2>&1; status=$$?; \
	  grep -E '^COST (kind|splice|PASS|FAIL)|FLOW-FAIL' $(COMPACT_TRIAL_DIR)/logs/spare_cost.log; exit $$status
