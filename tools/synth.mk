GATESYN ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH_TOP ?= elder_l2if
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/elder_l2if.sdc
SYNTH_RTL ?= $(shell jq -r '.files[]' design.json)
SYNTH_INCLUDES ?= $(shell jq -r '.inc // [] | .[]' design.json)
SYNTH_PARAMS ?=
SYNTH_MARGIN ?= 60

SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_STAMP := $(SYNTH_DIR)/inputs.md5
SYNTH_INPUTS = $(SYNTH_RTL) $(SYNTH_SDC) tools/synth.tcl tools/synth.mk

.PHONY: synth synth-inputs
synth: $(SYNTH_NETLIST)

# The stamp holds the sums of the inputs and the settings, and is rewritten only when they change, so a fresh
# checkout or a touched file rebuilds nothing.
$(SYNTH_STAMP): synth-inputs
	@mkdir -p $(@D)
	@md5sum $(SYNTH_INPUTS) > $@.new
	@echo "top=$(SYNTH_TOP) margin=$(SYNTH_MARGIN) params=$(SYNTH_PARAMS) includes=$(SYNTH_INCLUDES) threads=$(SYNTH_THREADS)" >> $@.new
	@$(GATESYN) --version >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	rm -rf $(SYNTH_DIR)/stages $@
	FLOW_HOME=$(FLOW_HOME) $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	    out=$(SYNTH_DIR) threads=$(SYNTH_THREADS) sdc=$(SYNTH_SDC) top=$(SYNTH_TOP) margin=$(SYNTH_MARGIN) \
	    $(addprefix param=,$(SYNTH_PARAMS)) $(addprefix include=,$(SYNTH_INCLUDES)) \
	    $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { rm -f $@; tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cell_counts.txt
