FLOW_HOME ?= /opt/orfs/flow

TB_BUILD   := build/tb
TB_BINARY  := $(TB_BUILD)/obj/elder_l2if_tb
TB_JOBS    := 4
TB_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_RTL     := $(if $(wildcard rtl/files.f),$(shell grep -v -e '^\s*$$' -e '^\s*\#' -e '^\s*//' rtl/files.f),$(sort $(wildcard rtl/*.sv)))
TB_FILES   := tb/elder_l2if_tb_io.sv tb/elder_l2if_tb_pkg.sv tb/elder_l2if_tb.sv
TB_SOURCES := $(TB_RTL) $(sort $(wildcard tb/macros/*.sv)) model/elder_l2if_model.sv $(TB_FILES)

# SELFTEST OUTPUT
# A selftest prints the lines that a check gave on its faulty input under the
# selftest's own line, each marked as expected, so that none of them reads as
# a failure of the run. It is set here because this file also runs alone in
# the copies of the other configurations' sources; the top Makefile includes
# it for every other selftest.
SELFTEST_QUOTE = sed 's/^/    expected on the faulty input: /'

# RUNS AND THEIR PLUSARGS
TB_RUNS := workload random_1 random_2 core_reset l2_reset ecc config atomics barriers limits directed starvation
tb_args_workload   := +test=workload
tb_args_random_1   := +test=random +seed=1
tb_args_random_2   := +test=random +seed=2
tb_args_core_reset := +test=core_reset
tb_args_l2_reset   := +test=l2_reset
tb_args_ecc        := +test=ecc
tb_args_config     := +test=config
tb_args_atomics    := +test=atomics
tb_args_barriers   := +test=barriers
tb_args_limits     := +test=limits
tb_args_directed   := +test=directed
tb_args_starvation := +test=starvation
TB_PERIOD := +period_ns=1.111

# Every run as one line: its name, then its plusargs
TB_RUN_LINES = $(foreach run,$(TB_RUNS),"$(run) $(tb_args_$(run)) $(TB_PERIOD)")

# A run passes when its last line, past the simulator's own closing lines, is BENCH PASS.
# $(1) folder of the run logs, $(2) more grep patterns of simulator lines to skip
define tb_summary
	@passed=0; failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(1)/run_$$run.log; \
	  last=$$(grep -v -e '^- ' $(2) $$log 2>/dev/null | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run ($$log)"; \
	  fi; \
	done; \
	grep -h '^FIGURE' $(1)/run_workload.log 2>/dev/null; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

TB_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -O1 \
                      --top-module elder_l2if_tb -Itb

.PHONY: test tb-build

tb-build: $(TB_BINARY)

$(TB_BINARY): $(TB_SOURCES) $(wildcard tb/*.svh) $(TB_CELLS)
	@mkdir -p $(TB_BUILD)
	verilator $(TB_VERILATOR_FLAGS) -Mdir $(TB_BUILD)/obj -j $(TB_JOBS) -o elder_l2if_tb \
	  $(TB_SOURCES) $(TB_CELLS) > $(TB_BUILD)/build.log 2>&1 || { tail -n 40 $(TB_BUILD)/build.log; exit 1; }

test: $(TB_BINARY)
	@rm -f $(TB_BUILD)/run_*.log
	@printf '%s\n' $(TB_RUN_LINES) | xargs -P $(TB_JOBS) -L 1 sh -c \
	  'start=$$(date +%s%N); timeout 600 $(TB_BINARY) "$$@" > $(TB_BUILD)/run_$$0.log 2>&1; \
	   echo "$$0 $$(( ($$(date +%s%N) - start) / 1000000 )) ms"'
	$(call tb_summary,$(TB_BUILD))

# SCAN PORT ASSERTION
# A copy of the bench drives scan_en high from the start, and its run must stop on the assertion.
TB_SELFTEST := $(TB_BUILD)/selftest

.PHONY: test-selftest

test-selftest: $(TB_SOURCES) $(wildcard tb/*.svh) $(TB_CELLS)
	@rm -rf $(TB_SELFTEST)
	@mkdir -p $(TB_SELFTEST)/tb
	@cp tb/*.sv tb/*.svh $(TB_SELFTEST)/tb/
	@sed -i 's/^\(  logic *scan_en *= *\)1.b0;/\11'"'"'b1;/' $(TB_SELFTEST)/tb/elder_l2if_tb_io.sv
	@grep -q "scan_en *= 1'b1;" $(TB_SELFTEST)/tb/elder_l2if_tb_io.sv || { echo "SELFTEST FAIL scan_en not set in the copy"; exit 1; }
	@verilator $(TB_VERILATOR_FLAGS) -I$(TB_SELFTEST)/tb -Mdir $(TB_SELFTEST)/obj -j $(TB_JOBS) -o elder_l2if_tb \
	  $(TB_RTL) $(sort $(wildcard tb/macros/*.sv)) model/elder_l2if_model.sv \
	  $(addprefix $(TB_SELFTEST)/,$(TB_FILES)) $(TB_CELLS) > $(TB_SELFTEST)/build.log 2>&1 || { tail -n 40 $(TB_SELFTEST)/build.log; exit 1; }
	@timeout 600 $(TB_SELFTEST)/obj/elder_l2if_tb $(tb_args_directed) $(TB_PERIOD) > $(TB_SELFTEST)/run.log 2>&1; \
	  last=$$(grep -v -e '^- ' $(TB_SELFTEST)/run.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "SELFTEST FAIL a run with scan_en high passed"; exit 1; fi; \
	  grep -q 'scan_en or test_mode high in a functional run' $(TB_SELFTEST)/run.log || \
	    { tail -n 5 $(TB_SELFTEST)/run.log; echo "SELFTEST FAIL the run failed, but not on the scan port assertion"; exit 1; }
	@grep -m 1 'scan_en or test_mode' $(TB_SELFTEST)/run.log | $(SELFTEST_QUOTE)
	@echo "SELFTEST PASS the bench stops a run with scan_en high"
