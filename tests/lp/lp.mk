# BENCHES OF THE LOW-POWER BUILD
# make lp-bench           directed first-read cases, the clock-edge runs and the scan_en hold
# make lp-bench-selftest  gates stuck open, stuck closed, out of step or deaf to scan_en, which
#                         must fail, and two correct superset enables, which must pass

LP_BENCH_DIR     := $(LP_DIR)/bench
LP_BENCH_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LP_BENCH_PERIOD  := +period_ns=1.111
LP_BENCH_JOBS    := 4
LP_BENCH_TIMEOUT := 600
LP_BENCH_PORTS   := 16
LP_BENCH_MACROS   = $(sort $(wildcard $(LP_SRC)/tb/macros/*.sv))
LP_BENCH_LOCKED   = $(LP_SRC)/model/elder_l2if_model.sv $(LP_SRC)/tb/elder_l2if_tb_io.sv $(LP_SRC)/tb/elder_l2if_tb_pkg.sv

# KINDS OF RUN
# directed: the new cases alone; edge: the released top with the bind; both: the new cases with the bind;
# scan: the new cases on the top that lets scan_en rise, with the bind; pins: the released top with
# the check at the register files' own clock pins, the one that sign-off's flattened mutants keep
LP_BENCH_FILES_directed = $(LP_BENCH_LOCKED) tests/lp/lp_bench_pkg.sv tests/lp/lp_bench_tb.sv
LP_BENCH_FILES_edge     = $(LP_BENCH_LOCKED) $(LP_SRC)/tb/elder_l2if_tb.sv tests/lp/lp_sram_edge_bind.sv
LP_BENCH_FILES_both     = $(LP_BENCH_FILES_directed) tests/lp/lp_sram_edge_bind.sv
LP_BENCH_FILES_scan     = $(LP_BENCH_LOCKED) tests/lp/lp_bench_pkg.sv tests/lp/lp_scan_tb.sv tests/lp/lp_sram_edge_bind.sv
LP_BENCH_FILES_pins     = $(LP_BENCH_LOCKED) $(LP_SRC)/tb/elder_l2if_tb.sv tests/lp/lp_sram_pin_bind.sv
lp_bench_top_directed := lp_bench_tb
lp_bench_top_edge     := elder_l2if_tb
lp_bench_top_both     := lp_bench_tb
lp_bench_top_scan     := lp_scan_tb
lp_bench_top_pins     := elder_l2if_tb

# RUNS: kind and plusargs of each
LP_BENCH_RUNS := store return stall workload random_1 random_2 edge_store edge_return edge_stall scan_hold \
  pins_workload
lp_bench_kind_store       := directed
lp_bench_kind_return      := directed
lp_bench_kind_stall       := directed
lp_bench_kind_workload    := edge
lp_bench_kind_random_1    := edge
lp_bench_kind_random_2    := edge
lp_bench_kind_edge_store  := both
lp_bench_kind_edge_return := both
lp_bench_kind_edge_stall  := both
lp_bench_kind_scan_hold   := scan
lp_bench_kind_pins_workload := pins
lp_bench_args_store       := +test=lp_store_first_read
lp_bench_args_return      := +test=lp_return_first_read
lp_bench_args_stall       := +test=lp_stall_release
lp_bench_args_workload    := +test=workload +edge_report
lp_bench_args_random_1    := +test=random +seed=1 +edge_report
lp_bench_args_random_2    := +test=random +seed=2 +edge_report
lp_bench_args_edge_store  := +test=lp_store_first_read +edge_report
lp_bench_args_edge_return := +test=lp_return_first_read +edge_report +edge_idle_ok
lp_bench_args_edge_stall  := +test=lp_stall_release +edge_report +edge_idle_ok
lp_bench_args_scan_hold   := +test=lp_scan_hold +edge_report +edge_scan_hold
lp_bench_args_pins_workload := +test=workload

# Runs with the bind, which end on EDGE PASS
LP_BENCH_EDGE_RUNS := $(foreach run,$(LP_BENCH_RUNS),$(if $(filter directed pins,$(lp_bench_kind_$(run))),,$(run)))

# The top of the directed cases is the released top with these edits and nothing else.
LP_TOP_CLASS := -e 's/^  import elder_l2if_tb_pkg::\*;$$/  import lp_bench_pkg::*;/' -e 's/^  tb_tests bench = null;$$/  lp_tests bench = null;/'
LP_TOP_EDIT := -e '1a\' -e '' -e '1a\// The released bench'"'"'s top with the low-power build'"'"'s test class, line for line: make lp-bench' \
  -e '1a\// compares it with the top of build/lp/src/tb, edited by LP_TOP_EDIT of tests/lp/lp.mk.' \
  -e 's/^module elder_l2if_tb;$$/module lp_bench_tb;/' $(LP_TOP_CLASS)

# The top of the scan_en hold drives the scan ports in place of the released top's assertion
# that they stay low. The test class raises them only once it has stopped comparing the outputs.
# Verilator does not settle this top's time steps once a process writes the scan ports, so the
# scan run stays out of the sign-off benches.
LP_SCAN_TOP_EDIT := -e '1a\' -e '' -e '1a\// The top of lp_bench_tb.sv with the scan ports driven in place of their assertion, line for line:' \
  -e '1a\// make lp-bench compares it with the top of build/lp/src/tb, edited by LP_SCAN_TOP_EDIT of tests/lp/lp.mk.' \
  -e 's/^module elder_l2if_tb;$$/module lp_scan_tb;/' $(LP_TOP_CLASS) \
  -e '/^  \/\/ SCAN PORTS$$/a\' -e '  // Raised by the scan_en hold of the test class, once it has stopped comparing the outputs\' \
  -e '  initial forever begin\' -e '    io.scan_en = scan_ports;\' -e '    io.test_mode = scan_ports;\' \
  -e '    @(scan_ports);\' -e '  end\' -e '' \
  -e '/^  \/\/ SCAN PORTS$$/,/^  \/\/ BENCH$$/{/^  \/\/ SCAN PORTS$$/b;/^  \/\/ BENCH$$/b;d;}'

# $(1) file list to write, $(2) folder of the RTL, $(3) kind of run. The RTL is the build's list
# of design.json, read from $(2) in place of build/lp/src/rtl.
define lp_file_list
	{ jq -r '.files[]' $(LP_DESIGN) | sed 's#^$(LP_SRC)/rtl/#$(2)/#'; \
	  printf '%s\n' $(LP_BENCH_MACROS) $(LP_BENCH_CELLS) $(LP_BENCH_FILES_$(3)) -I$(LP_SRC)/tb; } > $(1); \
	rtl=$$(jq -r '.files | length' $(LP_DESIGN)); \
	[ "$$rtl" -gt 0 ] && [ $$(grep -c '^$(2)/.*\.sv$$' $(1)) -eq "$$rtl" ] && [ -n "$(LP_BENCH_MACROS)" ] \
	  && for file in $$(grep -v '^-' $(1)); do test -s $$file || { echo "LP BENCH FAIL $$file missing"; exit 1; }; done \
	  || { echo "LP BENCH FAIL file list $(1) incomplete"; exit 1; }
endef

# $(1) run, $(2) folder of the logs, $(3) folder of the RTL. The status is that of the simulator.
define lp_bench_run
	@mkdir -p $(2)
	@$(call lp_file_list,$(2)/$(1).f,$(3),$(lp_bench_kind_$(1)))
	@rm -f $(2)/$(1).log $(2)/$(1).status
	@status=0; timeout $(LP_BENCH_TIMEOUT) \
	  $(call sim_bench,$(2)/$(1).f,$(lp_bench_top_$(lp_bench_kind_$(1))),$(lp_bench_args_$(1)) $(LP_BENCH_PERIOD)) \
	  > $(2)/$(1).log 2>&1 || status=$$?; echo $$status > $(2)/$(1).status
endef

# $(1) run, $(2) folder of the logs: true when the run passed. It exited 0, printed no failure,
# and its last BENCH line is BENCH PASS (the directed runs end on it). Runs with the bind also
# end on EDGE PASS after one edge line for each SRAM port, and the scan run has a second line
# for each port, with its edges while scan_en was high.
define lp_bench_passed
	( status=$$(cat $(2)/$(1).status 2>/dev/null || echo missing); [ "$$status" = 0 ] \
	  && $(call bench_verdict,BENCH,$(2)/$(1).log,$$status) \
	  && ! grep -q -e '^BENCH FAIL' -e '^EDGE FAIL' -e '%Error' -e 'ERROR' $(2)/$(1).log \
	  && if [ "$(lp_bench_kind_$(1))" = directed ] || [ "$(lp_bench_kind_$(1))" = pins ]; then \
	       ! grep -q '^SRAM PIN FAIL' $(2)/$(1).log && [ "$$(grep -v '^- ' $(2)/$(1).log | tail -n 1)" = "BENCH PASS" ]; \
	     else $(call bench_verdict,EDGE,$(2)/$(1).log,$$status) \
	       && [ $$(grep -c '^EDGE port ' $(2)/$(1).log) -eq $(LP_BENCH_PORTS) ] \
	       && { [ "$(lp_bench_kind_$(1))" != scan ] || [ $$(grep -c '^EDGE scan port ' $(2)/$(1).log) -eq $(LP_BENCH_PORTS) ]; }; fi )
endef

.PHONY: lp-bench lp-bench-selftest lp-bench-top
$(foreach run,$(LP_BENCH_RUNS),$(eval .PHONY: lp-bench-run-$(run)))

lp-bench-top: $(LP_DESIGN)
	@sed $(LP_TOP_EDIT) $(LP_SRC)/tb/elder_l2if_tb.sv | cmp -s - tests/lp/lp_bench_tb.sv || \
	  { sed $(LP_TOP_EDIT) $(LP_SRC)/tb/elder_l2if_tb.sv | diff - tests/lp/lp_bench_tb.sv | head -n 20; \
	    echo "LP BENCH FAIL tests/lp/lp_bench_tb.sv is not the released top with LP_TOP_EDIT"; exit 1; }
	@sed $(LP_SCAN_TOP_EDIT) $(LP_SRC)/tb/elder_l2if_tb.sv | cmp -s - tests/lp/lp_scan_tb.sv || \
	  { sed $(LP_SCAN_TOP_EDIT) $(LP_SRC)/tb/elder_l2if_tb.sv | diff - tests/lp/lp_scan_tb.sv | head -n 20; \
	    echo "LP BENCH FAIL tests/lp/lp_scan_tb.sv is not the released top with LP_SCAN_TOP_EDIT"; exit 1; }

# One target a run, so that a make with four jobs runs four at once
LP_RUN_DIR ?= $(LP_BENCH_DIR)/main
LP_RUN_RTL ?= $(LP_SRC)/rtl
$(foreach run,$(LP_BENCH_RUNS),$(eval lp-bench-run-$(run): ; $$(call lp_bench_run,$(run),$$(LP_RUN_DIR),$$(LP_RUN_RTL))))

lp-bench: $(LP_DESIGN) lp-bench-top
	@rm -rf $(LP_BENCH_DIR)/main
	@mkdir -p $(LP_BENCH_DIR)/main
	@$(MAKE) --no-print-directory -j $(LP_BENCH_JOBS) $(addprefix lp-bench-run-,$(LP_BENCH_RUNS)) \
	  LP_RUN_DIR=$(LP_BENCH_DIR)/main LP_RUN_RTL=$(LP_SRC)/rtl
	@passed=0; failed=0; \
	$(foreach run,$(LP_BENCH_RUNS),\
	  if $(call lp_bench_passed,$(run),$(LP_BENCH_DIR)/main); then \
	    passed=$$((passed + 1)); echo "PASS $(run) ($(lp_bench_args_$(run)), $$(grep -h -m 1 '^FIGURE cycles' $(LP_BENCH_DIR)/main/$(run).log))"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $(run) ($(LP_BENCH_DIR)/main/$(run).log)"; \
	    grep -h -m 3 -e 'ERROR' -e 'FAIL' -e '%Error' $(LP_BENCH_DIR)/main/$(run).log; \
	  fi;) \
	grep -h -e '^EDGE port ' -e '^EDGE PASS' $(LP_BENCH_DIR)/main/workload.log 2>/dev/null; \
	grep -h -e '^EDGE scan port ' -e '^EDGE PASS' $(LP_BENCH_DIR)/main/scan_hold.log 2>/dev/null; \
	echo "$$passed passed, $$failed failed"; \
	if [ $$failed -eq 0 ]; then echo "LP BENCH PASS"; else echo "LP BENCH FAIL"; exit 1; fi

# MUTANTS
# Each is a sed edit of one file in a copy of the build's RTL. A gate stuck open is tied open
# inside the SRAM wrapper, at the gate's enable, since a gate enable tied high at the wrapper's
# port is a correct superset that no check may refuse. A gate stuck closed is tied at one
# instance's gate enable. Each mutant names the runs that must fail, with the line each must
# print: a run with the bind prints the edge line, the directed cases the directed line.
# The clock-edge run on the workload catches the enable mutants, the directed cases those that
# lose a read or a write, and the scan run those whose gate does not open with scan_en.
# Keys of a mutant NAME: lp_mutant_file_NAME (file of the RTL), _edit_ (sed edit), _runs_ (runs that
# must fail), _edge_ (the line that its runs with the bind must print) and, if set, _directed_ (the
# line that its directed runs must print, LP_MISMATCH if not set).
LP_MUTANTS := store_write_open store_read_open return_write_open return_read_open \
              store_write_closed store_read_closed return_write_closed return_read_closed \
              store_read_complete return_read_late \
              store_read_scan_off return_write_scan_off return_line_scan_off \
              store_write_open_pins return_read_open_pins
LP_EDGE_OPEN   := an edge at the clock pin in a cycle whose gate enable is clear
LP_EDGE_CLOSED := no edge at the clock pin in a cycle whose port enable is set
LP_EDGE_SCAN   := no edge at the clock pin in a cycle with scan_en high
LP_MISMATCH    := ERROR mismatch

lp_mutant_file_store_write_open    := l2if_sram_64x64.sv
lp_mutant_edit_store_write_open    := s/^\(    \.enable *\)(write_clock_enable),/\1(1'"'"'b1),/
lp_mutant_runs_store_write_open    := workload
lp_mutant_edge_store_write_open    := ^EDGE FAIL port u_store_queue\.[^ ]* write: $(LP_EDGE_OPEN)

lp_mutant_file_store_read_open     := l2if_sram_64x64.sv
lp_mutant_edit_store_read_open     := s/^\(    \.enable *\)(read_clock_enable),/\1(1'"'"'b1),/
lp_mutant_runs_store_read_open     := workload
lp_mutant_edge_store_read_open     := ^EDGE FAIL port u_store_queue\.[^ ]* read: $(LP_EDGE_OPEN)

lp_mutant_file_return_write_open   := l2if_sram_128x64.sv
lp_mutant_edit_return_write_open   := s/^\(    \.enable *\)(write_clock_enable),/\1(1'"'"'b1),/
lp_mutant_runs_return_write_open   := workload
lp_mutant_edge_return_write_open   := ^EDGE FAIL port u_return_path\.[^ ]* write: $(LP_EDGE_OPEN)

lp_mutant_file_return_read_open    := l2if_sram_128x64.sv
lp_mutant_edit_return_read_open    := s/^\(    \.enable *\)(read_clock_enable),/\1(1'"'"'b1),/
lp_mutant_runs_return_read_open    := workload
lp_mutant_edge_return_read_open    := ^EDGE FAIL port u_return_path\.[^ ]* read: $(LP_EDGE_OPEN)

lp_mutant_file_store_write_closed  := l2if_store_queue.sv
lp_mutant_edit_store_write_closed  := /l2if_sram_64x64 u_data (/,/);/s/\.write_clock_enable (write_valid_q)/.write_clock_enable (1'"'"'b0)/
lp_mutant_runs_store_write_closed  := workload store
lp_mutant_edge_store_write_closed  := ^EDGE FAIL port u_store_queue\.g_data\[[0-3]\]\.u_data write: $(LP_EDGE_CLOSED)

lp_mutant_file_store_read_closed   := l2if_store_queue.sv
lp_mutant_edit_store_read_closed   := /l2if_sram_64x64 u_attributes (/,/);/s/\.read_clock_enable  (grant)/.read_clock_enable  (1'"'"'b0)/
lp_mutant_runs_store_read_closed   := workload store
lp_mutant_edge_store_read_closed   := ^EDGE FAIL port u_store_queue\.u_attributes read: $(LP_EDGE_CLOSED)

lp_mutant_file_return_write_closed := l2if_return_path.sv
lp_mutant_edit_return_write_closed := /l2if_sram_128x64 u_line_check (/,/);/s/\.write_clock_enable (beat_valid)/.write_clock_enable (1'"'"'b0)/
lp_mutant_runs_return_write_closed := workload return
lp_mutant_edge_return_write_closed := ^EDGE FAIL port u_return_path\.u_line_check write: $(LP_EDGE_CLOSED)

lp_mutant_file_return_read_closed  := l2if_return_path.sv
lp_mutant_edit_return_read_closed  := /l2if_sram_128x64 u_line_high (/,/);/s/\.read_clock_enable  (read_beat)/.read_clock_enable  (1'"'"'b0)/
lp_mutant_runs_return_read_closed  := workload return
lp_mutant_edge_return_read_closed  := ^EDGE FAIL port u_return_path\.u_line_high read: $(LP_EDGE_CLOSED)

# Two gate enables that tick in most read cycles but miss the first read after a gap, which
# the directed cases are written for. The store read gate opens only for a drain entry that is
# complete (closed) and unsent, so a lone open entry's grant in c3 is missed. The return read
# gate follows the selection of the cycle before, so the read of a first beat in t2 is missed.
lp_mutant_file_store_read_complete := l2if_store_queue.sv
lp_mutant_edit_store_read_complete := /l2if_sram_64x64 u_attributes (/,/);/s/\.read_clock_enable  (grant)/.read_clock_enable  (unsent_q != '"'"'0 \&\& !(|(drain_q \& open_q)))/
lp_mutant_runs_store_read_complete := workload store
lp_mutant_directed_store_read_complete := $(LP_MISMATCH) [a-z0-9_]* dut=[0-9a-f]* model=
lp_mutant_edge_store_read_complete := ^EDGE FAIL port u_store_queue\.u_attributes read: $(LP_EDGE_CLOSED)

lp_mutant_file_return_read_late    := l2if_return_path.sv
lp_mutant_edit_return_read_late    := /l2if_sram_128x64 u_line_low (/,/);/s/\.read_clock_enable  (read_beat)/.read_clock_enable  (select_valid_q)/
lp_mutant_runs_return_read_late    := workload return stall
lp_mutant_edge_return_read_late    := ^EDGE FAIL port u_return_path\.u_line_low read: $(LP_EDGE_CLOSED)

# Gates deaf to scan_en: the test enable tied low at one gate of a wrapper, which the enable runs
# cannot see, and at one SRAM's wrapper port, where the wrapper's own test enable is low as well,
# so the check must take scan_en from the design's port.
lp_mutant_file_store_read_scan_off    := l2if_sram_64x64.sv
lp_mutant_edit_store_read_scan_off    := /l2if_sram_clock_gate u_read_gate (/,/);/s/(clock_test_enable)/(1'"'"'b0)/
lp_mutant_runs_store_read_scan_off    := scan_hold
lp_mutant_edge_store_read_scan_off    := ^EDGE FAIL port u_store_queue\.[^ ]* read: $(LP_EDGE_SCAN)

lp_mutant_file_return_write_scan_off  := l2if_sram_128x64.sv
lp_mutant_edit_return_write_scan_off  := /l2if_sram_clock_gate u_write_gate (/,/);/s/(clock_test_enable)/(1'"'"'b0)/
lp_mutant_runs_return_write_scan_off  := scan_hold
lp_mutant_edge_return_write_scan_off  := ^EDGE FAIL port u_return_path\.[^ ]* write: $(LP_EDGE_SCAN)

lp_mutant_file_return_line_scan_off   := l2if_return_path.sv
lp_mutant_edit_return_line_scan_off   := /l2if_sram_128x64 u_line_high (/,/);/s/\.clock_test_enable  (scan_en)/.clock_test_enable  (1'"'"'b0)/
lp_mutant_runs_return_line_scan_off   := scan_hold
lp_mutant_edge_return_line_scan_off   := ^EDGE FAIL port u_return_path\.u_line_high [a-z]*: $(LP_EDGE_SCAN)

# Gates stuck open, as sign-off's mutants make them, seen by the check at the register files'
# clock pins alone
lp_mutant_file_store_write_open_pins   := l2if_sram_64x64.sv
lp_mutant_edit_store_write_open_pins   := $(lp_mutant_edit_store_write_open)
lp_mutant_runs_store_write_open_pins   := pins_workload
lp_mutant_directed_store_write_open_pins := SRAM PIN FAIL [^ ]*u_store_queue[^ ]*: write clock edge with wen_in low

lp_mutant_file_return_read_open_pins   := l2if_sram_128x64.sv
lp_mutant_edit_return_read_open_pins   := $(lp_mutant_edit_return_read_open)
lp_mutant_runs_return_read_open_pins   := pins_workload
lp_mutant_directed_return_read_open_pins := SRAM PIN FAIL [^ ]*u_return_path[^ ]*: read clock edge with ren_in low

.PHONY: $(addprefix lp-bench-selftest-,$(LP_MUTANTS))

# $(1) mutant. The copy must differ from the build's file in exactly one line, which the edit made.
# Every run named must fail, and print the expected line, which the PASS line quotes.
define lp_mutant_rule
lp-bench-selftest-$(1): $(LP_DESIGN)
	@rm -rf $(LP_BENCH_DIR)/selftest/$(1)
	@mkdir -p $(LP_BENCH_DIR)/selftest/$(1)
	@cp -r $(LP_SRC)/rtl $(LP_BENCH_DIR)/selftest/$(1)/rtl
	@sed -i '$(lp_mutant_edit_$(1))' $(LP_BENCH_DIR)/selftest/$(1)/rtl/$(lp_mutant_file_$(1))
	@changed=$$$$(diff $(LP_SRC)/rtl/$(lp_mutant_file_$(1)) $(LP_BENCH_DIR)/selftest/$(1)/rtl/$(lp_mutant_file_$(1)) | grep -c '^>'); \
	  [ "$$$$changed" -eq 1 ] || { echo "SELFTEST FAIL $(1): the edit changed $$$$changed lines of $(lp_mutant_file_$(1)), not one"; exit 1; }
	@$(MAKE) --no-print-directory $(addprefix lp-bench-run-,$(lp_mutant_runs_$(1))) \
	  LP_RUN_DIR=$(LP_BENCH_DIR)/selftest/$(1) LP_RUN_RTL=$(LP_BENCH_DIR)/selftest/$(1)/rtl
	@dir=$(LP_BENCH_DIR)/selftest/$(1); rm -f $$$$dir/evidence.txt; \
	  for run in $(lp_mutant_runs_$(1)); do \
	    log=$$$$dir/$$$$run.log; status=$$$$(cat $$$$dir/$$$$run.status 2>/dev/null || echo missing); \
	    case " $(LP_BENCH_EDGE_RUNS) " in *" $$$$run "*) edge=1;; *) edge=0;; esac; \
	    if [ $$$$edge = 1 ]; then expect='$(lp_mutant_edge_$(1))'; else expect='$(or $(lp_mutant_directed_$(1)),$(LP_MISMATCH))'; fi; \
	    if [ "$$$$status" = 0 ] && $$(call bench_verdict,BENCH,$$$$log,$$$$status) \
	       && { [ $$$$edge = 0 ] || $$(call bench_verdict,EDGE,$$$$log,$$$$status); }; then \
	      echo "SELFTEST FAIL $(1): the $$$$run run passed ($$$$log)"; exit 1; fi; \
	    grep -q "$$$$expect" $$$$log || \
	      { grep -h -m 3 -e FAIL -e ERROR $$$$log; \
	        echo "SELFTEST FAIL $(1): the $$$$run run failed, but without the line $$$$expect ($$$$log)"; exit 1; }; \
	    echo "  $$$$run: $$$$(grep -m 1 "$$$$expect" $$$$log)" >> $$$$dir/evidence.txt; \
	  done; \
	  echo "SELFTEST PASS $(1): $(lp_mutant_file_$(1)) edited, caught by the runs $(lp_mutant_runs_$(1))"; \
	  cat $$$$dir/evidence.txt
endef
$(foreach mutant,$(LP_MUTANTS),$(eval $(call lp_mutant_rule,$(mutant))))

# CONTROLS
# Gate enables that are correct supersets of their port enables, the kinds that the build may
# take later: every run must pass on them, and the clock-edge run must count edges in cycles
# without a port enable at the edited port, so that the superset was seen at work. The store
# read gate opens while any entry is unsent; the return read gate while the core port is not
# stalled and any beat is received and unsent.
LP_CONTROLS := store_read_superset return_read_superset

lp_control_file_store_read_superset  := l2if_store_queue.sv
lp_control_edit_store_read_superset  := /l2if_sram_64x64 u_attributes (/,/);/s/\.read_clock_enable  (grant)/.read_clock_enable  (unsent_q != '"'"'0)/
lp_control_runs_store_read_superset  := workload store
lp_control_port_store_read_superset  := u_store_queue.u_attributes read

lp_control_file_return_read_superset := l2if_return_path.sv
lp_control_edit_return_read_superset := /l2if_sram_128x64 u_line_low (/,/);/s/\.read_clock_enable  (read_beat)/.read_clock_enable  (!stall_q \&\& |(received \& ~sent))/
lp_control_runs_return_read_superset := workload return stall
lp_control_port_return_read_superset := u_return_path.u_line_low read

.PHONY: $(addprefix lp-bench-control-,$(LP_CONTROLS))

# $(1) control
define lp_control_rule
lp-bench-control-$(1): $(LP_DESIGN)
	@rm -rf $(LP_BENCH_DIR)/selftest/$(1)
	@mkdir -p $(LP_BENCH_DIR)/selftest/$(1)
	@cp -r $(LP_SRC)/rtl $(LP_BENCH_DIR)/selftest/$(1)/rtl
	@sed -i '$(lp_control_edit_$(1))' $(LP_BENCH_DIR)/selftest/$(1)/rtl/$(lp_control_file_$(1))
	@changed=$$$$(diff $(LP_SRC)/rtl/$(lp_control_file_$(1)) $(LP_BENCH_DIR)/selftest/$(1)/rtl/$(lp_control_file_$(1)) | grep -c '^>'); \
	  [ "$$$$changed" -eq 1 ] || { echo "SELFTEST FAIL $(1): the edit changed $$$$changed lines of $(lp_control_file_$(1)), not one"; exit 1; }
	@$(MAKE) --no-print-directory $(addprefix lp-bench-run-,$(lp_control_runs_$(1))) \
	  LP_RUN_DIR=$(LP_BENCH_DIR)/selftest/$(1) LP_RUN_RTL=$(LP_BENCH_DIR)/selftest/$(1)/rtl
	@dir=$(LP_BENCH_DIR)/selftest/$(1); \
	  $(foreach run,$(lp_control_runs_$(1)),$$(call lp_bench_passed,$(run),$$$$dir) || \
	    { grep -h -m 3 -e FAIL -e ERROR $$$$dir/$(run).log; echo "SELFTEST FAIL $(1): the $(run) run failed on a correct superset ($$$$dir/$(run).log)"; exit 1; };) \
	  line=$$$$(grep '^EDGE port $(lp_control_port_$(1)) ' $$$$dir/workload.log); \
	  extra=$$$$(echo "$$$$line" | sed -n 's/.*, \([0-9]*\) edges without a port enable.*/\1/p'); \
	  [ -n "$$$$extra" ] && [ "$$$$extra" -gt 0 ] || \
	    { echo "SELFTEST FAIL $(1): no edge without a port enable at $(lp_control_port_$(1)), so the superset was not seen ($$$$dir/workload.log)"; exit 1; }; \
	  echo "SELFTEST PASS $(1): a correct superset in $(lp_control_file_$(1)) passes the runs $(lp_control_runs_$(1))"; \
	  echo "  workload: $$$$line"
endef
$(foreach control,$(LP_CONTROLS),$(eval $(call lp_control_rule,$(control))))

# All mutants and controls, four runs at once
LP_SELFTESTS = $(addprefix lp-bench-selftest-,$(LP_MUTANTS)) $(addprefix lp-bench-control-,$(LP_CONTROLS))
lp-bench-selftest: $(LP_DESIGN)
	@rm -rf $(LP_BENCH_DIR)/selftest
	@status=0; $(MAKE) --no-print-directory -k -j $(LP_BENCH_JOBS) --output-sync=target \
	  $(LP_SELFTESTS) > $(LP_BENCH_DIR)/selftest.log 2>&1 || status=$$?; \
	  grep -e '^SELFTEST' -e '^  ' $(LP_BENCH_DIR)/selftest.log; \
	  passed=$$(grep -c '^SELFTEST PASS' $(LP_BENCH_DIR)/selftest.log); \
	  if [ $$status -ne 0 ] || [ $$passed -ne $(words $(LP_SELFTESTS)) ] || grep -q '^SELFTEST FAIL' $(LP_BENCH_DIR)/selftest.log; then \
	    echo "SELFTEST FAIL lp-bench: $$passed of $(words $(LP_SELFTESTS)) mutants and controls as expected ($(LP_BENCH_DIR)/selftest.log)"; exit 1; fi; \
	  echo "SELFTEST PASS lp-bench: all $(words $(LP_MUTANTS)) mutants caught, and both correct supersets pass"
