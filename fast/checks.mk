# Release 1.2: the own checks and the early sign-off runs of the 1.1 GHz grade

FAST_CHECKS_BUILD ?= $(FAST_BUILD)/checks
FAST_CHECK_SCRIPTS = $(FAST_CHECKS_BUILD)/scripts
FAST_LIMITS = signoff/binner_fast.limits.toml
FAST_CLOCK_SKEW ?= 60
FAST_FLOORPLAN_ODB ?= $(FAST_FLOW)/7_place.odb
FAST_EARLY_INPUT ?= $(FAST_FLOW)/7_place.odb
FAST_EARLY_OUT ?= build/signoff/binner_fast.early

.PHONY: fast-clear-check fast-clock-report fast-bench-local fast-signoff fast-check-scripts fast-checks fast-floorplan-check fast-early fast-ci-signoff

# The own scripts source flow/common.tcl beside their folder. This run-time
# folder of links gives them the grade's common.tcl, which reads the SLVT
# Liberty and the grade's constraints; it is remade on every call.
fast-check-scripts:
	@mkdir -p $(FAST_CHECK_SCRIPTS)/checks $(FAST_CHECK_SCRIPTS)/flow $(FAST_CHECK_SCRIPTS)/tests/floorplan_check
	@for file in checks/*.tcl; do ln -sfn $(CURDIR)/$$file $(FAST_CHECK_SCRIPTS)/$$file; done
	@ln -sfn $(CURDIR)/fast/flow/common.tcl $(FAST_CHECK_SCRIPTS)/flow/common.tcl
	@ln -sfn $(CURDIR)/tests/floorplan_check/check.tcl $(FAST_CHECK_SCRIPTS)/tests/floorplan_check/check.tcl

# release 1.1's testbench, with the grade's own log folder
fast-bench-local: $(ECO1_BINARY)
	@$(call eco1_runs,$(ECO1_BINARY),$(FAST_BUILD)/bench); exit $$failed

# Release 1.0.4's own checks on the grade's final database and views, then
# the floorplan check. The bench figures come from release 1.1's testbench
# (make fast-bench-local): they count cycles, which the period leaves alone.
# the project's clock report on the grade's final database
fast-clock-report: fast-scripts
	@mkdir -p $(FAST_LOGS)
	rm -f $(FAST_REPORTS)/clock/final_SS.txt $(FAST_REPORTS)/clock/final_TT.txt
	$(foreach corner,SS TT,CHECKPOINT=final CORNER=$(corner) PARASITICS=spef FLOW_BUILD=$(FAST_FLOW) THREADS=$(CHECK_THREADS) LANES=$(LANES) \
	  $(CHECK_OPENROAD) $(FAST_SCRIPTS)/clock_report.tcl > $(FAST_LOGS)/clock_final_$(corner).log 2>&1 || { tail -20 $(FAST_LOGS)/clock_final_$(corner).log; exit 1; };)
	@cat $(FAST_REPORTS)/clock/final_SS.txt $(FAST_REPORTS)/clock/final_TT.txt

fast-checks: fast-check-scripts fast-clock-report fast-clear-check
	$(MAKE) --no-print-directory checks CHECK_FLOW=$(FAST_FLOW) CHECK_ODB=$(FAST_FINAL)/binner.odb \
	  CHECK_SPEF=$(FAST_FINAL)/binner.spef VIEW_DIR=$(FAST_VIEWS) VIEW_DEF=$(FAST_FINAL)/binner.def \
	  CHECK_SCRIPTS=$(FAST_CHECK_SCRIPTS)/checks CHECK_LIMITS=$(FAST_LIMITS) CLOCK_SKEW=$(FAST_CLOCK_SKEW) \
	  BENCH_DIR=$(FAST_BUILD)/bench CHECKS_BUILD=$(FAST_CHECKS_BUILD) TARGETS_ENV="SOURCES_ROOT=$(ECO_BUILD)" \
	  FOUR_STATE_ENV="DESIGN_JSON=fast/design.json FOUR_STATE_TB=$(ECO_BUILD)/checks/four_state_tb.sv"; checks=$$?; \
	$(MAKE) --no-print-directory fast-floorplan-check; floorplan=$$?; \
	[ $$checks -eq 0 ] && [ $$floorplan -eq 0 ]

# The grade keeps the released outline, so its utilization is reported and
# the outline itself is held.
fast-floorplan-check: fast-check-scripts
	@mkdir -p $(FAST_CHECKS_BUILD)/floorplan
	@FLOW_BUILD=$(FAST_FLOW) THREADS=$(CHECK_THREADS) DATABASE=$(FAST_FLOORPLAN_ODB) UTILIZATION_REPORT=1 \
		$(CHECK_OPENROAD) $(FAST_CHECK_SCRIPTS)/tests/floorplan_check/check.tcl > $(FAST_CHECKS_BUILD)/floorplan/check.log 2>&1; \
		status=$$?; sed -n '/^# Written by/,/^floorplan check/p' $(FAST_CHECKS_BUILD)/floorplan/check.log; \
		[ $$status -eq 0 ] && grep -q '^floorplan check PASS$$' $(FAST_CHECKS_BUILD)/floorplan/check.log || \
		{ echo "FAIL floorplan-check: see $(FAST_CHECKS_BUILD)/floorplan/check.log"; exit 1; }

# Constraints and taps on the placed database. On the synthesized netlist
# the scan outputs are still tied off and the false path to them matches
# nothing, which the early run fails.
fast-early: $(FAST_EARLY_INPUT)
	signoff run $(FAST_SIGNOFF_CONFIG) --early $(FAST_EARLY_INPUT) --out $(FAST_EARLY_OUT)

fast-ci-signoff: eco1-sources
	signoff run $(FAST_SIGNOFF_CONFIG) --only lock,design --out build/signoff/ci-fast

# the command on the grade's layout, then the own checks on it
fast-signoff: fast-views fast-bench-local
	signoff run $(FAST_SIGNOFF_CONFIG); verdict=$$?; \
	$(MAKE) --no-print-directory fast-checks; checks=$$?; \
	[ $$verdict -eq 0 ] && [ $$checks -eq 0 ]

# Release 1.1's testbench times its counter reads and clears for a cfg_clk of
# exactly ten clk periods, so at 909 ps the clears are checked by a directed
# test of the register port and file of their own, at both periods and two
# cfg_clk phases, and once on a copy whose clear loses the cycle's events,
# which must fail.
CLEAR_BUILD = $(FAST_BUILD)/counter_clear
CLEAR_SOURCES = binner_pkg sync_2ff clock_gate register_port
define clear_binary
	mkdir -p $(1)
	verilator --binary --timing -j 4 -Wno-fatal --timescale-override 1ns/1fs --top-module counter_clear_tb -Mdir $(1)/obj \
	  $(foreach unit,$(CLEAR_SOURCES),$(ECO_BUILD)/rtl/$(unit).sv) $(2) tests/counter_clear/counter_clear_tb.sv $(BENCH_CELLS) \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef
fast-clear-check: eco1-sources
	rm -rf $(CLEAR_BUILD)
	$(call clear_binary,$(CLEAR_BUILD)/rtl,$(ECO_BUILD)/rtl/register_file.sv)
	mkdir -p $(CLEAR_BUILD)/mutant
	sed 's/count <= {29.b0, counter_increment\[c\]};/count <= '"'"'0;/' $(ECO_BUILD)/rtl/register_file.sv > $(CLEAR_BUILD)/mutant/register_file.sv
	! cmp -s $(ECO_BUILD)/rtl/register_file.sv $(CLEAR_BUILD)/mutant/register_file.sv
	$(call clear_binary,$(CLEAR_BUILD)/mutant,$(CLEAR_BUILD)/mutant/register_file.sv)
	@failed=0; for period in 0.909 1.0; do for phase in 0.13 0.61; do \
	  $(CLEAR_BUILD)/rtl/obj/Vcounter_clear_tb +period_ns=$$period +cfg_phase_ns=$$phase +requests=1500 > $(CLEAR_BUILD)/rtl/run_$${period}_$$phase.log 2>&1; \
	  grep -E '^period|clears of 24' $(CLEAR_BUILD)/rtl/run_$${period}_$$phase.log; \
	  tail -5 $(CLEAR_BUILD)/rtl/run_$${period}_$$phase.log | grep -q '^DIRECTED PASS' || { echo "FAIL counter clear at $$period ns, phase $$phase"; failed=1; }; \
	done; done; \
	$(CLEAR_BUILD)/mutant/obj/Vcounter_clear_tb +period_ns=0.909 +requests=300 > $(CLEAR_BUILD)/mutant/run.log 2>&1; \
	if grep -q '^DIRECTED FAIL' $(CLEAR_BUILD)/mutant/run.log; then echo "mutant with the release 1.0.4 clear: DIRECTED FAIL, as it must"; \
	else echo "FAIL the directed test passes a clear that loses the cycle's events"; failed=1; fi; \
	[ $$failed -eq 0 ] && echo "PASS counter clear at 909 ps and 1.0 ns"
