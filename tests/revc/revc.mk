# REVISION C
# The invalidate granule, data[24] of the configuration packet, on the
# low-power build. Its RTL, model and testbench changes are patches in
# eco/revc, applied to a copy of the low-power build's sources.
REVC_DIR ?= build/revc
REVC_SRC = $(REVC_DIR)/src
REVC_BASE = $(REVC_DIR)/base
REVC_PATCHES = $(sort $(wildcard eco/revc/*.patch))
REVC_DESIGN = $(REVC_SRC)/design.json
REVC_RTL = $(patsubst $(LP_SRC)/%,$(REVC_SRC)/%,$(LP_RTL))
$(eval $(call stamp_rule,$(REVC_DIR)))

.PHONY: revc-src revc-test revc-bench revc-bench-selftest

# SOURCES
# The low-power build's RTL is kept beside the copy, so that the runs on
# either RTL come from one snapshot of it.
export REVC_DESIGN_PATHS = walk(if type == "string" and startswith($$from) then $$to + ltrimstr($$from) else . end)
$(REVC_DESIGN): $(LP_DESIGN) $(call stamps_in,$(REVC_DIR),$(REVC_PATCHES) tests/revc/revc.mk)
	@test -n "$(REVC_PATCHES)" || { echo "no patch in eco/revc"; exit 1; }
	@rm -rf $(REVC_SRC) $(REVC_BASE)
	@mkdir -p $(REVC_SRC) $(REVC_BASE)
	@cp -r $(addprefix $(LP_SRC)/,$(ECO_COPIED) $(notdir $(LP_SDC))) $(REVC_SRC)/
	@cp -r $(LP_SRC)/rtl $(REVC_BASE)/rtl
	@rm -f $(REVC_SRC)/design.json
	@for patch in $(REVC_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(REVC_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@jq --arg from "$(LP_SRC)/" --arg to "$(REVC_SRC)/" "$$REVC_DESIGN_PATHS" $(LP_DESIGN) > $@.new
	@mv $@.new $@
	@echo "REVC $(words $(REVC_PATCHES)) patches applied in $(REVC_SRC) over the low-power build"
revc-src: $(REVC_DESIGN)
$(REVC_RTL): $(REVC_DESIGN)

# RELEASED RUNS
# Revision A's twelve and revision B's four, with revision C's model and testbench
revc-test: $(REVC_DESIGN)
	@$(MAKE) --no-print-directory -C $(REVC_SRC) -f tb/tb.mk test TB_BUILD=$(CURDIR)/$(REVC_DIR)/tb

# DIRECTED RUNS
# A simulator run keeps about four cores busy, so the runs go one at a time.
REVC_BENCH_DIR     := $(REVC_DIR)/bench
REVC_BENCH_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
REVC_BENCH_PERIOD  := +period_ns=1.111
REVC_BENCH_JOBS    := 1
REVC_BENCH_TIMEOUT := 600
REVC_BENCH_RUNS    := inv_other_half stcx_same_cycle larx_same_cycle bit_toggle reset inv_after_packet \
  inv_stcx_after_packet
REVC_RELEASED_RUNS := atomics
REVC_BENCH_TOP      = $(REVC_SRC)/tb/elder_l2if_tb.sv
REVC_BENCH_FILES    = $(REVC_SRC)/model/elder_l2if_model.sv $(REVC_SRC)/tb/elder_l2if_tb_io.sv \
  $(REVC_SRC)/tb/elder_l2if_tb_pkg.sv $(REVC_BENCH_TOP)
revc_bench_args_inv_other_half  := +test=revc_inv_other_half
revc_bench_args_stcx_same_cycle := +test=revc_stcx_same_cycle
revc_bench_args_larx_same_cycle := +test=revc_larx_same_cycle
revc_bench_args_bit_toggle      := +test=revc_bit_toggle
revc_bench_args_reset           := +test=revc_reset
revc_bench_args_inv_after_packet := +test=revc_inv_after_packet
revc_bench_args_inv_stcx_after_packet := +test=revc_inv_stcx_after_packet
revc_bench_args_atomics         := +test=atomics

# TESTS IN FILES OF THEIR OWN
# Such a file is a package of its own name with a class revc_tests, which extends the released
# test class. Its run takes the released top with the bench declared of that class, written
# beside the run's log, in place of the released top.
revc_bench_test_inv_stcx_after_packet := tests/revc/revc_inv_stcx_after_packet.sv
revc_bench_class = $(basename $(notdir $(revc_bench_test_$(1))))::revc_tests
revc_bench_files = $(if $(revc_bench_test_$(1)),$(filter-out $(REVC_BENCH_TOP),$(REVC_BENCH_FILES)) \
  $(revc_bench_test_$(1)) $(2)/$(1)_tb.sv,$(REVC_BENCH_FILES))

# $(1) run, $(2) folder of the logs, $(3) folder of the RTL. The status is that of the simulator.
define revc_bench_run
	@mkdir -p $(2)
	@rm -f $(2)/$(1).log $(2)/$(1).status
	$(if $(revc_bench_test_$(1)),@sed 's/^  tb_tests bench = null;$$/  $(call revc_bench_class,$(1)) bench = null;/' \
	  $(REVC_BENCH_TOP) > $(2)/$(1)_tb.sv; \
	  [ "$$(diff $(REVC_BENCH_TOP) $(2)/$(1)_tb.sv | grep -c '^>')" = 1 ] || \
	  { echo "REVC BENCH FAIL $(2)/$(1)_tb.sv: the bench of the released top not found"; exit 1; })
	@{ jq -r '.files[]' $(REVC_DESIGN) | sed 's#^$(REVC_SRC)/rtl/#$(3)/#'; \
	  printf '%s\n' $(sort $(wildcard $(REVC_SRC)/tb/macros/*.sv)) $(REVC_BENCH_CELLS) $(call revc_bench_files,$(1),$(2)) \
	  -I$(REVC_SRC)/tb; } > $(2)/$(1).f
	@for file in $$(grep -v '^-' $(2)/$(1).f); do test -s $$file || { echo "REVC BENCH FAIL $$file missing"; exit 1; }; done
	@status=0; timeout $(REVC_BENCH_TIMEOUT) \
	  $(call sim_bench,$(2)/$(1).f,elder_l2if_tb,$(revc_bench_args_$(1)) $(REVC_BENCH_PERIOD)) \
	  > $(2)/$(1).log 2>&1 || status=$$?; echo $$status > $(2)/$(1).status
endef

# $(1) run, $(2) folder of the logs: true when the run exited 0, printed no error and ended on BENCH PASS
define revc_bench_passed
	( [ "$$(cat $(2)/$(1).status 2>/dev/null)" = 0 ] && ! grep -q -e 'BENCH FAIL' -e 'ERROR' -e '%Error' $(2)/$(1).log \
	  && [ "$$(grep -v '^- ' $(2)/$(1).log | tail -n 1)" = "BENCH PASS" ] )
endef

# $(1) run, $(2) folder of the logs: true when the testbench itself failed the run. A run that
# did not compile or stopped early without a testbench error does not count as caught.
define revc_bench_caught
	( ! $(call revc_bench_passed,$(1),$(2)) && grep -q '^\[[0-9]*\] ERROR ' $(2)/$(1).log && grep -q '^BENCH FAIL' $(2)/$(1).log )
endef

# One target a run
REVC_RUN_DIR ?= $(REVC_BENCH_DIR)/revc
REVC_RUN_RTL ?= $(REVC_SRC)/rtl
$(foreach run,$(REVC_BENCH_RUNS) $(REVC_RELEASED_RUNS),$(eval .PHONY: revc-bench-run-$(run)))
$(foreach run,$(REVC_BENCH_RUNS) $(REVC_RELEASED_RUNS),\
  $(eval revc-bench-run-$(run): $(REVC_DESIGN) ; $$(call revc_bench_run,$(run),$$(REVC_RUN_DIR),$$(REVC_RUN_RTL))))

# Every directed run passes on revision C's RTL and fails on the low-power build's.
revc-bench: $(REVC_DESIGN)
	@rm -rf $(REVC_BENCH_DIR)/revc $(REVC_BENCH_DIR)/lp
	@$(MAKE) --no-print-directory -j $(REVC_BENCH_JOBS) $(addprefix revc-bench-run-,$(REVC_BENCH_RUNS)) \
	  REVC_RUN_DIR=$(REVC_BENCH_DIR)/revc REVC_RUN_RTL=$(REVC_SRC)/rtl
	@$(MAKE) --no-print-directory -j $(REVC_BENCH_JOBS) $(addprefix revc-bench-run-,$(REVC_BENCH_RUNS)) \
	  REVC_RUN_DIR=$(REVC_BENCH_DIR)/lp REVC_RUN_RTL=$(REVC_BASE)/rtl
	@failed=0; \
	$(foreach run,$(REVC_BENCH_RUNS),\
	  if $(call revc_bench_passed,$(run),$(REVC_BENCH_DIR)/revc); then echo "PASS $(run) on revision C"; \
	  else failed=$$((failed + 1)); echo "FAIL $(run) on revision C ($(REVC_BENCH_DIR)/revc/$(run).log)"; \
	    grep -h -m 3 -e 'ERROR' -e '%Error' $(REVC_BENCH_DIR)/revc/$(run).log; fi; \
	  if $(call revc_bench_caught,$(run),$(REVC_BENCH_DIR)/lp); then \
	    echo "CAUGHT $(run) on the low-power build, as it must be: $$(grep -m 1 '^\[[0-9]*\] ERROR ' $(REVC_BENCH_DIR)/lp/$(run).log)"; \
	  else failed=$$((failed + 1)); echo "NOT CAUGHT $(run) on the low-power build ($(REVC_BENCH_DIR)/lp/$(run).log)"; fi;) \
	if [ $$failed -eq 0 ]; then echo "REVC BENCH PASS"; else echo "REVC BENCH FAIL: $$failed results not as expected"; exit 1; fi

# MUTANTS
# Each is a sed edit of one file in a copy of revision C's RTL, which must change the file, and
# its runs (directed or released) must fail on a testbench error. The granule loaded without a
# packet takes data[24] in every cycle, from a register block of its own. The early granule
# is taken in the packet's own cycle, a cycle before the other configuration registers, and the
# late one passes through a further register, a cycle after them. The wide line match applies
# the granule to the stcx check and to the stores' clear as well.
REVC_MUTANTS := stuck_0 stuck_1 no_reset no_packet early late thread_only stcx_only wrong_bit wide_line

revc_mutant_file_stuck_0     := l2if_config.sv
revc_mutant_edit_stuck_0     := -e 's/^\(  assign inv_granule  = \)inv_granule_q;/\11'"'"'b0;/'
revc_mutant_runs_stuck_0     := inv_other_half stcx_same_cycle larx_same_cycle bit_toggle reset inv_after_packet

revc_mutant_file_stuck_1     := l2if_config.sv
revc_mutant_edit_stuck_1     := -e 's/^\(  assign inv_granule  = \)inv_granule_q;/\11'"'"'b1;/'
revc_mutant_runs_stuck_1     := bit_toggle reset atomics

revc_mutant_file_no_reset    := l2if_config.sv
revc_mutant_edit_no_reset    := -e 's/^\(      inv_granule_q    <= \)1'"'"'b0;/\1inv_granule_q;/'
revc_mutant_runs_no_reset    := reset

revc_mutant_file_no_packet   := l2if_config.sv
revc_mutant_edit_no_packet   := -e '/^      inv_granule_q    <= /d' \
  -e 's/^  assign inv_granule  = inv_granule_q;/&\n\n  always_ff @(posedge clk) begin\n    if (reset) begin\n      inv_granule_q <= 1'"'"'b0;\n    end else begin\n      inv_granule_q <= packet_granule;\n    end\n  end/'
revc_mutant_runs_no_packet   := inv_other_half bit_toggle

revc_mutant_file_early       := l2if_config.sv
revc_mutant_edit_early       := -e 's/^\(  assign inv_granule  = \)inv_granule_q;/\1packet ? packet_granule : inv_granule_q;/'
revc_mutant_runs_early       := bit_toggle inv_after_packet inv_stcx_after_packet

revc_mutant_file_late        := l2if_config.sv
revc_mutant_edit_late        := -e 's/^  assign inv_granule  = inv_granule_q;/  logic inv_granule_late;\n\n  always_ff @(posedge clk) begin\n    if (reset) begin\n      inv_granule_late <= 1'"'"'b0;\n    end else begin\n      inv_granule_late <= inv_granule_q;\n    end\n  end\n\n  assign inv_granule  = inv_granule_late;/'
revc_mutant_runs_late        := inv_after_packet inv_stcx_after_packet

revc_mutant_file_thread_only := l2if_reservation.sv
revc_mutant_edit_thread_only := -e 's/^\( *&& \){inv_addr\[LINE_W-1:1\], inv_granule ? stage_line\[0\] : inv_addr\[0\]} == stage_line;/\1inv_addr == stage_line;/'
revc_mutant_runs_thread_only := stcx_same_cycle

revc_mutant_file_stcx_only   := l2if_reservation.sv
revc_mutant_edit_stcx_only   := -e 's/^\( *&& line_q\[thread\] == \){inv_addr\[LINE_W-1:1\], inv_granule ? line_q\[thread\]\[0\] : inv_addr\[0\]};/\1inv_addr;/'
revc_mutant_runs_stcx_only   := inv_other_half larx_same_cycle bit_toggle reset

revc_mutant_file_wrong_bit   := l2if_return_path.sv
revc_mutant_edit_wrong_bit   := -e 's/^\(  assign packet_granule   = data_q\)\[24\];/\1[25];/'
revc_mutant_runs_wrong_bit   := inv_other_half bit_toggle

revc_mutant_file_wide_line   := l2if_reservation.sv
revc_mutant_edit_wide_line   := -e 's/^\(    assign line_match\[thread\] = line_q\[thread\] == \)stage_line;/\1{stage_line[LINE_W-1:1], inv_granule ? line_q[thread][0] : stage_line[0]};/'
revc_mutant_runs_wide_line   := inv_other_half

$(foreach mutant,$(REVC_MUTANTS),$(eval .PHONY: revc-bench-selftest-$(mutant)))

# $(1) mutant. Every run named must be caught, and the PASS line quotes the first error of each.
define revc_mutant_rule
revc-bench-selftest-$(1): $(REVC_DESIGN)
	@rm -rf $(REVC_BENCH_DIR)/selftest/$(1)
	@mkdir -p $(REVC_BENCH_DIR)/selftest/$(1)
	@cp -r $(REVC_SRC)/rtl $(REVC_BENCH_DIR)/selftest/$(1)/rtl
	@sed -i $(revc_mutant_edit_$(1)) $(REVC_BENCH_DIR)/selftest/$(1)/rtl/$(revc_mutant_file_$(1))
	@! cmp -s $(REVC_SRC)/rtl/$(revc_mutant_file_$(1)) $(REVC_BENCH_DIR)/selftest/$(1)/rtl/$(revc_mutant_file_$(1)) || \
	  { echo "SELFTEST FAIL $(1): the edit left $(revc_mutant_file_$(1)) as it was"; exit 1; }
	@$(MAKE) --no-print-directory $(addprefix revc-bench-run-,$(revc_mutant_runs_$(1))) \
	  REVC_RUN_DIR=$(REVC_BENCH_DIR)/selftest/$(1) REVC_RUN_RTL=$(REVC_BENCH_DIR)/selftest/$(1)/rtl
	@dir=$(REVC_BENCH_DIR)/selftest/$(1); rm -f $$$$dir/evidence.txt; \
	  $(foreach run,$(revc_mutant_runs_$(1)),\
	    if $$(call revc_bench_caught,$(run),$$$$dir); then \
	      echo "  $(run): $$$$(grep -m 1 '^\[[0-9]*\] ERROR ' $$$$dir/$(run).log)" >> $$$$dir/evidence.txt; \
	    else echo "SELFTEST FAIL $(1): the $(run) run did not fail on a testbench error ($$$$dir/$(run).log)"; exit 1; fi;) \
	  echo "SELFTEST PASS $(1): $(revc_mutant_file_$(1)) edited, caught by the runs $(revc_mutant_runs_$(1))"; \
	  cat $$$$dir/evidence.txt
endef
$(foreach mutant,$(REVC_MUTANTS),$(eval $(call revc_mutant_rule,$(mutant))))

# All mutants
revc-bench-selftest: $(REVC_DESIGN)
	@rm -rf $(REVC_BENCH_DIR)/selftest
	@mkdir -p $(REVC_BENCH_DIR)
	@status=0; $(MAKE) --no-print-directory -k -j $(REVC_BENCH_JOBS) --output-sync=target \
	  $(addprefix revc-bench-selftest-,$(REVC_MUTANTS)) > $(REVC_BENCH_DIR)/selftest.log 2>&1 || status=$$?; \
	  grep -e '^SELFTEST' -e '^  ' $(REVC_BENCH_DIR)/selftest.log; \
	  passed=$$(grep -c '^SELFTEST PASS' $(REVC_BENCH_DIR)/selftest.log); \
	  if [ $$status -ne 0 ] || [ $$passed -ne $(words $(REVC_MUTANTS)) ] || grep -q '^SELFTEST FAIL' $(REVC_BENCH_DIR)/selftest.log; then \
	    echo "SELFTEST FAIL revc-bench: $$passed of $(words $(REVC_MUTANTS)) mutants caught ($(REVC_BENCH_DIR)/selftest.log)"; exit 1; fi; \
	  echo "SELFTEST PASS revc-bench: all $(words $(REVC_MUTANTS)) mutants caught"

# BENCHES OF THE LOW-POWER BUILD ON REVISION C
# The low-power build's own benches, on a copy of revision C's sources laid
# out as the low-power build's, so that the bench's make rules never rebuild
# or remove revision C's own folder.
REVC_LP_SRC = $(REVC_DIR)/lp_src
.PHONY: revc-lp-bench
revc-lp-bench: $(REVC_DESIGN)
	@rm -rf $(REVC_LP_SRC)
	@cp -r $(REVC_SRC) $(REVC_LP_SRC)
	@sed -i 's#$(REVC_SRC)/#$(REVC_LP_SRC)/#g' $(REVC_LP_SRC)/design.json
	@$(MAKE) --no-print-directory lp-bench LP_SRC=$(REVC_LP_SRC) LP_DESIGN=$(REVC_LP_SRC)/design.json \
	  LP_BENCH_DIR=$(REVC_DIR)/lp_bench
