# REVISION B
# The functional ECO. Revision A's sources stay as they are; the patches in
# eco/ apply to a copy, whose netlist is brought into revision A's routed
# database by a scripted stage.
ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGN = $(ECO_SRC)/design.json
ECO_COPIED = rtl tb model tests design.json
ECO_COPIED_FILES = $(shell git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f)
ECO_NETLIST = $(ECO_DIR)/synth/$(DESIGN).v
ECO_PATCH_TCL = $(ECO_DIR)/eco_patch.tcl
ECO_FINAL_DEF = $(ECO_DIR)/$(DESIGN).final.def
ECO_FINAL_NETLIST = $(ECO_DIR)/$(DESIGN).v
ECO_FINAL_OUTPUTS = $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_DIR)/$(DESIGN).final.odb \
  $(ECO_DIR)/$(DESIGN).final.spef $(ECO_DIR)/$(DESIGN).scan_chains
ECO_GDS = $(ECO_DIR)/$(DESIGN).gds
ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell jq -r '.files[]' design.json))
$(eval $(call stamp_rule,$(ECO_DIR)))

.PHONY: eco-src eco-synth eco-patch eco eco-gds eco-test eco-views check-eco-count check-eco-count-selftest

# SOURCES
export ECO_DESIGN_PATHS = .files |= map($$prefix + .) | .bench.files |= map($$prefix + .) | .bench.inc |= map($$prefix + .) | .model = $$prefix + .model
# The copy is rebuilt from scratch whenever a source or a patch changes.
$(ECO_DESIGN): $(call stamps_in,$(ECO_DIR),$(ECO_COPIED_FILES) $(ECO_PATCHES) flow/eco.mk)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@test -n "$(ECO_PATCHES)" || { echo "no patch in eco/"; exit 1; }
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@jq --arg prefix "$(ECO_SRC)/" "$$ECO_DESIGN_PATHS" design.json > $@.new
	@mv $@.new $@
	@echo "ECO $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"
eco-src: $(ECO_DESIGN)

# Revision B's testbench runs, revision A's and its own.
eco-test: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/tb.mk test TB_BUILD=$(CURDIR)/$(ECO_DIR)/tb

# SYNTHESIS
# The inner call builds the same file by synthesis's own rule.
ifneq ($(SYNTH_DIR),$(ECO_DIR)/synth)
$(ECO_NETLIST): $(ECO_DESIGN)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth SYNTH_RTL="$(ECO_RTL)"
endif
eco-synth: $(ECO_NETLIST)

# PATCH
# The cones of the new registers, and of each entry's gated gather term,
# end at registers, macros, ports and the nets that revision A keeps for
# the ECO.
ECO_BOUNDARY = u_store_queue.gather_select *.test_leg *.sync_leg
ECO_REWIRE = u_store_queue.gather_select:u_store_queue.gather_open
$(ECO_PATCH_TCL): $(call stamps_in,$(ECO_DIR),$(ECO_NETLIST) $(FINAL_NETLIST) flow/eco_patch.py)
	@mkdir -p $(@D)
	@python3 flow/eco_patch.py --revised $(ECO_NETLIST) --routed $(FINAL_NETLIST) --lef $(GDS_LEFS) \
	  --clock l2_clk core_clk --boundary $(ECO_BOUNDARY) --rewire $(ECO_REWIRE) --out $@
eco-patch: $(ECO_PATCH_TCL)

# STAGE
ECO_INPUTS = flow/eco.tcl $(FLOW_COMMON) $(ECO_PATCH_TCL) $(ROUTE_DIR)/$(DESIGN).final.odb \
  $(ROUTE_DIR)/$(DESIGN).final.spef $(PLACE_DIR)/$(DESIGN).scan_chains
$(ECO_DIR)/10_eco.odb: $(call stamps_in,$(ECO_DIR),$(ECO_INPUTS))
	@mkdir -p $(ECO_DIR)/logs
	@echo "== 10_eco"
	@$(FLOW_ENV) ECO_DIR=$(ECO_DIR) ECO_PATCH=$(ECO_PATCH_TCL) ECO_START_CHAINS=$(PLACE_DIR)/$(DESIGN).scan_chains \
	  $(PNR_RUN) flow/eco.tcl > $(ECO_DIR)/logs/10_eco.log 2>&1 || \
	  { grep -E 'FLOW-FAIL|ERROR' $(ECO_DIR)/logs/10_eco.log | head -20; rm -f $@; exit 1; }
	@grep -E '^($(STAGE_LINES)|ECO)' $(ECO_DIR)/logs/10_eco.log || true

$(ECO_FINAL_OUTPUTS): $(ECO_DIR)/10_eco.odb
	@test -s $@ || { echo "$@ was not written by the ECO stage"; exit 1; }
eco: $(ECO_FINAL_OUTPUTS)

$(ECO_GDS): $(call stamps_in,$(ECO_DIR),$(ECO_FINAL_DEF) flow/gds.py)
	@echo "== eco gds"
	@$(KLAYOUT) -zz -rd design=$(DESIGN) -rd def_file=$(ECO_FINAL_DEF) -rd lyt_file=$(GDS_LYT) \
	  -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	  -rd out_file=$@ -r flow/gds.py > $(ECO_DIR)/logs/gds.log 2>&1 || \
	  { tail -20 $(ECO_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@grep -E '^(GDS|FLOW-FAIL)' $(ECO_DIR)/logs/gds.log
eco-gds: $(ECO_GDS)

# HAND-OFF VIEWS
eco-views: $(ECO_DIR)/10_eco.odb
	@$(MAKE) --no-print-directory views VIEWS_DIR=$(ECO_DIR)/views VIEW_DB=$(ECO_DIR)/10_eco.odb

# INSTANCE COUNT
# The ECO may add or move at most 400 instances. The selftest moves one
# more than that in a copy of the final DEF, which the check must reject.
ECO_LIMIT = 400
check-eco-count: $(FINAL_DEF) $(ECO_FINAL_DEF)
	@python3 scripts/check_eco_count.py $(FINAL_DEF) $(ECO_FINAL_DEF) --limit $(ECO_LIMIT)

check-eco-count-selftest: $(FINAL_DEF) $(ECO_FINAL_DEF)
	@mkdir -p $(ECO_DIR)/selftest
	@python3 scripts/check_eco_count.py $(FINAL_DEF) $(ECO_FINAL_DEF) --limit $(ECO_LIMIT) \
	  --fault $(ECO_DIR)/selftest/moved.def
	@if python3 scripts/check_eco_count.py $(FINAL_DEF) $(ECO_DIR)/selftest/moved.def --limit $(ECO_LIMIT) \
	  > $(ECO_DIR)/selftest/moved.log; then \
	  cat $(ECO_DIR)/selftest/moved.log; echo "selftest moved: the check passed a faulty layout"; exit 1; \
	elif grep -q '^CHECK eco_count FAIL cannot run' $(ECO_DIR)/selftest/moved.log; then \
	  cat $(ECO_DIR)/selftest/moved.log; echo "selftest moved: the check did not run"; exit 1; \
	else \
	  echo "selftest moved: rejected"; grep '^CHECK' $(ECO_DIR)/selftest/moved.log | $(SELFTEST_QUOTE); \
	fi
