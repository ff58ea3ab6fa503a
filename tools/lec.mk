EQCHECK ?= eqcheck
LEC_NETLIST ?= build/place/$(SYNTH_TOP).gp.v
LEC_DIR ?= build/lec
LEC_THREADS ?= 8
LEC_BUDGET_S ?= 3600
LEC_GOLDEN_X ?= free
LEC_REMOVED_PORTS ?= scan_out

# A copy of a netlist whose registers bear the instance names that another synthesis gives the same RTL
# registers (lec_names.py NETLIST LADDER_OF_THE_NETLIST LADDER_OF_THE_HINTS OUT), for a netlist that the hints'
# synthesis did not write; synth_ladder DIR is the ladder of the synthesis in DIR.
LEC_NAMES = python3 tools/eqcheck/lec_names.py
synth_ladder = $(1)/stages/ladder.txt

LEC_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LEC_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT SLVT, \
    $(wildcard $(LEC_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(LEC_LIB_DIR)/fakeregfile_64x64.lib $(LEC_LIB_DIR)/fakeregfile_128x64.lib
lec_comma := ,
lec_space := $() $()
LEC_LIBERTY_LIST = $(subst $(lec_space),$(lec_comma)$(lec_space),$(foreach lib,$(LEC_LIBERTY),'$(lib)'))

.PHONY: lec

# The reference and a copy of the netlist both lose the scan outputs, and the stages of synthesis guide the
# proof. eqcheck refuses a path through a link and inputs beside its job, so it runs in the real folder on in/.
lec: $(SYNTH_NETLIST) $(LEC_NETLIST)
	rm -rf $(LEC_DIR)
	mkdir -p $(LEC_DIR)/in
	$(GATESYN) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(LEC_LIBERTY)) \
	    $(addprefix -I ,$(SYNTH_INCLUDES)) $(addprefix -G ,$(SYNTH_PARAMS)) \
	    $(addprefix --remove-port ,$(LEC_REMOVED_PORTS)) --findings $(LEC_DIR)/in/ref.findings \
	    -o $(LEC_DIR)/in/ref.v $(SYNTH_RTL) > $(LEC_DIR)/ref.log 2>&1 || { cat $(LEC_DIR)/ref.log; exit 1; }
	tclsh tools/eqcheck/drop_outputs.tcl $(LEC_NETLIST) $(SYNTH_TOP) $(LEC_DIR)/in/net.v $(LEC_REMOVED_PORTS)
	cp -r $(SYNTH_DIR)/stages $(LEC_DIR)/in/stages
	@sed -e "s|@TOP@|$(SYNTH_TOP)|" -e "s|@GOLDEN_X@|$(LEC_GOLDEN_X)|" \
	    -e "s|@BUDGET@|$(LEC_BUDGET_S)|" -e "s|@THREADS@|$(LEC_THREADS)|" \
	    -e "s|@LIBERTY@|$(LEC_LIBERTY_LIST)|" tools/eqcheck/job.yaml > $(LEC_DIR)/job.yaml
	(cd $$(realpath $(LEC_DIR)) && exec $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); status=$$?; \
	    grep -h 'Verdict' $(LEC_DIR)/eqcheck.out; echo "eqcheck exit $$status"; exit $$status
