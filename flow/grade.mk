# THE 1000 MHZ GRADE
# Revision B's RTL, with the grade's own patches applied to a copy, built
# from synthesis at a 1000 ps l2_clk into folders of its own. The stages
# are those of revision A, with the settings of flow/grade_settings.tcl.
GRADE_DIR ?= build/grade
GRADE_SRC = $(GRADE_DIR)/src
GRADE_PATCHES = $(sort $(wildcard grade/*.patch))
GRADE_DESIGN = $(GRADE_SRC)/design.json
GRADE_SDC = constraints/elder_l2if_1000.sdc
GRADE_RTL = $(addprefix $(GRADE_SRC)/,$(shell jq -r '.files[]' design.json))
GRADE_NETLIST = $(GRADE_DIR)/synth/$(DESIGN).v
GRADE_ROUTE = $(GRADE_DIR)/route
GRADE_FINAL_DEF = $(GRADE_ROUTE)/$(DESIGN).final.def
GRADE_GDS = $(GRADE_ROUTE)/$(DESIGN).gds
GRADE_PICTURE = doc/images/grade_routed.png
GRADE_SETTINGS = PLACE_DIR=$(GRADE_DIR)/place CTS_DIR=$(GRADE_DIR)/cts ROUTE_DIR=$(GRADE_ROUTE) \
  VIEWS_DIR=$(GRADE_DIR)/views NETLIST=$(GRADE_NETLIST) SDC=$(GRADE_SDC) FLOW_OVERLAY=flow/grade_settings.tcl
$(eval $(call stamp_rule,$(GRADE_DIR)))

.PHONY: grade-src grade-synth grade-place grade-global-route grade-route grade-gds grade-views
.PHONY: grade-picture grade-test grade-lec grade-checks

# SOURCES
# The copy starts from revision B's sources. Its design file times l2_clk
# at 1000 ps and names the grade's constraints.
export GRADE_DESIGN_EDIT = (.clocks[] | select(.port == "l2_clk")) |= (.period_ns = 1.0 | .target_ns = 1.0) | .flow.sdc = [$$sdc]
$(GRADE_DESIGN): $(ECO_DESIGN) $(call stamps_in,$(GRADE_DIR),$(GRADE_PATCHES) flow/grade.mk)
	@rm -rf $(GRADE_SRC)
	@mkdir -p $(GRADE_SRC)
	@cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(GRADE_SRC)/
	@for patch in $(GRADE_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@jq --arg prefix "$(GRADE_SRC)/" --arg sdc "$(GRADE_SDC)" "$$ECO_DESIGN_PATHS | $$GRADE_DESIGN_EDIT" \
	  design.json > $@.new
	@mv $@.new $@
	@echo "GRADE $(words $(GRADE_PATCHES)) patches applied in $(GRADE_SRC) over revision B"
grade-src: $(GRADE_DESIGN)

# The grade's RTL runs revision A's and revision B's testbench runs.
grade-test: $(GRADE_DESIGN)
	@$(MAKE) --no-print-directory -C $(GRADE_SRC) -f tb/tb.mk test TB_BUILD=$(CURDIR)/$(GRADE_DIR)/tb

# SYNTHESIS
# No ECO follows, so the store queue keeps no margin of its own.
ifneq ($(SYNTH_DIR),$(GRADE_DIR)/synth)
$(GRADE_NETLIST): $(GRADE_DESIGN)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(GRADE_DIR)/synth SYNTH_RTL="$(GRADE_RTL)" \
	  SYNTH_SDC=$(GRADE_SDC) SYNTH_MARGIN=0
endif
grade-synth: $(GRADE_NETLIST)

# LAYOUT
grade-place: $(GRADE_NETLIST)
	@$(MAKE) --no-print-directory place $(GRADE_SETTINGS)
grade-global-route: $(GRADE_NETLIST)
	@$(MAKE) --no-print-directory global_route $(GRADE_SETTINGS)
grade-route: $(GRADE_NETLIST)
	@$(MAKE) --no-print-directory route $(GRADE_SETTINGS)
grade-gds: grade-route
	@$(MAKE) --no-print-directory gds $(GRADE_SETTINGS)
grade-views: grade-route
	@$(MAKE) --no-print-directory views $(GRADE_SETTINGS)
grade-picture: grade-route
	@$(MAKE) --no-print-directory routed-picture $(GRADE_SETTINGS) ROUTED_PICTURE=$(GRADE_PICTURE)

# EQUIVALENCE
# The routed netlist against the grade's RTL.
grade-lec: grade-route
	@$(MAKE) --no-print-directory lec SYNTH_DIR=$(GRADE_DIR)/synth SYNTH_RTL="$(GRADE_RTL)" \
	  SYNTH_SDC=$(GRADE_SDC) SYNTH_MARGIN=0 LEC_NETLIST=$(GRADE_ROUTE)/$(DESIGN).v LEC_DIR=$(GRADE_DIR)/lec

# PROJECT CHECKS
# The released checks on the grade's layout, netlist and RTL. The loop keeps
# no reserve, and FIFO read to L2 port is counted at the grade's clocks.
GRADE_CHECK_DB = $(GRADE_ROUTE)/$(DESIGN).final.odb
GRADE_CHECK_SETTINGS = $(GRADE_SETTINGS) CHECK_DB=$(GRADE_CHECK_DB) CHECK_TREE_DB=$(GRADE_CHECK_DB) \
  CHECK_DEF=$(GRADE_FINAL_DEF) CHECK_SPEF=$(GRADE_ROUTE)/$(DESIGN).final.spef CHECK_DIR=$(GRADE_DIR)/checks \
  SCAN_NETLIST=$(GRADE_ROUTE)/$(DESIGN).v SCAN_CHAINS=$(GRADE_DIR)/place/$(DESIGN).scan_chains \
  SCAN_BUILD=$(GRADE_DIR)/scan TESTS_RTL="$(GRADE_RTL)" XPROP_BUILD=$(GRADE_DIR)/xprop \
  LATENCY_BUILD=$(GRADE_DIR)/latency LATENCY_L2_PERIOD=1.0 LOOP_RESERVE_PS=0
grade-checks: grade-route
	@$(MAKE) --no-print-directory -k checks check-floorplan scan-sim xprop-sim latency-sim crossings \
	  $(GRADE_CHECK_SETTINGS)
