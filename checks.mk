# The project's own checks: scan shift, four-state reset, targets and outline

FLOW_BUILD ?= build/flow
BENCH_DIR ?= build/bench
CHECK_ODB ?= $(FLOW_BUILD)/7_place.odb
OUTLINE_ODB ?= $(FLOW_BUILD)/7_place.odb
CHECKS_BUILD ?= build/checks
CHECK_THREADS ?= 3
RTL_FROZEN ?= 1

# the specification's figures that the limits file does not hold
CHAIN_LIMIT = 400
SLVT_SHARE = 0.25
UTILIZATION = 0.53
UTILIZATION_BAND = 0.01
CLOCK_SKEW = 60

# The checks read the flow's databases and the bench logs as they stand and
# fail when one is missing. They never start the flow or the bench, whose
# build folders belong to those steps.
CHECK_OPENROAD = openroad -no_init -exit -threads $(CHECK_THREADS)
CHECK_LINES = grep -E '^(PASS|FAIL|REPORT|chain|fault|note|cells|present|new| )'

.PHONY: scan-sim four-state targets outline checks checks-selftest

checks: scan-sim four-state targets

# stitched netlist, chain structure, then the shift simulation
scan-sim:
	@mkdir -p $(CHECKS_BUILD)/scan
	@CHECK_ODB=$(CHECK_ODB) CHECK_WORK=$(CHECKS_BUILD)/scan CHAIN_LIMIT=$(CHAIN_LIMIT) \
		$(CHECK_OPENROAD) checks/scan_netlist.tcl > $(CHECKS_BUILD)/scan/netlist.log 2>&1; \
		status=$$?; $(CHECK_LINES) $(CHECKS_BUILD)/scan/netlist.log | grep -v '^chain'; \
		[ $$status -eq 0 ] || { echo "FAIL scan-sim: see $(CHECKS_BUILD)/scan/netlist.log"; exit 1; }
	@CHECK_WORK=$(CHECKS_BUILD)/scan tclsh checks/scan_sim.tcl

four-state:
	@CHECK_WORK=$(CHECKS_BUILD)/four_state tclsh checks/four_state.tcl

targets:
	@mkdir -p $(CHECKS_BUILD)/targets
	@THREADS=$(CHECK_THREADS) FLOW_BUILD=$(FLOW_BUILD) CHECK_ODB=$(CHECK_ODB) BENCH_DIR=$(BENCH_DIR) \
		LIMITS=signoff/binner.limits.toml RTL_FROZEN=$(RTL_FROZEN) UTILIZATION=$(UTILIZATION) \
		UTILIZATION_BAND=$(UTILIZATION_BAND) SLVT_SHARE=$(SLVT_SHARE) CHAIN_LIMIT=$(CHAIN_LIMIT) CLOCK_SKEW=$(CLOCK_SKEW) \
		$(CHECK_OPENROAD) checks/targets.tcl > $(CHECKS_BUILD)/targets/targets.log 2>&1; \
		status=$$?; $(CHECK_LINES) $(CHECKS_BUILD)/targets/targets.log; \
		[ $$status -eq 0 ] || { grep -q '^FAIL targets' $(CHECKS_BUILD)/targets/targets.log || \
			echo "FAIL targets: see $(CHECKS_BUILD)/targets/targets.log"; exit 1; }

outline:
	@mkdir -p $(CHECKS_BUILD)/outline
	@CHECK_ODB=$(OUTLINE_ODB) CHECK_WORK=$(CHECKS_BUILD)/outline UTILIZATION=$(UTILIZATION) \
		$(CHECK_OPENROAD) checks/outline.tcl > $(CHECKS_BUILD)/outline/outline.log 2>&1; \
		status=$$?; $(CHECK_LINES) $(CHECKS_BUILD)/outline/outline.log; \
		[ $$status -eq 0 ] || { grep -q '^FAIL outline' $(CHECKS_BUILD)/outline/outline.log || \
			echo "FAIL outline: see $(CHECKS_BUILD)/outline/outline.log"; exit 1; }

# every check seen to fail on a bad input
checks-selftest:
	@FLOW_BUILD=$(FLOW_BUILD) CHECKS_BUILD=$(CHECKS_BUILD) CHECK_THREADS=$(CHECK_THREADS) \
		CHAIN_LIMIT=$(CHAIN_LIMIT) SLVT_SHARE=$(SLVT_SHARE) UTILIZATION=$(UTILIZATION) \
		UTILIZATION_BAND=$(UTILIZATION_BAND) bash checks/selftest/run.sh
