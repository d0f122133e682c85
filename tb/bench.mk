# Cluster testbench: Verilator runs, four-state runs and the BIST fault test,
# each with the tiles' busy check.
# Run from the repository root: make -f tb/bench.mk bench

include rtl/sources.mk
include tools/sim.mk

BENCH_DIR := build/tb
BENCH_TOP := conv_cluster_tb
# The busy check is bound inside the RTL tiles. The sign-off bench must not
# reach inside the design, and its runs on the tile's netlist and on the
# flattened mutants have no RTL tile, so the check is compiled here alone.
BENCH_SOURCES := tb/conv_model.sv tb/conv_cluster_tb.sv tb/tile_busy_check.sv
BENCH_MODELS := $(sort $(wildcard tb/models/*.v))
FAULTY_MODELS := tb/models/faulty/fakeram7_256x32.v $(filter-out tb/models/fakeram7_256x32.v,$(BENCH_MODELS))
BENCH_PERIOD := 0.937

# Runs of the sign-off bench, a test name with an optional seed after a colon
BENCH_RUNS := workload sparsity kernels backpressure core_reset ring_reset ring_core registers bist random:3

BENCH_BIN := $(BENCH_DIR)/verilator/V$(BENCH_TOP)
FAULTY_BIN := $(BENCH_DIR)/faulty/V$(BENCH_TOP)

.PHONY: bench bench-build bench-sim bist-fault

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(CLUSTER_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	$(call lint_build,$(BENCH_MODELS) $(CLUSTER_RTL) $(BENCH_SOURCES),$(BENCH_TOP),$(BENCH_DIR)/verilator,$(BENCH_DIR)/verilator.log)

$(FAULTY_BIN): $(CLUSTER_RTL) $(FAULTY_MODELS) $(BENCH_SOURCES)
	$(call lint_build,$(FAULTY_MODELS) $(CLUSTER_RTL) $(BENCH_SOURCES),$(BENCH_TOP),$(BENCH_DIR)/faulty,$(BENCH_DIR)/faulty.log)

# Every run, with its time; fails unless each ends in BENCH PASS
bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/runs
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run#*:}; [ "$$seed" = "$$run" ] && seed=1; \
	  log=$(BENCH_DIR)/runs/$$test-$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -v '^- ' $$log | tail -n 1); \
	  printf '%-14s seed %-3s %6.2f s  %s\n' $$test $$seed $$(echo "$$end - $$start" | bc) "$$result"; \
	  grep -h '^FIGURE' $$log | sed 's/^/    /'; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# The same runs in the four-state simulator
bench-sim:
	@mkdir -p $(BENCH_DIR)/sim
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run#*:}; [ "$$seed" = "$$run" ] && seed=1; \
	  log=$(BENCH_DIR)/sim/$$test-$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(call sim_run,$(BENCH_MODELS) $(CLUSTER_RTL) $(BENCH_SOURCES),$(BENCH_TOP),+test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD),$$log); \
	  end=$$(date +%s.%N); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  printf '%-14s seed %-3s %6.2f s  %s\n' $$test $$seed $$(echo "$$end - $$start" | bc) "$${result:-no result}"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# With one stuck bit in every activation bank model, the BIST run must name
# exactly the 64 activation banks and fail
bist-fault: $(FAULTY_BIN)
	@mkdir -p $(BENCH_DIR)/bist_fault
	@$(FAULTY_BIN) +test=bist +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/bist_fault/run.log 2>&1; \
	grep '^BIST FAIL' $(BENCH_DIR)/bist_fault/run.log | sort > $(BENCH_DIR)/bist_fault/seen.txt; \
	sort tests/bist_fault/expected.txt > $(BENCH_DIR)/bist_fault/expected.txt; \
	if ! diff $(BENCH_DIR)/bist_fault/expected.txt $(BENCH_DIR)/bist_fault/seen.txt; then \
	  echo "BIST fault test failed: the failing SRAMs differ"; exit 1; fi; \
	if [ "$$(grep -v '^- ' $(BENCH_DIR)/bist_fault/run.log | tail -n 1)" != "BENCH FAIL" ]; then \
	  echo "BIST fault test failed: the bench did not fail"; exit 1; fi; \
	echo "BIST fault test passed: $$(wc -l < $(BENCH_DIR)/bist_fault/seen.txt) faulty SRAMs reported"
