FLOW_HOME ?= /opt/orfs/flow

TESTS_RTL    := $(shell grep -v -e '^\s*$$' -e '^\s*\#' -e '^\s*//' rtl/files.f)
TESTS_MACROS := $(sort $(wildcard tb/macros/*.sv))
TESTS_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: scan-sim scan-sim-selftest xprop-sim xprop-sim-selftest latency-sim latency-sim-selftest

# A bench run passes when it exits 0 and its last line with the tag reads "TAG PASS".
# $(1) tag, $(2) log, $(3) exit status
define bench_verdict
	grep "^$(1) " $(2) | tail -n 1 | grep -q "^$(1) PASS" && [ $(3) -eq 0 ]
endef

# SCAN SHIFT
SCAN_NETLIST ?= build/place/elder_l2if.gp.v
SCAN_CHAINS  ?= build/place/elder_l2if.scan_chains
SCAN_BUILD   := build/scan
SCAN_INPUTS  = test -s $(SCAN_NETLIST) -a -s $(SCAN_CHAINS) || \
  { echo "SCAN FAIL $(SCAN_NETLIST) or $(SCAN_CHAINS) missing (make global_place)"; exit 1; }

scan-sim:
	@$(SCAN_INPUTS)
	@scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BUILD)/main \
	  $(call sim_bench,$(SCAN_BUILD)/main/files.f,scan_shift_tb,)

# Faults in copies of the netlist. With two neighbouring stages swapped the chain still
# shifts, so only the check of every stage against the chain file finds it. With one stage
# passed by, the scan output comes one edge early.
SCAN_FAULTS := swap:'^SCAN chain 5 stage 40[12] holds' skip:'^SCAN chain 5 length 813 at scan_out'

scan-sim-selftest:
	@$(SCAN_INPUTS)
	@rm -rf $(SCAN_BUILD)/selftest
	@mkdir -p $(SCAN_BUILD)/selftest
	@cp $(SCAN_NETLIST) $(SCAN_BUILD)/selftest/netlist.v
	@cp $(SCAN_CHAINS) $(SCAN_BUILD)/selftest/scan_chains.txt
	@for entry in $(SCAN_FAULTS); do \
	  fault=$${entry%%:*}; expect=$${entry#*:}; work=$(SCAN_BUILD)/selftest/$$fault; \
	  python3 scripts/scan_fault.py $$fault $(SCAN_BUILD)/selftest/netlist.v $(SCAN_BUILD)/selftest/scan_chains.txt \
	    $(SCAN_BUILD)/selftest/$$fault.v || exit 1; \
	  if scripts/scan_shift.sh $(SCAN_BUILD)/selftest/$$fault.v $(SCAN_BUILD)/selftest/scan_chains.txt $$work \
	    $(call sim_bench,$$work/files.f,scan_shift_tb,) > $$work.out 2>&1; then \
	    cat $$work.out; echo "SELFTEST FAIL scan-sim passed the $$fault fault"; exit 1; \
	  fi; \
	  grep -q "$$expect" $$work/scan.log || \
	    { tail -n 20 $$work.out; echo "SELFTEST FAIL scan-sim failed on the $$fault fault, but not where expected"; exit 1; }; \
	  grep -m 2 "$$expect" $$work/scan.log | $(SELFTEST_QUOTE); \
	  echo "SELFTEST PASS scan-sim fails on the $$fault fault"; \
	done

# FOUR-STATE RESET
XPROP_BUILD := build/xprop

xprop-sim:
	@mkdir -p $(XPROP_BUILD)
	@printf '%s\n' $(TESTS_RTL) $(TESTS_MACROS) $(TESTS_CELLS) tests/xprop/xprop_tb.sv > $(XPROP_BUILD)/files.f
	@status=0; $(call sim_bench,$(XPROP_BUILD)/files.f,xprop_tb,) > $(XPROP_BUILD)/xprop.log 2>&1 || status=$$?; \
	  grep '^XPROP' $(XPROP_BUILD)/xprop.log | tail -n 5; \
	  $(call bench_verdict,XPROP,$(XPROP_BUILD)/xprop.log,$$status) || { echo "XPROP FAIL ($(XPROP_BUILD)/xprop.log)"; exit 1; }

# The load credit count of the arbiter loses its reset in a copy of the RTL.
xprop-sim-selftest:
	@mkdir -p $(XPROP_BUILD)/selftest
	@scripts/xprop_fault.sh rtl $(XPROP_BUILD)/selftest
	@printf '%s\n' $(addprefix $(XPROP_BUILD)/selftest/,$(TESTS_RTL)) $(TESTS_MACROS) $(TESTS_CELLS) \
	  tests/xprop/xprop_tb.sv > $(XPROP_BUILD)/selftest/files.f
	@status=0; $(call sim_bench,$(XPROP_BUILD)/selftest/files.f,xprop_tb,) > $(XPROP_BUILD)/selftest/xprop.log 2>&1 || status=$$?; \
	  if $(call bench_verdict,XPROP,$(XPROP_BUILD)/selftest/xprop.log,$$status); then \
	    echo "SELFTEST FAIL xprop-sim passed the RTL without the credit reset"; exit 1; \
	  fi; \
	  grep -q '^XPROP l2_req_valid unknown' $(XPROP_BUILD)/selftest/xprop.log || \
	    { tail -n 5 $(XPROP_BUILD)/selftest/xprop.log; echo "SELFTEST FAIL xprop-sim failed, but not on l2_req_valid"; exit 1; }
	@grep '^XPROP' $(XPROP_BUILD)/selftest/xprop.log | head -n 2 | $(SELFTEST_QUOTE)
	@echo "SELFTEST PASS xprop-sim fails on the RTL without the credit reset"

# FIFO READ TO L2 PORT
# The clock periods in ns: those of revisions A and B by default, LATENCY_L2_PERIOD=1.0 for the 1000 MHz grade.
LATENCY_BUILD := build/latency
LATENCY_LIMIT := 6
LATENCY_L2_PERIOD ?= 1.111
LATENCY_CORE_PERIOD ?= 1.0
LATENCY_PERIODS = $(call sim_param,L2_PERIOD,$(LATENCY_L2_PERIOD)) $(call sim_param,CORE_PERIOD,$(LATENCY_CORE_PERIOD))

latency-sim:
	@mkdir -p $(LATENCY_BUILD)
	@printf '%s\n' $(TESTS_RTL) $(TESTS_MACROS) $(TESTS_CELLS) tests/latency/latency_tb.sv > $(LATENCY_BUILD)/files.f
	@status=0; $(call sim_bench,$(LATENCY_BUILD)/files.f,latency_tb,+limit=$(LATENCY_LIMIT) $(LATENCY_PERIODS)) > $(LATENCY_BUILD)/latency.log 2>&1 || status=$$?; \
	  grep -e '^LATENCY' -e '^FIGURE' $(LATENCY_BUILD)/latency.log; \
	  $(call bench_verdict,LATENCY,$(LATENCY_BUILD)/latency.log,$$status) || { echo "LATENCY FAIL ($(LATENCY_BUILD)/latency.log)"; exit 1; }

# The same bench against a limit of 3 cycles, which every request misses.
latency-sim-selftest:
	@mkdir -p $(LATENCY_BUILD)/selftest
	@printf '%s\n' $(TESTS_RTL) $(TESTS_MACROS) $(TESTS_CELLS) tests/latency/latency_tb.sv > $(LATENCY_BUILD)/selftest/files.f
	@status=0; $(call sim_bench,$(LATENCY_BUILD)/selftest/files.f,latency_tb,+limit=3 $(LATENCY_PERIODS)) > $(LATENCY_BUILD)/selftest/latency.log 2>&1 || status=$$?; \
	  if $(call bench_verdict,LATENCY,$(LATENCY_BUILD)/selftest/latency.log,$$status); then \
	    echo "SELFTEST FAIL latency-sim passed against a limit of 3"; exit 1; \
	  fi; \
	  grep -q '^LATENCY FAIL [0-9]* cycles against a limit of 3' $(LATENCY_BUILD)/selftest/latency.log || \
	    { tail -n 5 $(LATENCY_BUILD)/selftest/latency.log; echo "SELFTEST FAIL latency-sim failed for another reason"; exit 1; }
	@grep '^LATENCY FAIL' $(LATENCY_BUILD)/selftest/latency.log | $(SELFTEST_QUOTE)
	@echo "SELFTEST PASS latency-sim fails against a limit of 3"

include tests/returns/returns.mk
