# Elder-L2IF build
#
# make test      testbench runs on the RTL (CI)
# make model     protocol models (outside CI)
# make synth     synthesis
# make place     floorplan, scan, placement
# make route     clock tree and routing
# make scan-sim  scan shift through every chain
# make xprop-sim four-state run from an unknown start
# make latency-sim FIFO read to L2 port latency
# make returns-sim the core return port's bounds and the reset edges, on the RTL (CI);
#                returns-sim-configs on every other configuration's RTL
# make eco       revision B: the functional ECO on the routed revision A
# make eco-test  testbench runs on the revision B RTL
# make grade-route the 1000 MHz grade from synthesis to routing
# make grade-test testbench runs on the grade's RTL
# make lp-route  the low-power build from synthesis to routing
# make lp-test   testbench runs on the low-power build's RTL
# make revc-eco  revision C: the metal-only ECO on the low-power build's routed base
# make revc-test  testbench runs on revision C's RTL
# make compact-route the compact build, revision C in the 188.46 x 94.23 um slot, from synthesis to routing
# make compact-test testbench runs on the compact build's RTL
# make signoff   both revisions, the grade, the base, revision C and the compact build from a clean checkout,
#                then sign-off of all six, their checks, selftests, mutants and timing-model comparisons
# make selftests the selftests of revision A's checks and testbench on its layout and RTL
# make lp-selftests the same for the base, with its benches' mutants; eco-, grade-, revc- and
#                compact-selftests for the other configurations

.PHONY: all help
all: place

help:
	@sed -n 's/^# make /make /p' Makefile

include tools/tools.mk
-include tb/tb.mk
-include model/murphi/model.mk
-include flow/flow.mk
-include flow/eco.mk
-include flow/grade.mk
-include flow/lp.mk
-include tests/revc/revc.mk
-include flow/revc.mk
-include flow/compact.mk
-include scripts/checks.mk
-include scripts/lp_checks.mk
-include tests/tests.mk
-include tests/lp/lp.mk
-include flow/models.mk

# SIGN-OFF OF ALL SIX CONFIGURATIONS
# Each is judged by its own configuration and by the same project checks on
# its layout, netlist and RTL. Three sign-offs side by side took 43.8 GB of
# the machine's 48 in run 27, less than 4 GB short of it, so they run two at
# once on seven cores each.
ECO_SIGNOFF_CONFIG ?= signoff/elder_l2if_eco.toml
ECO_SIGNOFF_STATUS = build/signoff_eco.status
GRADE_SIGNOFF_CONFIG ?= signoff/elder_l2if_1000.toml
GRADE_SIGNOFF_STATUS = build/signoff_grade.status
LP_SIGNOFF_CONFIG ?= signoff/elder_l2if_lp.toml
LP_SIGNOFF_STATUS = build/signoff_lp.status
SIGNOFF_PAIR_JOBS ?= 7
REVC_SIGNOFF_CONFIG ?= signoff/elder_l2if_revc.toml
REVC_SIGNOFF_STATUS = build/signoff_revc.status
COMPACT_SIGNOFF_CONFIG ?= signoff/elder_l2if_compact.toml
COMPACT_SIGNOFF_STATUS = build/signoff_compact.status
SIGNOFF_MEMORY_LOG = build/logs/signoff_memory.log
SIGNOFF_PHASE_LOG = build/logs/signoff_phases.log
SIGNOFF_LAYOUTS = $(NETLIST) $(GDS) views $(ECO_GDS) eco-views grade-gds grade-views lp-gds lp-views \
  revc-gds revc-views revc-synth compact-gds compact-views
ECO_CHECK_DB = $(ECO_DIR)/$(DESIGN).final.odb
ECO_CHECK_SETTINGS = CHECK_DB=$(ECO_CHECK_DB) CHECK_TREE_DB=$(ECO_CHECK_DB) CHECK_DEF=$(ECO_FINAL_DEF) \
  CHECK_SPEF=$(ECO_DIR)/$(DESIGN).final.spef CHECK_DIR=$(ECO_DIR)/checks SCAN_NETLIST=$(ECO_FINAL_NETLIST) \
  SCAN_CHAINS=$(ECO_DIR)/$(DESIGN).scan_chains SCAN_BUILD=$(ECO_DIR)/scan TESTS_RTL="$(ECO_RTL)" \
  XPROP_BUILD=$(ECO_DIR)/xprop LATENCY_BUILD=$(ECO_DIR)/latency LOOP_RESERVE_PS=16

# SELFTESTS AND MUTANTS
# Each configuration's selftests of its checks and the mutants of its
# benches, on the layout, netlist and RTL that its checks take. The layouts
# are taken as they stand (-o), so that a selftest never starts a layout
# stage. A selftest on a missing layout fails.
.PHONY: selftests eco-selftests grade-selftests lp-selftests revc-selftests compact-selftests
.PHONY: compact-bench-selftest compact-lp-bench-selftest
# The released four-state selftest copies rtl/, so the other builds take the
# one that copies the RTL of their checks.
RELEASED_SELFTESTS = checks-selftest crossings-selftest scan-sim-selftest latency-sim-selftest

selftests:
	@$(MAKE) --no-print-directory -k $(RELEASED_SELFTESTS) xprop-sim-selftest check-floorplan-selftest test-selftest returns-sim-selftest \
	  -o $(PLACE_DIR)/6_place.odb

eco-selftests:
	@$(MAKE) --no-print-directory -k $(RELEASED_SELFTESTS) lp-xprop-sim-selftest check-eco-count-selftest \
	  eco-test-selftest $(ECO_CHECK_SETTINGS) -o $(FINAL_DEF) -o $(ECO_FINAL_DEF)

# The grade's chain 5 is one stage longer than revision A's, so the scan
# faults read its length from the chains. Its loop keeps 52 ps at 1000 ps,
# and the period_cut fault takes the period to 900 ps (-47.7 ps, as in run 23).
grade-selftests:
	@$(MAKE) --no-print-directory -k $(filter-out scan-sim-selftest,$(RELEASED_SELFTESTS)) lp-scan-sim-selftest \
	  lp-xprop-sim-selftest check-floorplan-selftest grade-test-selftest $(GRADE_CHECK_SETTINGS) \
	  L2_PERIOD_PS=1000 PERIOD_CUT_PS=900 -o $(GRADE_DIR)/place/6_place.odb

# lp-bench-selftest writes its log in the folder of lp-bench's runs, which
# it does not make itself.
lp-selftests:
	@mkdir -p $(LP_BENCH_DIR)
	@$(MAKE) --no-print-directory -k $(LP_CHECK_SELFTESTS) lp-bench-selftest lp-test-selftest $(LP_CHECK_SETTINGS)

revc-selftests:
	@$(MAKE) --no-print-directory -k $(LP_CHECK_SELFTESTS) revc-bench-selftest revc-lp-bench-selftest \
	  revc-test-selftest revc-lec-names-selftest $(REVC_CHECK_SETTINGS)

COMPACT_SELFTEST_DIR = $(COMPACT_DIR)/checks
compact-selftests:
	@$(MAKE) --no-print-directory -k $(LP_CHECK_SELFTESTS) compact-spares-selftest compact-spare-cost-selftest compact-bench-selftest \
	  compact-lp-bench-selftest compact-test-selftest $(COMPACT_CHECK_SETTINGS) \
	  SCAN_BUILD=$(COMPACT_SELFTEST_DIR)/scan XPROP_BUILD=$(COMPACT_SELFTEST_DIR)/xprop \
	  LATENCY_BUILD=$(COMPACT_SELFTEST_DIR)/latency -o compact-route

# Revision C's mutants are made in a copy of its RTL, which must be the
# compact build's file for file.
compact-bench-selftest: $(COMPACT_DESIGN) $(REVC_DESIGN)
	@diff -rq $(COMPACT_SRC)/rtl $(REVC_SRC)/rtl || \
	  { echo "SELFTEST FAIL compact-bench: the build's RTL differs from revision C's, in which the mutants are made"; exit 1; }
	@$(MAKE) --no-print-directory revc-bench-selftest REVC_BENCH_DIR=$(COMPACT_SELFTEST_DIR)/bench

compact-lp-bench-selftest: $(COMPACT_DESIGN)
	@rm -rf $(COMPACT_SELFTEST_DIR)/lp_src
	@mkdir -p $(COMPACT_SELFTEST_DIR)/lp_bench
	@cp -r $(COMPACT_SRC) $(COMPACT_SELFTEST_DIR)/lp_src
	@sed -i 's#$(COMPACT_SRC)/#$(COMPACT_SELFTEST_DIR)/lp_src/#g' $(COMPACT_SELFTEST_DIR)/lp_src/design.json
	@$(MAKE) --no-print-directory lp-bench-selftest LP_SRC=$(COMPACT_SELFTEST_DIR)/lp_src \
	  LP_DESIGN=$(COMPACT_SELFTEST_DIR)/lp_src/design.json LP_BENCH_DIR=$(COMPACT_SELFTEST_DIR)/lp_bench

# The testbench's scan-port selftest on each build's own testbench
# build_test_selftest BUILD SOURCES WORK
define build_test_selftest
.PHONY: $(1)-test-selftest
$(1)-test-selftest:
	@$$(MAKE) --no-print-directory -C $(2) -f tb/tb.mk test-selftest TB_BUILD=$$(CURDIR)/$(3)
endef
$(eval $(call build_test_selftest,eco,$(ECO_SRC),$(ECO_DIR)/tb))
$(eval $(call build_test_selftest,grade,$(GRADE_SRC),$(GRADE_DIR)/tb))
$(eval $(call build_test_selftest,lp,$(LP_SRC),$(LP_DIR)/tb))
$(eval $(call build_test_selftest,revc,$(REVC_SRC),$(REVC_DIR)/tb))
$(eval $(call build_test_selftest,compact,$(COMPACT_SRC),$(COMPACT_SELFTEST_DIR)/tb))

# TIMING-MODEL COMPARISONS
# The comparisons of flow/models.mk, run after each configuration's checks
# and selftests.
MODEL_COMPARE_TARGETS = model-compare model-compare-selftest
ECO_MODEL_COMPARE_TARGETS = eco-model-compare
GRADE_MODEL_COMPARE_TARGETS = grade-model-compare
LP_MODEL_COMPARE_TARGETS = lp-model-compare
REVC_MODEL_COMPARE_TARGETS = revc-model-compare
COMPACT_MODEL_COMPARE_TARGETS = compact-model-compare

# RUN
# Every phase ends with a line in $(SIGNOFF_PHASE_LOG), and the memory in use
# is sampled every 10 s from the layouts to the last comparison. The sampler
# stops with make, should a layout stop the run.
comma := ,
# signoff_phase NAME
signoff_phase = echo "$$(date '+%s %H:%M') $(1)" >> $(SIGNOFF_PHASE_LOG)

# checks_phase NAME STATUS TARGETS [ON_FAILURE]: a stage of the checks, run on
# with -k, whose last line says whether it passed
define checks_phase
	@echo "== $(1)"
	@+$(MAKE) --no-print-directory -k $(3); status=$$?; echo $$status > $(2); $(call signoff_phase,$(1)); \
	  if [ $$status -eq 0 ]; then echo "== $(1): passed"; \
	  else echo "== $(1): $(or $(4),FAILED) (make status $$status)"; fi
endef

SIGNOFF_CHECK_STATUSES = build/checks.status build/selftests.status build/model_compare.status \
  build/checks_eco.status build/selftests_eco.status build/model_compare_eco.status \
  build/checks_grade.status build/selftests_grade.status build/model_compare_grade.status \
  build/checks_lp.status build/selftests_lp.status build/model_compare_lp.status \
  build/checks_revc.status build/selftests_revc.status build/model_compare_revc.status \
  build/checks_compact.status build/selftests_compact.status build/model_compare_compact.status \
  build/spare_cost_compact.verdict

# PROJECT PENDING LIST
# A project script that misses its target stands in signoff/pending under a
# key without a colon, with the bounds of its figures and its reason; the
# sign-off command leaves such rows to the project. The script is still run
# and printed, and its failure does not fail the run while its figures stay
# within the bounds and it ran to its end.
PROJECT_PENDING = signoff/pending
# pending_verdict KEY STATUS LOG VERDICT: the verdict's status goes to VERDICT
# and its line to VERDICT.txt
define pending_verdict
	@python3 scripts/pending_verdict.py $(1) $(2) $(3) $(PROJECT_PENDING) > $(4).txt; echo $$? > $(4); cat $(4).txt
endef

signoff:
	@rm -f $(SIGNOFF_STATUS) $(ECO_SIGNOFF_STATUS) $(GRADE_SIGNOFF_STATUS) $(LP_SIGNOFF_STATUS) $(REVC_SIGNOFF_STATUS) \
	  $(COMPACT_SIGNOFF_STATUS) $(SIGNOFF_CHECK_STATUSES) $(addsuffix .txt,$(filter %.verdict,$(SIGNOFF_CHECK_STATUSES)))
	@mkdir -p build/logs
	@rm -f $(SIGNOFF_PHASE_LOG); $(call signoff_phase,start)
	@make_pid=$$PPID; \
	  ( while sleep 10 && kill -0 $$make_pid 2>/dev/null; do \
	      echo "$$(date +%s) $$(free -m | awk '/^Mem:/ {print $$3}')"; done ) > $(SIGNOFF_MEMORY_LOG) & \
	  echo $$! > build/logs/signoff_memory.pid
	@$(MAKE) --no-print-directory $(SIGNOFF_LAYOUTS); status=$$?; \
	  $(call signoff_phase,synthesis$(comma) layouts$(comma) ECO stages$(comma) GDS and views of all six); exit $$status
	@echo "== sign-off of revisions A and B, side by side (build/logs/signoff_a.log, signoff_b.log)"
	@$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_PAIR_JOBS) > build/logs/signoff_a.log 2>&1 & a=$$!; \
	  $(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_PAIR_JOBS) > build/logs/signoff_b.log 2>&1 & b=$$!; \
	  wait $$a; echo $$? > $(SIGNOFF_STATUS); wait $$b; echo $$? > $(ECO_SIGNOFF_STATUS); \
	  tail -n 3 build/logs/signoff_a.log build/logs/signoff_b.log
	@$(call signoff_phase,sign-off of revisions A and B side by side)
	@echo "== sign-off of the grade and the base, side by side (build/logs/signoff_grade.log, signoff_lp.log)"
	@$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_PAIR_JOBS) > build/logs/signoff_grade.log 2>&1 & g=$$!; \
	  $(SIGNOFF) run $(LP_SIGNOFF_CONFIG) -j $(SIGNOFF_PAIR_JOBS) > build/logs/signoff_lp.log 2>&1 & l=$$!; \
	  wait $$g; echo $$? > $(GRADE_SIGNOFF_STATUS); wait $$l; echo $$? > $(LP_SIGNOFF_STATUS); \
	  tail -n 3 build/logs/signoff_grade.log build/logs/signoff_lp.log
	@$(call signoff_phase,sign-off of the grade and the base side by side)
	@echo "== sign-off of revision C and the compact build, side by side (build/logs/signoff_revc.log, signoff_compact.log)"
	@$(SIGNOFF) run $(REVC_SIGNOFF_CONFIG) -j $(SIGNOFF_PAIR_JOBS) > build/logs/signoff_revc.log 2>&1 & r=$$!; \
	  $(SIGNOFF) run $(COMPACT_SIGNOFF_CONFIG) -j $(SIGNOFF_PAIR_JOBS) > build/logs/signoff_compact.log 2>&1 & c=$$!; \
	  wait $$r; echo $$? > $(REVC_SIGNOFF_STATUS); wait $$c; echo $$? > $(COMPACT_SIGNOFF_STATUS); \
	  tail -n 3 build/logs/signoff_revc.log build/logs/signoff_compact.log
	@$(call signoff_phase,sign-off of revision C and the compact build side by side)
	$(call checks_phase,project checks$(comma) revision A,build/checks.status,\
	  checks check-floorplan scan-sim xprop-sim latency-sim crossings returns-sim returns-sim-configs)
	$(call checks_phase,selftests$(comma) revision A,build/selftests.status,selftests)
	$(call checks_phase,timing-model comparisons$(comma) revision A,build/model_compare.status,$(MODEL_COMPARE_TARGETS))
	$(call checks_phase,project checks$(comma) revision B,build/checks_eco.status,\
	  checks scan-sim xprop-sim latency-sim crossings check-eco-count $(ECO_CHECK_SETTINGS))
	$(call checks_phase,selftests$(comma) revision B,build/selftests_eco.status,eco-selftests)
	$(call checks_phase,timing-model comparisons$(comma) revision B,build/model_compare_eco.status,$(ECO_MODEL_COMPARE_TARGETS))
	$(call checks_phase,project checks and equivalence$(comma) the 1000 MHz grade,build/checks_grade.status,\
	  grade-checks grade-lec)
	$(call checks_phase,selftests$(comma) the 1000 MHz grade,build/selftests_grade.status,grade-selftests)
	$(call checks_phase,timing-model comparisons$(comma) the 1000 MHz grade,build/model_compare_grade.status,\
	  $(GRADE_MODEL_COMPARE_TARGETS))
	$(call checks_phase,project checks$(comma) benches and equivalence$(comma) the base,build/checks_lp.status,\
	  lp-checks lp-bench lp-lec)
	$(call checks_phase,selftests and mutants$(comma) the base,build/selftests_lp.status,lp-selftests)
	$(call checks_phase,timing-model comparisons$(comma) the base,build/model_compare_lp.status,$(LP_MODEL_COMPARE_TARGETS))
	$(call checks_phase,project checks$(comma) benches and equivalence$(comma) revision C,build/checks_revc.status,\
	  revc-checks revc-test revc-bench revc-lp-bench revc-lec)
	$(call checks_phase,selftests and mutants$(comma) revision C,build/selftests_revc.status,revc-selftests)
	$(call checks_phase,timing-model comparisons$(comma) revision C,build/model_compare_revc.status,\
	  $(REVC_MODEL_COMPARE_TARGETS))
	$(call checks_phase,project checks$(comma) benches and equivalence$(comma) the compact build,build/checks_compact.status,\
	  compact-checks compact-spares compact-test compact-bench compact-lp-bench compact-lec)
	$(call checks_phase,selftests and mutants$(comma) the compact build,build/selftests_compact.status,compact-selftests)
	$(call checks_phase,timing-model comparisons$(comma) the compact build,build/model_compare_compact.status,\
	  $(COMPACT_MODEL_COMPARE_TARGETS))
	$(call checks_phase,cost of a spare cell on the loop$(comma) the compact build,build/spare_cost_compact.status,\
	  compact-spare-cost,failed$(comma) and judged by its row in $(PROJECT_PENDING) below)
	$(call pending_verdict,compact_spare_cost,build/spare_cost_compact.status,$(COMPACT_DIR)/checks/logs/spare_cost.log,\
	  build/spare_cost_compact.verdict)
	@kill $$(cat build/logs/signoff_memory.pid) 2>/dev/null; \
	  echo "== phases ($(SIGNOFF_PHASE_LOG)), with the peak memory in use in each"; \
	  awk 'NR == FNR { time[NR] = $$1; clock[NR] = $$2; name[NR] = substr($$0, length($$1 $$2) + 3); phases = NR; next } \
	    { for (i = 2; i <= phases; i++) if ($$1 > time[i - 1] && $$1 <= time[i] && $$2 > peak[i]) peak[i] = $$2; \
	      if ($$2 > top) { top = $$2; at = $$1 } } \
	    END { for (i = 2; i <= phases; i++) { \
	            printf "%s  %s  %4d min  %5.1f GB  %s\n", clock[i - 1], clock[i], (time[i] - time[i - 1]) / 60, \
	              peak[i] / 1024, name[i]; \
	            if (at > time[i - 1] && at <= time[i]) during = name[i] } \
	          printf "%4d min in all\n", (time[phases] - time[1]) / 60; \
	          printf "== peak memory in use: %.1f GB (%d MB), in %s\n", top / 1024, top, during }' \
	    $(SIGNOFF_PHASE_LOG) $(SIGNOFF_MEMORY_LOG)
	@echo "== results"; failed=0; \
	for log in build/logs/signoff_a.log build/logs/signoff_b.log build/logs/signoff_grade.log build/logs/signoff_lp.log \
	  build/logs/signoff_revc.log build/logs/signoff_compact.log; do \
	  verdict=$$(grep '^SIGNOFF ' $$log 2>/dev/null | tail -n 1); echo "$$log: $${verdict:-no verdict}"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	for status in $(SIGNOFF_STATUS) $(ECO_SIGNOFF_STATUS) $(GRADE_SIGNOFF_STATUS) $(LP_SIGNOFF_STATUS) \
	  $(REVC_SIGNOFF_STATUS) $(COMPACT_SIGNOFF_STATUS) $(SIGNOFF_CHECK_STATUSES); do \
	  value=$$(cat $$status 2>/dev/null); \
	  if [ "$$value" = 0 ]; then echo "passed: $$status"; \
	  else echo "FAILED: $$status (status $${value:-missing})"; failed=$$((failed + 1)); fi; \
	done; \
	open=$$(cat build/*.verdict.txt 2>/dev/null | grep -c '^PENDING .* OPEN'); \
	grep -h '^PENDING .* OPEN' build/*.verdict.txt 2>/dev/null | sed 's/^/listed miss: /'; \
	if [ $$failed -gt 0 ]; then echo "make signoff: $$failed results FAILED, not signed off"; exit 1; \
	elif [ $$open -gt 0 ]; then \
	  echo "make signoff: SIGNOFF PASS on all six, and every project script passed but $$open listed in $(PROJECT_PENDING); not signed off"; \
	else echo "make signoff: SIGNOFF PASS on all six, and every project script passed"; fi
