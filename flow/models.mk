# TIMING MODELS AGAINST THE FLAT TIMING
# Each configuration's Liberty model, as the only instance of a generated
# top, against the routed netlist with the view folder's SPEF of the same
# corner, port by port. Both sides read the port constraints that the
# block's constraints give once every budget counts from the clock port.
# The flat timing runs with the derates off and again with them on.
COMPARE_THREADS ?= 4
COMPARE_RUN = $(subst -threads $(PNR_THREADS),-threads $(COMPARE_THREADS),$(PNR_RUN))
COMPARE_CORNERS = SS FF

# The resets carry only a bound that ignores clock latency, which a Liberty
# model cannot hold, and the test controls are held by case analysis.
COMPARE_UNCONSTRAINED = core_rst_n l2_rst_n scan_en test_mode

# Margins that the chip's top adds to the model, derived in the
# integration notes. The models hold no derate. An input takes 5% of the
# longest input path with the clock insertion behind it, rounded up, and
# an output 5% of its clock-to-output arc.
COMPARE_MARGINS_SS ?= --input-setup 28 --input-hold 28 --output-setup 5%+0.5 --output-hold 5%+0.5
COMPARE_MARGINS_FF ?= --input-setup 16 --input-hold 16 --output-setup 5%+0.5 --output-hold 5%+0.5

.PHONY: model-compare eco-model-compare grade-model-compare lp-model-compare revc-model-compare
.PHONY: compact-model-compare model-compare-selftest

# model_compare NAME CORNER VIEWS NETLIST OUT SETTINGS [LIBERTY]
# Runs one comparison into OUT, one timing session at a time. A Liberty
# file other than the view folder's own stands in for the model where
# LIBERTY is given.
define model_compare
	@echo "== model against flat timing: $(1) $(2) ($(5))"
	@for file in $(3)/$(DESIGN)_$(2).lib $(3)/$(DESIGN)_$(2).spef $(3)/$(DESIGN).lef $(3)/$(DESIGN).no_driver.sdc $(4) $(7); do \
	  test -s $$file || { echo "MODEL FAIL $(1) $(2): no file $$file"; exit 1; }; done
	@rm -rf $(5) && mkdir -p $(5)
	@$(FLOW_ENV) $(6) NETLIST=$(4) SDC=$(3)/$(DESIGN).no_driver.sdc COMPARE_STEP=constraints COMPARE_CORNER=$(2) \
	  COMPARE_OUT=$(5) $(COMPARE_RUN) flow/model_compare.tcl > $(5)/constraints.log 2>&1 || \
	  { grep -E 'FLOW-FAIL|ERROR' $(5)/constraints.log | head; echo "MODEL FAIL $(1) $(2): constraints not written"; exit 1; }
	@python3 scripts/model_compare.py constraints $(5)/block.sdc --ports $(5)/ports.sdc --derates $(5)/derates.sdc \
	  --unbounded $(5)/unbounded.txt > $(5)/split.log || { cat $(5)/split.log; exit 1; }
	@python3 scripts/model_top.py $(or $(7),$(3)/$(DESIGN)_$(2).lib) --top $(DESIGN)_model --out $(5)/model_top.v \
	  > $(5)/top.log || { cat $(5)/top.log; exit 1; }
	@$(FLOW_ENV) $(6) NETLIST=$(4) SDC=$(3)/$(DESIGN).no_driver.sdc COMPARE_STEP=flat COMPARE_CORNER=$(2) \
	  COMPARE_SPEF=$(3)/$(DESIGN)_$(2).spef COMPARE_OUT=$(5) $(COMPARE_RUN) flow/model_compare.tcl \
	  > $(5)/flat.log 2>&1 || \
	  { grep -E 'FLOW-FAIL|ERROR' $(5)/flat.log | head; echo "MODEL FAIL $(1) $(2): the flat timing session failed"; exit 1; }
	@$(FLOW_ENV) $(6) NETLIST=$(4) SDC=$(3)/$(DESIGN).no_driver.sdc COMPARE_STEP=model COMPARE_CORNER=$(2) \
	  COMPARE_LIB=$(or $(7),$(3)/$(DESIGN)_$(2).lib) COMPARE_LEF=$(3)/$(DESIGN).lef COMPARE_OUT=$(5) \
	  $(COMPARE_RUN) flow/model_compare.tcl > $(5)/model.log 2>&1 || \
	  { grep -E 'FLOW-FAIL|ERROR' $(5)/model.log | head; echo "MODEL FAIL $(1) $(2): the model timing session failed"; exit 1; }
	@grep -h '^COMPARE parasitics' $(5)/flat.log
	@python3 scripts/model_compare.py compare --name $(1) --corner $(2) --model $(5)/model.slacks \
	  --flat-off $(5)/flat_off.slacks --flat-on $(5)/flat_on.slacks $(COMPARE_MARGINS_$(2)) \
	  --unconstrained "$(COMPARE_UNCONSTRAINED)" --outside $(5)/outside.txt --summary $(5)/summary.json > $(5)/compare.log; status=$$?; \
	  grep '^MODEL' $(5)/split.log; cat $(5)/compare.log; exit $$status
endef

# compare_targets PREFIX NAME VIEWS NETLIST OUT SETTINGS
# One target for each corner, and PREFIXmodel-compare for both. Each
# corner runs even when the other fails.
define compare_corner
.PHONY: $(1)model-compare-$(2)
$(1)model-compare-$(2):
	$$(call model_compare,$(3),$(2),$(4),$(5),$(6)/$(2),$(7))
endef

define compare_targets
$(foreach corner,$(COMPARE_CORNERS),$(eval $(call compare_corner,$(1),$(corner),$(2),$(3),$(4),$(5),$(6))))
$(1)model-compare:
	@$$(MAKE) --no-print-directory -k $(addprefix $(1)model-compare-,$(COMPARE_CORNERS))
endef

# CONFIGURATIONS
# The view folders are those that each configuration's views target
# writes. The SPEF of a view folder is extracted from the database that
# the views read, so it belongs to the netlist named here.
MODEL_VIEWS_A ?= $(VIEWS_DIR)
ECO_MODEL_VIEWS ?= $(ECO_DIR)/views
GRADE_MODEL_VIEWS ?= $(GRADE_DIR)/views
LP_MODEL_VIEWS ?= $(LP_DIR)/views
REVC_MODEL_VIEWS ?= $(REVC_DIR)/views
COMPACT_MODEL_VIEWS ?= $(COMPACT_DIR)/views
MODEL_COMPARE_A ?= $(MODEL_VIEWS_A)/compare
ECO_MODEL_COMPARE ?= $(ECO_MODEL_VIEWS)/compare
GRADE_MODEL_COMPARE ?= $(GRADE_MODEL_VIEWS)/compare
LP_MODEL_COMPARE ?= $(LP_MODEL_VIEWS)/compare
REVC_MODEL_COMPARE ?= $(REVC_MODEL_VIEWS)/compare
COMPACT_MODEL_COMPARE ?= $(COMPACT_MODEL_VIEWS)/compare

$(eval $(call compare_targets,,revA,$(MODEL_VIEWS_A),$(ROUTE_DIR)/$(DESIGN).v,$(MODEL_COMPARE_A),))
$(eval $(call compare_targets,eco-,revB,$(ECO_MODEL_VIEWS),$(ECO_FINAL_NETLIST),$(ECO_MODEL_COMPARE),))
$(eval $(call compare_targets,grade-,grade,$(GRADE_MODEL_VIEWS),$(GRADE_ROUTE)/$(DESIGN).v,$(GRADE_MODEL_COMPARE),$(GRADE_SETTINGS)))
$(eval $(call compare_targets,lp-,base,$(LP_MODEL_VIEWS),$(LP_ROUTE)/$(DESIGN).v,$(LP_MODEL_COMPARE),$(LP_SETTINGS)))
$(eval $(call compare_targets,revc-,revC,$(REVC_MODEL_VIEWS),$(REVC_ROUTE)/$(DESIGN).v,$(REVC_MODEL_COMPARE),$(REVC_VIEW_SETTINGS)))
$(eval $(call compare_targets,compact-,compact,$(COMPACT_MODEL_VIEWS),$(COMPACT_ROUTE)/$(DESIGN).v,$(COMPACT_MODEL_COMPARE),$(COMPACT_SETTINGS)))

# SELFTEST
# Revision A at SS against two faulty models: its own with one output's
# clock arcs 10 ps late, and the FF model. Each must fail the derates-off
# comparison at a port it names, not for a missing file or a failed
# session.
COMPARE_SELFTEST = $(MODEL_COMPARE_A)/selftest
COMPARE_SHIFTED_PIN = l2_req_valid
model-compare-selftest:
	@mkdir -p $(COMPARE_SELFTEST)
	@python3 scripts/model_compare.py shift $(MODEL_VIEWS_A)/$(DESIGN)_SS.lib --pin $(COMPARE_SHIFTED_PIN) \
	  --out $(COMPARE_SELFTEST)/shifted_SS.lib
	@for fault in shifted wrong_corner; do \
	  if [ $$fault = shifted ]; then liberty=$(COMPARE_SELFTEST)/shifted_SS.lib; expect='^$(COMPARE_SHIFTED_PIN) setup'; \
	  else liberty=$(MODEL_VIEWS_A)/$(DESIGN)_FF.lib; expect='^(l2_req|core_ret|core_req_ready|scan_out)'; fi; \
	  $(MAKE) --no-print-directory model-compare-selftest-run COMPARE_FAULT=$$fault COMPARE_FAULT_LIB=$$liberty \
	    > $(COMPARE_SELFTEST)/$$fault.log 2>&1 && { cat $(COMPARE_SELFTEST)/$$fault.log; \
	    echo "selftest $$fault: the comparison passed a faulty model"; exit 1; }; \
	  grep -q 'MODEL FAIL .*\(no file\|session failed\|not written\|cannot\)' $(COMPARE_SELFTEST)/$$fault.log && \
	    { cat $(COMPARE_SELFTEST)/$$fault.log; echo "selftest $$fault: the comparison did not run"; exit 1; }; \
	  grep -Eq "$$expect" $(COMPARE_SELFTEST)/$$fault/outside.txt || { cat $(COMPARE_SELFTEST)/$$fault.log; \
	    echo "selftest $$fault: the failure does not name the faulty arcs"; exit 1; }; \
	  grep -E "$$expect" $(COMPARE_SELFTEST)/$$fault/outside.txt | head -2 | $(SELFTEST_QUOTE); \
	  echo "selftest $$fault: rejected ($$(wc -l < $(COMPARE_SELFTEST)/$$fault/outside.txt) checks outside)"; \
	done

COMPARE_FAULT_CORNER ?= SS
.PHONY: model-compare-selftest-run
model-compare-selftest-run:
	$(call model_compare,revA-$(COMPARE_FAULT),$(COMPARE_FAULT_CORNER),$(MODEL_VIEWS_A),$(ROUTE_DIR)/$(DESIGN).v,$(COMPARE_SELFTEST)/$(COMPARE_FAULT),,$(COMPARE_FAULT_LIB))
