# The project's own checks: scan shift, four-state reset, targets, outline
# and the hand-off views

FLOW_BUILD ?= build/flow
# Another flow's folder is given here, not as FLOW_BUILD, whose stage rules
# would clash with that flow's own.
CHECK_FLOW ?= $(FLOW_BUILD)
BENCH_DIR ?= build/bench
CHECK_ODB ?= $(CHECK_FLOW)/7_place.odb
OUTLINE_ODB ?= $(CHECK_FLOW)/7_place.odb
CHECKS_BUILD ?= build/checks
CHECK_THREADS ?= 3
RTL_FROZEN ?= 1
CHECK_LIMITS ?= signoff/binner.limits.toml

# The scripts below source flow/common.tcl beside their own folder. A speed
# grade runs them from a folder of links whose flow/common.tcl is its own, so
# that they read its libraries and constraints.
CHECK_SCRIPTS ?= checks

# the specification's figures that the limits file does not hold
CHAIN_LIMIT = 400
SLVT_SHARE = 0.25
UTILIZATION = 0.53
UTILIZATION_BAND = 0.01
CLOCK_SKEW = 60

# hand-off views against the routed design
VIEW_DIR ?= $(CHECK_FLOW)/views
VIEW_DEF ?= $(CHECK_FLOW)/final/binner.def
VIEW_TOP_LAYER = M7
PORT_TOLERANCE = 5
SLACK_TOLERANCE = 2
VIEW_ENV = FLOW_BUILD=$(CHECK_FLOW) THREADS=$(CHECK_THREADS) TECH_DIR=$(CHECK_FLOW)/tech VIEW_DIR=$(VIEW_DIR)

# The checks read the flow's databases and the bench logs as they stand and
# fail when one is missing. They never start the flow or the bench, whose
# build folders belong to those steps.
CHECK_OPENROAD = openroad -no_init -exit -threads $(CHECK_THREADS)
CHECK_LINES = grep -E '^(PASS|FAIL|REPORT|chain|fault|note|cells|present|new| )'

.PHONY: scan-sim four-state targets outline view-lef view-liberty view-sdc checks checks-selftest

checks: scan-sim four-state targets view-lef view-liberty view-sdc

# stitched netlist, chain structure, then the shift simulation
scan-sim:
	@mkdir -p $(CHECKS_BUILD)/scan
	@CHECK_ODB=$(CHECK_ODB) CHECK_WORK=$(CHECKS_BUILD)/scan CHAIN_LIMIT=$(CHAIN_LIMIT) \
		$(CHECK_OPENROAD) $(CHECK_SCRIPTS)/scan_netlist.tcl > $(CHECKS_BUILD)/scan/netlist.log 2>&1; \
		status=$$?; $(CHECK_LINES) $(CHECKS_BUILD)/scan/netlist.log | grep -v '^chain'; \
		[ $$status -eq 0 ] || { echo "FAIL scan-sim: see $(CHECKS_BUILD)/scan/netlist.log"; exit 1; }
	@CHECK_WORK=$(CHECKS_BUILD)/scan tclsh $(CHECK_SCRIPTS)/scan_sim.tcl

four-state:
	@CHECK_WORK=$(CHECKS_BUILD)/four_state $(FOUR_STATE_ENV) tclsh $(CHECK_SCRIPTS)/four_state.tcl

targets:
	@mkdir -p $(CHECKS_BUILD)/targets
	@THREADS=$(CHECK_THREADS) FLOW_BUILD=$(CHECK_FLOW) CHECK_ODB=$(CHECK_ODB) BENCH_DIR=$(BENCH_DIR) $(TARGETS_ENV) \
		LIMITS=$(CHECK_LIMITS) RTL_FROZEN=$(RTL_FROZEN) UTILIZATION=$(UTILIZATION) \
		UTILIZATION_BAND=$(UTILIZATION_BAND) SLVT_SHARE=$(SLVT_SHARE) CHAIN_LIMIT=$(CHAIN_LIMIT) CLOCK_SKEW=$(CLOCK_SKEW) \
		$(CHECK_OPENROAD) $(CHECK_SCRIPTS)/targets.tcl > $(CHECKS_BUILD)/targets/targets.log 2>&1; \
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

# abstract LEF against the final DEF
view-lef:
	@mkdir -p $(CHECKS_BUILD)/view_lef
	@TECH_DIR=$(CHECK_FLOW)/tech VIEW_LEF=$(VIEW_DIR)/binner.lef CHECK_DEF=$(VIEW_DEF) TOP_LAYER=$(VIEW_TOP_LAYER) \
		$(CHECK_OPENROAD) $(CHECK_SCRIPTS)/view_lef.tcl > $(CHECKS_BUILD)/view_lef/view_lef.log 2>&1; \
		status=$$?; $(CHECK_LINES) $(CHECKS_BUILD)/view_lef/view_lef.log; \
		[ $$status -eq 0 ] || { grep -q '^FAIL view-lef' $(CHECKS_BUILD)/view_lef/view_lef.log || \
			echo "FAIL view-lef: see $(CHECKS_BUILD)/view_lef/view_lef.log"; exit 1; }

# Liberty views against the flat routed design, two sessions a corner
view-liberty:
	@mkdir -p $(CHECKS_BUILD)/view_liberty
	@failed=0; for corner in $(VIEW_CORNERS); do \
		log=$(CHECKS_BUILD)/view_liberty/$$corner; \
		$(VIEW_ENV) CHECK_WORK=$(CHECKS_BUILD)/view_liberty SLEW_DIR=$(CHECK_FLOW)/reports/views PORT_TOLERANCE=$(PORT_TOLERANCE) ROLE=flat CORNER=$$corner \
			$(CHECK_OPENROAD) $(CHECK_SCRIPTS)/view_liberty.tcl > $$log.flat.log 2>&1 && \
		$(VIEW_ENV) CHECK_WORK=$(CHECKS_BUILD)/view_liberty SLEW_DIR=$(CHECK_FLOW)/reports/views PORT_TOLERANCE=$(PORT_TOLERANCE) ROLE=model CORNER=$$corner \
			sta -no_init -exit -threads $(CHECK_THREADS) $(CHECK_SCRIPTS)/view_liberty.tcl > $$log.model.log 2>&1; \
		status=$$?; cat $$log.flat.log $$log.model.log 2>/dev/null | $(CHECK_LINES) | grep -v '^REPORT flat'; \
		[ $$status -eq 0 ] || { failed=1; cat $$log.flat.log $$log.model.log 2>/dev/null | grep -q "^FAIL view-liberty: $$corner" || \
			echo "FAIL view-liberty: $$corner: see $$log.flat.log and $$log.model.log"; }; \
	done; exit $$failed

# hand-off SDC read alone against the project's constraints
view-sdc:
	@mkdir -p $(CHECKS_BUILD)/view_sdc
	@failed=0; for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
		log=$(CHECKS_BUILD)/view_sdc/$${mode}_$$corner; \
		$(VIEW_ENV) CHECK_WORK=$(CHECKS_BUILD)/view_sdc SLACK_TOLERANCE=$(SLACK_TOLERANCE) ROLE=project MODE=$$mode CORNER=$$corner \
			$(CHECK_OPENROAD) $(CHECK_SCRIPTS)/view_sdc.tcl > $$log.project.log 2>&1 && \
		$(VIEW_ENV) CHECK_WORK=$(CHECKS_BUILD)/view_sdc SLACK_TOLERANCE=$(SLACK_TOLERANCE) ROLE=handoff MODE=$$mode CORNER=$$corner \
			$(CHECK_OPENROAD) $(CHECK_SCRIPTS)/view_sdc.tcl > $$log.handoff.log 2>&1; \
		status=$$?; cat $$log.project.log $$log.handoff.log 2>/dev/null | $(CHECK_LINES); \
		[ $$status -eq 0 ] || { failed=1; cat $$log.project.log $$log.handoff.log 2>/dev/null | grep -q "^FAIL view-sdc: $$mode/$$corner" || \
			echo "FAIL view-sdc: $$mode/$$corner: see $$log.project.log and $$log.handoff.log"; }; \
	done; done; exit $$failed

# every check seen to fail on a bad input
checks-selftest:
	@FLOW_BUILD=$(CHECK_FLOW) CHECKS_BUILD=$(CHECKS_BUILD) CHECK_THREADS=$(CHECK_THREADS) \
		CHAIN_LIMIT=$(CHAIN_LIMIT) SLVT_SHARE=$(SLVT_SHARE) UTILIZATION=$(UTILIZATION) CLOCK_SKEW=$(CLOCK_SKEW) \
		UTILIZATION_BAND=$(UTILIZATION_BAND) VIEW_DIR=$(VIEW_DIR) VIEW_DEF=$(VIEW_DEF) VIEW_TOP_LAYER=$(VIEW_TOP_LAYER) \
		PORT_TOLERANCE=$(PORT_TOLERANCE) SLACK_TOLERANCE=$(SLACK_TOLERANCE) bash checks/selftest/run.sh
