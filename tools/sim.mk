POPPY_BUILD := build/tb/poppy

.PHONY: test-poppy

# Poppy compiles and runs in one call, so each run builds the bench on its own.
test-poppy:
	@mkdir -p $(POPPY_BUILD)
	@rm -f $(POPPY_BUILD)/run_*.log
	@printf '%s\n' $(TB_SOURCES) $(TB_CELLS) > $(POPPY_BUILD)/files.f
	@printf '%s\n' $(TB_RUN_LINES) | xargs -P $(TB_JOBS) -L 1 sh -c \
	  'start=$$(date +%s%N); timeout 600 poppy sim -f $(POPPY_BUILD)/files.f -Itb --top elder_l2if_tb "$$@" \
	     > $(POPPY_BUILD)/run_$$0.log 2>&1; \
	   echo "$$0 $$(( ($$(date +%s%N) - start) / 1000000 )) ms"'
	$(call tb_summary,$(POPPY_BUILD),-e '^poppy:')

# PROJECT BENCHES
# $(1) file list, $(2) top module, $(3) plusargs and parameter overrides. Four states, every register from X.
sim_bench = poppy sim -f $(1) --top $(2) --seed 1 $(3)

# $(1) parameter of the top module, $(2) its value: an override for the third argument of sim_bench.
sim_param = -G$(1)=$(2)
