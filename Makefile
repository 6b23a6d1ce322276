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
# layout. Each runs the command on the routed design and then the project's
# own scripts on the same database.
signoff: signoff-1.0.4
	$(MAKE) --no-print-directory eco1-signoff

signoff-1.0.4: gds views bench-local clock-report decap-report
	signoff run $(SIGNOFF_CONFIG); verdict=$$?; \
	$(MAKE) --no-print-directory checks CHECK_ODB=$(FINAL)/binner.odb CHECK_SPEF=$(FINAL)/binner.spef; checks=$$?; \
	[ $$verdict -eq 0 ] && [ $$checks -eq 0 ]
