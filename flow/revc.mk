# REVISION C
# A metal-only ECO on the routed base (the low-power build under build/lp):
# the change is mapped onto the base's spare cells, and only the new
# connections are routed. Cells, fill and the wiring of every other net
# stay as the base has them.
REVC_DIR ?= build/revc
REVC_ECO_DIR = $(REVC_DIR)/eco
REVC_ROUTE = $(REVC_DIR)/route
REVC_FINAL_DEF = $(REVC_ROUTE)/$(DESIGN).final.def
REVC_GDS = $(REVC_ROUTE)/$(DESIGN).gds
REVC_NETLIST = $(REVC_DIR)/synth/$(DESIGN).v
REVC_PICTURE = doc/images/revc_routed.png
REVC_LEFS = $(filter %.lef,$(GDS_LEFS))
REVC_ENV = PLACE_DIR=$(LP_DIR)/place CTS_DIR=$(LP_DIR)/cts ROUTE_DIR=$(REVC_ROUTE) VIEWS_DIR=$(REVC_DIR)/views \
  NETLIST=$(LP_NETLIST) SDC=$(LP_SDC) SIGNOFF_MODE=func FLOW_HOME=$(FLOW_HOME) FLOW_OVERLAY=flow/revc_settings.tcl \
  ECO_DIR=$(REVC_ECO_DIR)

.PHONY: revc-eco revc-gds revc-synth revc-lec revc-views revc-picture

# ECO STAGE
# Plan, route and splice run again whenever the base's DEF or a script of
# the stage changes content.
REVC_ECO_INPUTS = $(call stamps_in,$(REVC_DIR),$(LP_FINAL_DEF) flow/revc_eco.py flow/revc_route.tcl \
  flow/revc_finish.tcl flow/revc_settings.tcl flow/lp_settings.tcl flow/settings.tcl flow/util.tcl)
$(REVC_FINAL_DEF): $(REVC_ECO_INPUTS) | lp-route
	@rm -rf $(REVC_ECO_DIR) $(REVC_ROUTE)
	@mkdir -p $(REVC_ECO_DIR) $(REVC_ROUTE)/logs
	@echo "== revision C: plan"
	@python3 flow/revc_eco.py plan $(LP_FINAL_DEF) "$(REVC_LEFS)" $(REVC_ECO_DIR) > $(REVC_ECO_DIR)/plan.log 2>&1 || \
	  { cat $(REVC_ECO_DIR)/plan.log; exit 1; }
	@grep '^ECO' $(REVC_ECO_DIR)/plan.log
	@echo "== revision C: route the new connections"
	@$(REVC_ENV) $(PNR_RUN) flow/revc_route.tcl > $(REVC_ECO_DIR)/route.log 2>&1 || \
	  { grep -E 'FLOW-FAIL|ERROR' $(REVC_ECO_DIR)/route.log | head -20; exit 1; }
	@grep -E '^ECO|violations' $(REVC_ECO_DIR)/route.log | tail -5
	@echo "== revision C: splice"
	@python3 flow/revc_eco.py splice $(REVC_ECO_DIR)/patched.def $(REVC_ECO_DIR)/scratch.routed.def \
	  $(REVC_ECO_DIR)/eco.json $(REVC_ECO_DIR)/final.def || exit 1
	@echo "== revision C: final database"
	@$(REVC_ENV) $(PNR_RUN) flow/revc_finish.tcl > $(REVC_ROUTE)/logs/finish.log 2>&1 || \
	  { grep -E 'FLOW-FAIL|ERROR' $(REVC_ROUTE)/logs/finish.log | head -20; exit 1; }
	@grep -E '^($(STAGE_LINES)|WIRING|ANTENNA)' $(REVC_ROUTE)/logs/finish.log
	@cp $(REVC_ECO_DIR)/final.def $@

revc-eco: $(REVC_FINAL_DEF)

# GDS
$(REVC_GDS): $(call stamps_in,$(REVC_DIR),$(REVC_FINAL_DEF) flow/gds.py)
	@echo "== revision C: gds"
	@$(KLAYOUT) -zz -rd design=$(DESIGN) -rd def_file=$(REVC_FINAL_DEF) -rd lyt_file=$(GDS_LYT) \
	  -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	  -rd out_file=$@ -r flow/gds.py > $(REVC_ROUTE)/logs/gds.log 2>&1 || \
	  { tail -20 $(REVC_ROUTE)/logs/gds.log; rm -f $@; exit 1; }
	@grep -E '^(GDS|FLOW-FAIL)' $(REVC_ROUTE)/logs/gds.log
revc-gds: $(REVC_GDS)

# CHANGED PATH
# Setup at SS and hold at FF through the compare pins that the ECO moves, on
# the base and on revision C, each with its own extracted parasitics.
revc-timing: $(REVC_FINAL_DEF)
	@$(REVC_ENV) TIMING_DB=$(LP_CHECK_DB) TIMING_SPEF=$(LP_ROUTE)/$(DESIGN).final.spef TIMING_TAG=before \
	  $(PNR_RUN) flow/revc_timing.tcl > $(REVC_ECO_DIR)/timing_before.log 2>&1 || \
	  { grep -E 'FLOW-FAIL|ERROR' $(REVC_ECO_DIR)/timing_before.log | head; exit 1; }
	@$(REVC_ENV) TIMING_DB=$(REVC_ROUTE)/$(DESIGN).final.odb TIMING_SPEF=$(REVC_ROUTE)/$(DESIGN).final.spef TIMING_TAG=after \
	  $(PNR_RUN) flow/revc_timing.tcl > $(REVC_ECO_DIR)/timing_after.log 2>&1 || \
	  { grep -E 'FLOW-FAIL|ERROR' $(REVC_ECO_DIR)/timing_after.log | head; exit 1; }
	@grep -h '^TIMING' $(REVC_ECO_DIR)/timing_before.log $(REVC_ECO_DIR)/timing_after.log

# SYNTHESIS AND EQUIVALENCE
# Revision C's RTL is synthesised with the base's settings for sign-off's
# equivalence check, and the routed ECO netlist is proved against it.
ifneq ($(SYNTH_DIR),$(REVC_DIR)/synth)
$(REVC_NETLIST): $(REVC_DESIGN)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(REVC_DIR)/synth SYNTH_RTL="$(REVC_RTL)" \
	  SYNTH_SDC=$(LP_SDC) SYNTH_MARGIN=$(LP_SYNTH_MARGIN)
endif
revc-synth: $(REVC_NETLIST)
# The checker pairs registers by name. The netlist it reads is a copy in
# which the spare flop that holds the granule bears the RTL register's name,
# and every register that the base's synthesis keeps under another instance
# name than revision C's synthesis (by the record that each synthesis keeps)
# bears revision C's. Neither changes a function.
REVC_LEC_NETLIST = $(REVC_DIR)/lec_netlist.v
REVC_LEC_GRANULE = $(REVC_DIR)/lec_granule.v
$(REVC_LEC_NETLIST): $(REVC_FINAL_DEF) $(REVC_NETLIST) $(LP_NETLIST) flow/revc_eco.py tools/eqcheck/lec_names.py
	@python3 flow/revc_eco.py name $(REVC_ROUTE)/$(DESIGN).v $(REVC_NETLIST) $(REVC_ECO_DIR)/eco.json $(REVC_LEC_GRANULE)
	@$(LEC_NAMES) $(REVC_LEC_GRANULE) $(call synth_ladder,$(LP_DIR)/synth) $(call synth_ladder,$(REVC_DIR)/synth) $@ || \
	  { rm -f $@; exit 1; }
# Selftest: a copy of the base's record that gives the first kept register
# an instance that the netlist lacks must stop the copy, since the name that
# revision C's record gives it is already taken.
.PHONY: revc-lec-names-selftest
revc-lec-names-selftest: $(REVC_LEC_NETLIST)
	@dir=$(REVC_DIR)/selftest/lec_names; mkdir -p $$dir; \
	awk -F '\t' 'BEGIN { OFS = "\t" } !done && !/^#/ && $$1 != "stage" && $$1 != "array" && $$2 == "kept" \
	  { $$3 = "lec_names_fault"; done = 1 } { print }' $(call synth_ladder,$(LP_DIR)/synth) > $$dir/base_ladder.txt; \
	if $(LEC_NAMES) $(REVC_LEC_GRANULE) $$dir/base_ladder.txt $(call synth_ladder,$(REVC_DIR)/synth) $$dir/netlist.v \
	  > $$dir/log 2>&1; then echo "SELFTEST FAIL lec_names: a record that the netlist does not match was passed"; exit 1; \
	elif grep -q '^LEC-NAMES FAIL .* is already an instance of ' $$dir/log; then \
	  echo "SELFTEST PASS lec_names: a record that the netlist does not match stops the copy"; \
	else cat $$dir/log; echo "SELFTEST FAIL lec_names: the copy stopped, but not on the unmatched register"; exit 1; fi
revc-lec: $(REVC_LEC_NETLIST)
	@$(MAKE) --no-print-directory lec SYNTH_DIR=$(REVC_DIR)/synth SYNTH_RTL="$(REVC_RTL)" \
	  SYNTH_SDC=$(LP_SDC) SYNTH_MARGIN=$(LP_SYNTH_MARGIN) LEC_NETLIST=$(REVC_LEC_NETLIST) LEC_DIR=$(REVC_DIR)/lec

# PROJECT CHECKS
# The base's checks on revision C's routed database, netlist and RTL. The
# chains are the base's, the used spare flop among them.
REVC_CHECK_SETTINGS = $(LP_CHECK_SETTINGS) CHECK_DB=$(REVC_ROUTE)/$(DESIGN).final.odb \
  CHECK_TREE_DB=$(REVC_ROUTE)/$(DESIGN).final.odb CHECK_DEF=$(REVC_FINAL_DEF) \
  CHECK_SPEF=$(REVC_ROUTE)/$(DESIGN).final.spef CHECK_DIR=$(REVC_DIR)/checks SCAN_NETLIST=$(REVC_ROUTE)/$(DESIGN).v \
  SCAN_BUILD=$(REVC_DIR)/scan TESTS_RTL="$(REVC_RTL)" XPROP_BUILD=$(REVC_DIR)/xprop LATENCY_BUILD=$(REVC_DIR)/latency
revc-checks: $(REVC_FINAL_DEF) $(REVC_DESIGN)
	@$(MAKE) --no-print-directory -k $(LP_CHECKS) $(REVC_CHECK_SETTINGS)

# VIEWS AND PICTURE
# The views' session reads revision C's database by VIEW_DB. The other
# settings are the base's, whose stages are built, so that nothing here can
# start one again.
REVC_VIEW_SETTINGS = $(LP_SETTINGS) VIEWS_DIR=$(REVC_DIR)/views VIEW_DB=$(REVC_ROUTE)/$(DESIGN).final.odb
revc-views: $(REVC_FINAL_DEF)
	@$(MAKE) --no-print-directory views $(REVC_VIEW_SETTINGS)
# The spares that the ECO uses are drawn highlighted.
$(REVC_PICTURE): $(call stamps_in,$(REVC_DIR),$(REVC_FINAL_DEF) flow/picture.tcl flow/picture_draw.tcl)
	@mkdir -p $(@D) $(REVC_ROUTE)/logs
	@rm -f $@ $(REVC_ROUTE)/routed_full.png
	@QT_QPA_PLATFORM=offscreen $(REVC_ENV) PICTURE_DEF=$(REVC_FINAL_DEF) PICTURE=$(REVC_ROUTE)/routed_full.png \
	  PICTURE_HIDDEN="$(ROUTED_PICTURE_HIDDEN)" PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  PICTURE_MARK="$$(jq -r '[.spares[].instance] | join(" ")' $(REVC_ECO_DIR)/eco.json)" \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl > $(REVC_ROUTE)/logs/picture.log 2>&1 || \
	  { tail -20 $(REVC_ROUTE)/logs/picture.log; exit 1; }
	@test -s $(REVC_ROUTE)/routed_full.png || { echo "no picture written"; exit 1; }
	@$(IMAGE_CONVERT) $(REVC_ROUTE)/routed_full.png -colors 16 PNG8:$@
revc-picture: $(REVC_PICTURE)
.PHONY: revc-timing revc-checks

# CLOSE-UP
# The spares that the ECO uses and its new nets, 6 um round them, over the
# cells alone.
REVC_CLOSEUP = doc/images/revc_spares_closeup.png
$(REVC_CLOSEUP): $(call stamps_in,$(REVC_DIR),$(REVC_FINAL_DEF) flow/picture.tcl flow/picture_draw.tcl)
	@mkdir -p $(@D) $(REVC_ROUTE)/logs
	@rm -f $@ $(REVC_ROUTE)/closeup_full.png
	@QT_QPA_PLATFORM=offscreen $(REVC_ENV) PICTURE_DEF=$(REVC_FINAL_DEF) PICTURE=$(REVC_ROUTE)/closeup_full.png \
	  PICTURE_HIDDEN="M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8" PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_ZOOM=6 \
	  PICTURE_MARK="$$(jq -r '[.spares[].instance] | join(" ")' $(REVC_ECO_DIR)/eco.json)" \
	  PICTURE_NETS="$$(jq -r '.new_nets | join(" ")' $(REVC_ECO_DIR)/eco.json)" \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl > $(REVC_ROUTE)/logs/closeup.log 2>&1 || \
	  { tail -20 $(REVC_ROUTE)/logs/closeup.log; exit 1; }
	@test -s $(REVC_ROUTE)/closeup_full.png || { echo "no picture written"; exit 1; }
	@$(IMAGE_CONVERT) $(REVC_ROUTE)/closeup_full.png -colors 16 PNG8:$@
.PHONY: revc-closeup
revc-closeup: $(REVC_CLOSEUP)

# MUTANTS OF THE LOW-POWER BUILD'S BENCHES
# On the copy of revision C's sources that revc-lp-bench lays out.
.PHONY: revc-lp-bench-selftest
revc-lp-bench-selftest: $(REVC_DESIGN)
	@rm -rf $(REVC_LP_SRC)
	@cp -r $(REVC_SRC) $(REVC_LP_SRC)
	@sed -i 's#$(REVC_SRC)/#$(REVC_LP_SRC)/#g' $(REVC_LP_SRC)/design.json
	@mkdir -p $(REVC_DIR)/lp_bench
	@$(MAKE) --no-print-directory lp-bench-selftest LP_SRC=$(REVC_LP_SRC) LP_DESIGN=$(REVC_LP_SRC)/design.json \
	  LP_BENCH_DIR=$(REVC_DIR)/lp_bench
