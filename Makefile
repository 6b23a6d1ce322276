# Binner: RTL to placed database, testbench, models and sign-off runs

SIGNOFF_CONFIG ?= signoff/binner.toml
export TMPDIR ?= /tmp

.PHONY: all ci bench-signoff lint signoff

all: gds

include flow.mk
include bench.mk
include model.mk
include checks.mk
include route.mk

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module binner $(BENCH_RTL) tb/models/*.sv $(BENCH_CELLS)

# the testbench, design rules and lock through the sign-off command
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench

ci: bench-signoff bench-random model-check flow-ci early

# The whole sign-off: the command on the routed design, then the project's
# own scripts on the same database. Both run before the result is returned.
signoff: gds views bench-local clock-report decap-report
	signoff run $(SIGNOFF_CONFIG); verdict=$$?; \
	$(MAKE) --no-print-directory checks CHECK_ODB=$(FINAL)/binner.odb CHECK_SPEF=$(FINAL)/binner.spef; checks=$$?; \
	[ $$verdict -eq 0 ] && [ $$checks -eq 0 ]
