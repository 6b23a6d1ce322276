# Testbench cases, local bench runs and the coverage rule check

BENCH_DIR ?= build/bench
BENCH_TESTS := primitives screen_edges overflow frames prim_limit registers \
	core_reset cfg_reset backpressure latency workload mixed_random
BENCH_RTL = rtl/binner_pkg.sv $(filter-out rtl/binner_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS = $(sort $(wildcard tb/models/*.sv))
BENCH_BINARY = $(BENCH_DIR)/obj/Vbinner_tb

# the kit's models of the cells that the wrappers instantiate
BENCH_CELLS = -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: cases bench-local bench-random model-check

cases:
	python3 tests/gen_cases.py

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MODELS) tb/binner_tb.sv
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 3 -Wno-fatal --top-module binner_tb -Mdir $(BENCH_DIR)/obj \
		$(BENCH_RTL) $(BENCH_MODELS) tb/binner_tb.sv $(BENCH_CELLS) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -20 $(BENCH_DIR)/build.log; false; }

# A run passes when its last line, Verilator's closing report aside, is BENCH PASS.
bench-local: $(BENCH_BINARY)
	@failed=0; total_start=$$(date +%s.%N); \
	for test in $(BENCH_TESTS); do \
		start=$$(date +%s.%N); \
		$(BENCH_BINARY) +test=$$test +period_ns=1 > $(BENCH_DIR)/$$test.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $(BENCH_DIR)/$$test.log | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$test.log; then \
			verdict=pass; \
		else \
			verdict=FAIL; failed=1; \
		fi; \
		printf '%-14s %-4s %6.2f s  %s\n' $$test $$verdict $$seconds \
			"$$(grep -E '^(FIGURE|BENCH FAIL)|_cycles |per_kcycle ' $(BENCH_DIR)/$$test.log | tr '\n' ' ')"; \
	done; \
	printf 'all runs %.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

# Every run again from a random power-on state, once for each seed. Verilator fills the design's and
# the macros' state from +verilator+seed, so a seed that fails can be repeated exactly.
BENCH_SEEDS := 4 7 12

bench-random: $(BENCH_BINARY)
	@failed=0; \
	for seed in $(BENCH_SEEDS); do \
		passed=0; \
		for test in $(BENCH_TESTS); do \
			log=$(BENCH_DIR)/$$test.seed$$seed.log; \
			$(BENCH_BINARY) +test=$$test +period_ns=1 +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; \
			last=$$(grep -v '^- ' $$log | tail -1); \
			if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
				passed=$$((passed + 1)); \
			else \
				failed=1; \
				printf 'seed %s %s FAIL: %s\n' $$seed $$test "$$(grep -m1 -E 'BENCH FAIL|%Error' $$log || echo "$$last")"; \
			fi; \
		done; \
		printf 'seed %s: %d of %d runs pass from a random start\n' $$seed $$passed $(words $(BENCH_TESTS)); \
	done; \
	exit $$failed

model-check:
	python3 model/coverage_check.py
	! python3 model/coverage_check.py --count 400 --broken strict
	! python3 model/coverage_check.py --count 400 --broken centre
