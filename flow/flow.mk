# SETTINGS
DESIGN := elder_l2if
PLACE_DIR ?= build/place
CTS_DIR ?= build/cts
ROUTE_DIR ?= build/route
VIEWS_DIR ?= build/views
NETLIST ?= build/synth/elder_l2if.v
SDC ?= constraints/elder_l2if.sdc
SIGNOFF_MODE ?= func
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
KLAYOUT ?= klayout
IMAGE_CONVERT ?= convert
PICTURE ?= doc/images/placed.png
ROUTED_PICTURE ?= doc/images/routed.png
PICTURE_MARK ?=
PICTURE_MARK_OTHER ?=
PICTURE_WIDTH ?= 800

FLOW_OVERLAY ?=
FLOW_EXTRA ?=
ROUTE_FROM ?= 7_cts
FINAL_FROM ?= 9_route
FLOW_ENV = PLACE_DIR=$(PLACE_DIR) CTS_DIR=$(CTS_DIR) ROUTE_DIR=$(ROUTE_DIR) VIEWS_DIR=$(VIEWS_DIR) \
  NETLIST=$(NETLIST) SDC=$(SDC) SIGNOFF_MODE=$(SIGNOFF_MODE) FLOW_HOME=$(FLOW_HOME) FLOW_OVERLAY=$(FLOW_OVERLAY) \
  ROUTE_FROM=$(ROUTE_FROM)
FLOW_COMMON = flow/settings.tcl flow/util.tcl $(SDC) $(FLOW_OVERLAY) $(FLOW_EXTRA)

# Stages rerun on a change of content, not of date: each input has a stamp
# that is rewritten only when its hash changes. Each stage folder keeps its
# own stamps.
stamps_in = $(addprefix $(1)/stamps/,$(addsuffix .sha256,$(2)))
stamps = $(call stamps_in,$(PLACE_DIR),$(1))

define stamp_rule
$(1)/stamps/%.sha256: % FORCE
	@mkdir -p $$(@D)
	@sha256sum $$< | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach dir,$(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(VIEWS_DIR),$(eval $(call stamp_rule,$(dir))))

# STAGES
# pnr_stage NAME SCRIPT INPUTS [FOLDER]
STAGE_LINES = STAGE|UTILIZATION|SLACK|HOLD|VT|SCAN|AREA|CLOCK|FILL|DRC|ANTENNA|WIRING|OVERFLOW|SRAM|SPARE|LOOP
define pnr_stage
$(or $(4),$(PLACE_DIR))/$(1).odb: $(call stamps_in,$(or $(4),$(PLACE_DIR)),flow/$(2).tcl $(FLOW_COMMON) $(3))
	@mkdir -p $(or $(4),$(PLACE_DIR))/logs
	@echo "== $(1)"
	@$(FLOW_ENV) $(PNR_RUN) flow/$(2).tcl > $(or $(4),$(PLACE_DIR))/logs/$(1).log 2>&1 || \
	  { grep -E 'FLOW-FAIL|ERROR' $(or $(4),$(PLACE_DIR))/logs/$(1).log | head -20; rm -f $$@; exit 1; }
	@grep -E '^($(STAGE_LINES))' $(or $(4),$(PLACE_DIR))/logs/$(1).log || true
endef

$(eval $(call pnr_stage,1_floorplan,floorplan,$(NETLIST)))
$(eval $(call pnr_stage,2_pdn,pdn,$(PLACE_DIR)/1_floorplan.odb))
$(eval $(call pnr_stage,3_scan_swap,scan_swap,$(PLACE_DIR)/2_pdn.odb))
$(eval $(call pnr_stage,4_global_place,global_place,$(PLACE_DIR)/3_scan_swap.odb))
$(eval $(call pnr_stage,5_scan_stitch,scan_stitch,$(PLACE_DIR)/4_global_place.odb))
$(eval $(call pnr_stage,6_place,place,$(PLACE_DIR)/5_scan_stitch.odb))
$(eval $(call pnr_stage,7_cts,cts,$(PLACE_DIR)/6_place.odb,$(CTS_DIR)))
$(eval $(call pnr_stage,7_loop_spares,loop_spares,$(CTS_DIR)/7_cts.odb scripts/loop_endpoints.tcl,$(CTS_DIR)))
$(eval $(call pnr_stage,8_global_route,global_route,$(CTS_DIR)/$(ROUTE_FROM).odb,$(ROUTE_DIR)))
$(eval $(call pnr_stage,9_route,route,$(ROUTE_DIR)/8_global_route.odb,$(ROUTE_DIR)))
$(eval $(call pnr_stage,10_hold_eco,hold_eco,$(ROUTE_DIR)/9_route.odb,$(ROUTE_DIR)))

FINAL_DEF = $(ROUTE_DIR)/$(DESIGN).final.def
FINAL_NETLIST = $(ROUTE_DIR)/$(DESIGN).v
FINAL_OUTPUTS = $(FINAL_DEF) $(FINAL_NETLIST) $(ROUTE_DIR)/$(DESIGN).final.odb $(ROUTE_DIR)/$(DESIGN).final.spef
$(FINAL_OUTPUTS): $(ROUTE_DIR)/$(FINAL_FROM).odb
	@test -s $@ || { echo "$@ was not written by the $(FINAL_FROM) stage"; exit 1; }

.PHONY: floorplan global_place place cts global_route route gds views signoff checks
.PHONY: picture routed-picture check-floorplan check-floorplan-selftest FORCE
floorplan: $(PLACE_DIR)/3_scan_swap.odb
global_place: $(PLACE_DIR)/5_scan_stitch.odb
place: $(PLACE_DIR)/6_place.odb
cts: $(CTS_DIR)/7_cts.odb
global_route: $(ROUTE_DIR)/8_global_route.odb
route: $(FINAL_OUTPUTS)

# GDS
# The DEF is merged with the kit's cell layouts. The register files have
# no layout and stay empty cells.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS = $(ROUTE_DIR)/$(DESIGN).gds
GDS_LYT = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fakeregfile_*

$(GDS): $(call stamps_in,$(ROUTE_DIR),$(FINAL_DEF) flow/gds.py)
	@echo "== gds"
	@$(KLAYOUT) -zz -rd design=$(DESIGN) -rd def_file=$(FINAL_DEF) -rd lyt_file=$(GDS_LYT) \
	  -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	  -rd out_file=$@ -r flow/gds.py > $(ROUTE_DIR)/logs/gds.log 2>&1 || \
	  { tail -20 $(ROUTE_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@grep -E '^(GDS|FLOW-FAIL)' $(ROUTE_DIR)/logs/gds.log
gds: $(GDS)

# VIEWS
# Each timing view comes from a session with its corner alone, and from
# the constraints without set_driving_cell, which the timing model would
# otherwise count into every arc from a port.
VIEW_CORNERS = SS TT FF
VIEW_MODES = func capture shift
VIEW_SDC = $(VIEWS_DIR)/$(DESIGN).no_driver.sdc
VIEW_DB ?= $(ROUTE_DIR)/$(FINAL_FROM).odb
VIEW_INPUTS = $(call stamps_in,$(VIEWS_DIR),$(VIEW_DB) flow/views.tcl $(FLOW_COMMON))
VIEW_FILES = $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).pins \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN).$(mode).sdc)

# view_session VIEW CORNER LOG [SETTINGS]
define view_session
	@mkdir -p $(VIEWS_DIR)/logs
	@$(FLOW_ENV) $(4) VIEW=$(1) VIEW_CORNER=$(2) VIEW_DB=$(VIEW_DB) $(PNR_RUN) flow/views.tcl > $(VIEWS_DIR)/logs/$(3).log 2>&1 || \
	  { grep -E 'FLOW-FAIL|ERROR' $(VIEWS_DIR)/logs/$(3).log | head -20; exit 1; }
	@grep -E '^(VIEW|SLACK|HOLD)' $(VIEWS_DIR)/logs/$(3).log
endef

$(VIEW_SDC): $(call stamps_in,$(VIEWS_DIR),$(SDC))
	@mkdir -p $(@D)
	@grep -q '^ *set_driving_cell' $(SDC) || { echo "$(SDC) has no set_driving_cell line"; exit 1; }
	@sed '/^ *set_driving_cell/d' $(SDC) > $@

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v &: $(VIEW_INPUTS)
	$(call view_session,abstract,SS,abstract)

$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef &: $(VIEW_INPUTS) $(VIEW_SDC)
	$(call view_session,timing,$*,timing_$*,SDC=$(VIEW_SDC))

$(VIEWS_DIR)/$(DESIGN).%.sdc: $(VIEW_INPUTS)
	$(call view_session,constraints,SS,sdc_$*,SIGNOFF_MODE=$*)

$(VIEWS_DIR)/$(DESIGN).pins: $(PLACE_DIR)/6_place.odb
	@mkdir -p $(@D)
	@cp $(PLACE_DIR)/$(DESIGN).pins $@

views: $(VIEW_FILES)

# SIGN-OFF
# The runs of both revisions and the grade go side by side, each on 5
# cores. CHECKS names the project's
# own checks, each a scripts/check_NAME.tcl with its target check-NAME.
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/elder_l2if.toml
SIGNOFF_JOBS ?= 5
CHECKS ?= floorplan

# The project's checks run even where sign-off fails, and either failing
# fails the target. make runs every line that calls $(MAKE) even under -n,
# so sign-off itself stands on a line of its own and leaves its status in a
# file.
SIGNOFF_STATUS = build/signoff.status
checks:
	@if [ -z "$(strip $(CHECKS))" ]; then echo "CHECKS names no check to run"; exit 1; fi
	@$(MAKE) --no-print-directory -k $(addprefix check-,$(CHECKS))

# PICTURE
# The viewer's picture is cut to a 16-colour palette, which keeps it small.
$(PICTURE): $(call stamps,$(PLACE_DIR)/6_place.odb flow/picture.tcl flow/picture_draw.tcl)
	@mkdir -p $(@D) $(PLACE_DIR)/logs
	@rm -f $@ $(PLACE_DIR)/placed_full.png
	@QT_QPA_PLATFORM=offscreen $(FLOW_ENV) PICTURE=$(PLACE_DIR)/placed_full.png PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl > $(PLACE_DIR)/logs/picture.log 2>&1 || \
	  { tail -20 $(PLACE_DIR)/logs/picture.log; exit 1; }
	@test -s $(PLACE_DIR)/placed_full.png || { echo "no picture written"; tail -5 $(PLACE_DIR)/logs/picture.log; exit 1; }
	@$(IMAGE_CONVERT) $(PLACE_DIR)/placed_full.png -colors 16 PNG8:$@
picture: $(PICTURE)

# The supply mesh would cover the signal wiring, so M8 and M9 are hidden.
ROUTED_PICTURE_HIDDEN = M1 M2 M8 M9 V8 V9
$(ROUTED_PICTURE): $(call stamps_in,$(ROUTE_DIR),$(FINAL_DEF) flow/picture.tcl flow/picture_draw.tcl)
	@mkdir -p $(@D) $(ROUTE_DIR)/logs
	@rm -f $@ $(ROUTE_DIR)/routed_full.png
	@QT_QPA_PLATFORM=offscreen $(FLOW_ENV) PICTURE_DEF=$(FINAL_DEF) PICTURE=$(ROUTE_DIR)/routed_full.png \
	  PICTURE_HIDDEN="$(ROUTED_PICTURE_HIDDEN)" PICTURE_MARK="$(PICTURE_MARK)" PICTURE_MARK_OTHER="$(PICTURE_MARK_OTHER)" \
	  PICTURE_WIDTH=$(PICTURE_WIDTH) $(OPENROAD) -exit -no_splash flow/picture.tcl > $(ROUTE_DIR)/logs/picture.log 2>&1 || \
	  { tail -20 $(ROUTE_DIR)/logs/picture.log; exit 1; }
	@test -s $(ROUTE_DIR)/routed_full.png || { echo "no picture written"; tail -5 $(ROUTE_DIR)/logs/picture.log; exit 1; }
	@$(IMAGE_CONVERT) $(ROUTE_DIR)/routed_full.png -colors 16 PNG8:$@
routed-picture: $(ROUTED_PICTURE)

# FLOORPLAN CHECK
# Each build's outline and utilization targets, revision A's unless its make
# rules give others.
TARGET_DIE_WIDTH ?= 210.06
TARGET_DIE_HEIGHT ?= 105.03
TARGET_UTILIZATION ?= 0.48
TARGET_ENV = TARGET_DIE_WIDTH=$(TARGET_DIE_WIDTH) TARGET_DIE_HEIGHT=$(TARGET_DIE_HEIGHT) \
  TARGET_UTILIZATION=$(TARGET_UTILIZATION)
FLOORPLAN_CHECK_ENV = $(FLOW_ENV) $(TARGET_ENV) CHECK_CHAINS=$(PLACE_DIR)/elder_l2if.scan_chains
FLOORPLAN_SELFTEST_DIR = $(PLACE_DIR)/selftest

check-floorplan: $(PLACE_DIR)/6_place.odb
	@for stage in floorplan:3_scan_swap placed:6_place; do \
	  $(FLOORPLAN_CHECK_ENV) CHECK_STAGE=$${stage%%:*} CHECK_DEF=$(PLACE_DIR)/$${stage#*:}.def \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(PLACE_DIR)/logs/check_$${stage%%:*}.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|CHECK)' $(PLACE_DIR)/logs/check_$${stage%%:*}.log; \
	  if [ $$status -ne 0 ]; then exit 1; fi; \
	done

# A macro turned to face east, a core pin moved to the east edge and a die
# larger than the frozen outline must each fail the check.
check-floorplan-selftest: $(PLACE_DIR)/6_place.odb
	@mkdir -p $(FLOORPLAN_SELFTEST_DIR)
	@for fault in macro_rotated pin_moved die_grown; do \
	  tclsh flow/floorplan_fault.tcl $$fault $(PLACE_DIR)/6_place.def $(FLOORPLAN_SELFTEST_DIR)/$$fault.def || exit 1; \
	  if $(FLOORPLAN_CHECK_ENV) CHECK_STAGE=placed CHECK_DEF=$(FLOORPLAN_SELFTEST_DIR)/$$fault.def \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(FLOORPLAN_SELFTEST_DIR)/$$fault.log 2>&1; then \
	    echo "selftest $$fault: the check passed a faulty layout"; exit 1; \
	  elif ! grep -q '^FAIL' $(FLOORPLAN_SELFTEST_DIR)/$$fault.log; then \
	    echo "selftest $$fault: the check did not run"; tail -5 $(FLOORPLAN_SELFTEST_DIR)/$$fault.log; exit 1; \
	  else \
	    echo "selftest $$fault: rejected"; grep '^FAIL' $(FLOORPLAN_SELFTEST_DIR)/$$fault.log | $(SELFTEST_QUOTE); \
	  fi; \
	done
	@log=$(FLOORPLAN_SELFTEST_DIR)/settings_moved.log; \
	  { $(if $(FLOW_OVERLAY),echo "source $(abspath $(FLOW_OVERLAY))";) \
	    echo "set target_utilization 0.55"; echo "set die_width 200.0"; } > $(FLOORPLAN_SELFTEST_DIR)/settings_moved.tcl; \
	  $(FLOORPLAN_CHECK_ENV) FLOW_OVERLAY=$(FLOORPLAN_SELFTEST_DIR)/settings_moved.tcl CHECK_STAGE=placed \
	    CHECK_DEF=$(PLACE_DIR)/6_place.def $(PNR_RUN) scripts/check_floorplan.tcl > $$log 2>&1; \
	  if ! grep -q '^FAIL settings_utilization' $$log || ! grep -q '^FAIL settings_outline' $$log; then \
	    echo "selftest settings_moved: the check took settings that leave the build's targets"; tail -5 $$log; exit 1; \
	  else echo "selftest settings_moved: rejected"; grep '^FAIL settings' $$log | $(SELFTEST_QUOTE); fi
