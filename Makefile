# Binner: RTL to placed database, testbench, models and sign-off runs

SIGNOFF_CONFIG ?= signoff/binner.toml
export TMPDIR ?= /tmp

.PHONY: all ci bench-signoff eco1-bench-signoff lint signoff signoff-1.0.4

all: gds

include flow.mk
include bench.mk
include model.mk
include checks.mk
include route.mk
include eco/bench.mk
include eco.mk
include fast.mk
include fast/checks.mk

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module binner $(BENCH_RTL) tb/models/*.sv $(BENCH_CELLS)

# the testbench, design rules and lock through the sign-off command
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench

# the release 1.1 testbench on the patched RTL, with its coverage and mutants
eco1-bench-signoff: eco1-sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-eco1-bench

ci: bench-signoff eco1-bench-signoff bench-random model-check flow-ci early fast-ci-signoff fast-early

# The whole sign-off: release 1.0.4 and then the release 1.1 ECO on its
# layout, and beside them the 1.1 GHz grade. Each runs the command on the
# routed design and then the project's own scripts on the same database.
# The sources and testbench that both use are built before they part. The
# grade's frozen check reads 1.0.4's final database, so the grade is built
# beside 1.0.4 and signed off once 1.0.4 is done, beside the ECO.
signoff: eco1-sources $(ECO1_BINARY)
	@mkdir -p $(FAST_BUILD)
	$(MAKE) --no-print-directory fast-views fast-bench-local > $(FAST_BUILD)/build.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory signoff-1.0.4; release_104=$$?; \
	wait $$grade; grade_built=$$?; \
	$(MAKE) --no-print-directory fast-signoff > $(FAST_BUILD)/signoff.log 2>&1 & grade=$$!; \
	[ $$release_104 -eq 0 ] && $(MAKE) --no-print-directory eco1-signoff; release_11=$$?; \
	wait $$grade; grade_status=$$?; \
	echo "=== make fast-signoff, exit $$grade_status (build exit $$grade_built), logs $(FAST_BUILD)/build.log and signoff.log"; \
	grep -E "^(PASS|FAIL|ERROR|N/A|REPORT|SIGNOFF)|^        (fail|error)|FAIL" $(FAST_BUILD)/signoff.log | grep -v "^PASS   "; \
	[ $$release_104 -eq 0 ] && [ $$release_11 -eq 0 ] && [ $$grade_built -eq 0 ] && [ $$grade_status -eq 0 ]

signoff-1.0.4: gds views bench-local clock-report decap-report
	signoff run $(SIGNOFF_CONFIG); verdict=$$?; \
	$(MAKE) --no-print-directory checks CHECK_ODB=$(FINAL)/binner.odb CHECK_SPEF=$(FINAL)/binner.spef; checks=$$?; \
	[ $$verdict -eq 0 ] && [ $$checks -eq 0 ]
