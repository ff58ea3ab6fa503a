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
#                then sign-off of all six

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
ECO_CHECK_DB = $(ECO_DIR)/$(DESIGN).final.odb
ECO_CHECK_SETTINGS = CHECK_DB=$(ECO_CHECK_DB) CHECK_TREE_DB=$(ECO_CHECK_DB) CHECK_DEF=$(ECO_FINAL_DEF) \
  CHECK_SPEF=$(ECO_DIR)/$(DESIGN).final.spef CHECK_DIR=$(ECO_DIR)/checks SCAN_NETLIST=$(ECO_FINAL_NETLIST) \
  SCAN_CHAINS=$(ECO_DIR)/$(DESIGN).scan_chains SCAN_BUILD=$(ECO_DIR)/scan TESTS_RTL="$(ECO_RTL)" \
  XPROP_BUILD=$(ECO_DIR)/xprop LATENCY_BUILD=$(ECO_DIR)/latency LOOP_RESERVE_PS=16
signoff: $(NETLIST) $(GDS) views $(ECO_GDS) eco-views grade-gds grade-views lp-gds lp-views \
  revc-gds revc-views revc-synth compact-gds compact-views
	@rm -f $(SIGNOFF_STATUS) $(ECO_SIGNOFF_STATUS) $(GRADE_SIGNOFF_STATUS) $(LP_SIGNOFF_STATUS) $(REVC_SIGNOFF_STATUS) \
	  $(COMPACT_SIGNOFF_STATUS)
	@mkdir -p build/logs
	@( while sleep 10; do echo "$$(date +%s) $$(free -m | awk '/^Mem:/ {print $$3}')"; done ) > $(SIGNOFF_MEMORY_LOG) & \
	  echo $$! > build/logs/signoff_memory.pid
	@echo "== sign-off of revisions A and B, side by side (build/logs/signoff_a.log, signoff_b.log)"
	@$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_PAIR_JOBS) > build/logs/signoff_a.log 2>&1 & a=$$!; \
	  $(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_PAIR_JOBS) > build/logs/signoff_b.log 2>&1 & b=$$!; \
	  wait $$a; echo $$? > $(SIGNOFF_STATUS); wait $$b; echo $$? > $(ECO_SIGNOFF_STATUS); \
	  tail -n 3 build/logs/signoff_a.log build/logs/signoff_b.log
	@echo "== sign-off of the grade and the base, side by side (build/logs/signoff_grade.log, signoff_lp.log)"
	@$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_PAIR_JOBS) > build/logs/signoff_grade.log 2>&1 & g=$$!; \
	  $(SIGNOFF) run $(LP_SIGNOFF_CONFIG) -j $(SIGNOFF_PAIR_JOBS) > build/logs/signoff_lp.log 2>&1 & l=$$!; \
	  wait $$g; echo $$? > $(GRADE_SIGNOFF_STATUS); wait $$l; echo $$? > $(LP_SIGNOFF_STATUS); \
	  tail -n 3 build/logs/signoff_grade.log build/logs/signoff_lp.log
	@echo "== sign-off of revision C and the compact build, side by side (build/logs/signoff_revc.log, signoff_compact.log)"
	@$(SIGNOFF) run $(REVC_SIGNOFF_CONFIG) -j $(SIGNOFF_PAIR_JOBS) > build/logs/signoff_revc.log 2>&1 & r=$$!; \
	  $(SIGNOFF) run $(COMPACT_SIGNOFF_CONFIG) -j $(SIGNOFF_PAIR_JOBS) > build/logs/signoff_compact.log 2>&1 & c=$$!; \
	  wait $$r; echo $$? > $(REVC_SIGNOFF_STATUS); wait $$c; echo $$? > $(COMPACT_SIGNOFF_STATUS); \
	  tail -n 3 build/logs/signoff_revc.log build/logs/signoff_compact.log
	@kill $$(cat build/logs/signoff_memory.pid) 2>/dev/null; \
	  sort -k2 -n $(SIGNOFF_MEMORY_LOG) | tail -n 1 | awk '{printf "== peak memory in use during sign-off: %.1f GB\n", $$2 / 1024}'
	@echo "== project checks, revision A"
	@$(MAKE) --no-print-directory -k checks check-floorplan scan-sim xprop-sim latency-sim crossings; echo $$? > build/checks.status
	@echo "== project checks, revision B"
	@$(MAKE) --no-print-directory -k checks scan-sim xprop-sim latency-sim crossings check-eco-count $(ECO_CHECK_SETTINGS); \
	  echo $$? > build/checks_eco.status
	@echo "== project checks and equivalence, the 1000 MHz grade"
	@$(MAKE) --no-print-directory -k grade-checks grade-lec; echo $$? > build/checks_grade.status
	@echo "== project checks, benches and equivalence, the base"
	@$(MAKE) --no-print-directory -k lp-checks lp-bench lp-lec; echo $$? > build/checks_lp.status
	@echo "== project checks, benches and equivalence, revision C"
	@$(MAKE) --no-print-directory -k revc-checks revc-test revc-bench revc-lp-bench revc-lec; echo $$? > build/checks_revc.status
	@echo "== project checks, benches and equivalence, the compact build"
	@$(MAKE) --no-print-directory -k compact-checks compact-spares compact-test compact-bench compact-lp-bench \
	  compact-lec; echo $$? > build/checks_compact.status
	@for status in $(SIGNOFF_STATUS) $(ECO_SIGNOFF_STATUS) $(GRADE_SIGNOFF_STATUS) $(LP_SIGNOFF_STATUS) \
	  $(REVC_SIGNOFF_STATUS) $(COMPACT_SIGNOFF_STATUS) build/checks.status build/checks_eco.status \
	  build/checks_grade.status build/checks_lp.status build/checks_revc.status build/checks_compact.status; do \
	  test "$$(cat $$status 2>/dev/null)" = 0 || { echo "failed: $$status"; exit 1; }; \
	done
