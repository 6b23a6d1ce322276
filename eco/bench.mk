# Release 1.1 counter clear: patched sources under build/eco1 and their testbench runs

ECO1_DIR := build/eco1
ECO1_PATCHES := eco/counter_clear/rtl.patch eco/counter_clear/tb.patch eco/counter_clear/checks.patch
ECO1_INPUTS = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py tests/gen_cases.py checks/four_state_tb.sv)) $(ECO1_PATCHES)
ECO1_STAMP := $(ECO1_DIR)/sources.md5
ECO1_RTL = $(ECO1_DIR)/rtl/binner_pkg.sv $(filter-out $(ECO1_DIR)/rtl/binner_pkg.sv,$(sort $(wildcard $(ECO1_DIR)/rtl/*.sv)))
ECO1_BENCH_FILES = $(ECO1_DIR)/tb/models/fakeram_256x128.sv $(ECO1_DIR)/tb/models/fakeram_256x64.sv $(ECO1_DIR)/tb/binner_tb.sv
ECO1_BINARY := $(ECO1_DIR)/bench/obj/Vbinner_tb
ECO1_OLD_BINARY := $(ECO1_DIR)/bench-old/obj/Vbinner_tb

.PHONY: eco1-sources eco1-bench-local eco1-bench-old eco1-stamp-force

eco1-sources: $(ECO1_STAMP)

# The copy is made again only when an input's content changes. It is built in a fresh folder and
# moved into place whole, so a failed patch leaves no half-patched tree behind.
$(ECO1_STAMP): eco1-stamp-force
	@mkdir -p $(@D)
	@md5sum $(ECO1_INPUTS) > $@.new
	@if cmp -s $@ $@.new && [ -d $(ECO1_DIR)/tests/cases ]; then rm $@.new; else \
		rm -rf $(ECO1_DIR)/sources.new && mkdir -p $(ECO1_DIR)/sources.new && \
		cp -r rtl tb tests model $(ECO1_DIR)/sources.new/ && mkdir $(ECO1_DIR)/sources.new/checks && \
		cp checks/four_state_tb.sv $(ECO1_DIR)/sources.new/checks/ && \
		for file in $(ECO1_PATCHES); do \
			patch -s -p1 --no-backup-if-mismatch -d $(ECO1_DIR)/sources.new < $$file || exit 1; \
		done && \
		rm -rf $(ECO1_DIR)/sources.new/tests/cases && \
		(cd $(ECO1_DIR)/sources.new && python3 tests/gen_cases.py) > $(ECO1_DIR)/gen_cases.log && \
		rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $(ECO1_DIR)/tests $(ECO1_DIR)/model $(ECO1_DIR)/checks && \
		mv $(ECO1_DIR)/sources.new/* $(ECO1_DIR)/ && rmdir $(ECO1_DIR)/sources.new && \
		mv $@.new $@ && echo "eco1 sources patched, cases regenerated ($(ECO1_DIR)/gen_cases.log)" \
		|| { rm -f $@.new; exit 1; }; \
	fi

$(ECO1_BINARY): $(ECO1_STAMP)
	mkdir -p $(@D)
	verilator --binary --timing -j 4 -Wno-fatal --top-module binner_tb -Mdir $(@D) \
		$(ECO1_RTL) $(ECO1_BENCH_FILES) $(BENCH_CELLS) > $(@D)/../build.log 2>&1 \
		|| { tail -20 $(@D)/../build.log; false; }

# the patched bench on the frozen 1.0.4 RTL
$(ECO1_OLD_BINARY): $(ECO1_STAMP) $(BENCH_RTL)
	mkdir -p $(@D)
	verilator --binary --timing -j 4 -Wno-fatal --top-module binner_tb -Mdir $(@D) \
		$(BENCH_RTL) $(ECO1_BENCH_FILES) $(BENCH_CELLS) > $(@D)/../build.log 2>&1 \
		|| { tail -20 $(@D)/../build.log; false; }

# eco1_runs BINARY, LOG FOLDER: every run from the project's root on the patched cases, as design.json
# of the ECO gives them, one line each. failed is 1 if any run fails, which is judged as in bench-local.
define eco1_runs
	failed=0; total_start=$$(date +%s.%N); mkdir -p $(2); \
	for test in $(BENCH_TESTS); do \
		start=$$(date +%s.%N); \
		$(1) +test=$$test +cases=$(ECO1_DIR)/tests/cases +period_ns=1 > $(2)/$$test.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $(2)/$$test.log | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2)/$$test.log; then \
			verdict=pass; \
		else \
			verdict=FAIL; failed=1; \
		fi; \
		printf '%-14s %-4s %6.2f s  %s\n' $$test $$verdict $$seconds \
			"$$(grep -E '^(FIGURE|BENCH FAIL|%Error)|_cycles |per_kcycle ' $(2)/$$test.log | head -3 | tr '\n' ' ')"; \
	done; \
	printf 'all runs %.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc)
endef

eco1-bench-local: $(ECO1_BINARY)
	@$(call eco1_runs,$(ECO1_BINARY),$(ECO1_DIR)/bench); exit $$failed

# Passes only when some run fails, which shows that the bench tells 1.0.4 from 1.1.
eco1-bench-old: $(ECO1_OLD_BINARY)
	@$(call eco1_runs,$(ECO1_OLD_BINARY),$(ECO1_DIR)/bench-old); \
	if [ $$failed -eq 1 ]; then \
		echo "the 1.0.4 RTL fails the 1.1 bench, as it must"; \
	else \
		echo "the 1.0.4 RTL passes every run of the 1.1 bench"; exit 1; \
	fi
