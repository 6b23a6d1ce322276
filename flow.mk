# Physical flow for binner, synthesis through placement
# A stage runs again when the content of its inputs changes: each stage
# depends on a stamp that holds its inputs' md5 sums and its variables, and
# the stamp is rewritten only when those differ.

THREADS ?= 8
LANES ?= 4
FLOW_BUILD ?= build/flow
RTL_FILES ?= rtl/binner_pkg.sv $(filter-out rtl/binner_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIGNOFF_CONFIG ?= signoff/binner.toml

FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) THREADS=$(THREADS) LANES=$(LANES)
OPENROAD = $(FLOW_ENV) openroad -no_init -exit -threads $(THREADS)
STAMPS = $(FLOW_BUILD)/stamps
LOGS = $(FLOW_BUILD)/logs
REPORTS = $(FLOW_BUILD)/reports
COMMON = flow/settings.tcl flow/common.tcl
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))

.DELETE_ON_ERROR:
.PHONY: synth floorplan place flow-ci early drop flow-stamp-force bump-sources bump-sources-check

# stamp NAME, INPUTS, VARIABLES
define stamp
$(STAMPS)/$(1).md5: $(2) flow-stamp-force
	@mkdir -p $$(@D)
	@{ md5sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@ $$@.new; then rm $$@.new; else mv $$@.new $$@; fi
endef

# technology set-up
$(eval $(call stamp,tech,flow/tech.tcl flow/check_layers.tcl flow/settings.tcl,))
$(FLOW_BUILD)/tech/layers.txt: $(STAMPS)/tech.md5
	@mkdir -p $(LOGS)
	$(FLOW_ENV) tclsh flow/tech.tcl > $(LOGS)/tech.log 2>&1 || (tail -20 $(LOGS)/tech.log; exit 1)

# synthesis
$(eval $(call stamp,synth,flow/synth.tcl flow/settings.tcl $(RTL_FILES) $(FLOW_BUILD)/tech/layers.txt,LANES=$(LANES) $(RTL_FILES)))
$(FLOW_BUILD)/synth/binner.v: $(STAMPS)/synth.md5
	@mkdir -p $(LOGS)
	@date +%s > $(LOGS)/synth.start
	$(FLOW_ENV) RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	@echo "synth $$(( $$(date +%s) - $$(cat $(LOGS)/synth.start) )) s" >> $(LOGS)/runtimes.txt

# OpenROAD stages: NAME, SCRIPT, PREVIOUS CHECKPOINT, MORE INPUTS
define stage
$(eval $(call stamp,$(1),$(2) $(COMMON) $(3) $(4),THREADS=$(THREADS)))
$(FLOW_BUILD)/$(1).odb: $(STAMPS)/$(1).md5
	@mkdir -p $(LOGS)
	@date +%s > $(LOGS)/$(1).start
	$(OPENROAD) $(2) > $(LOGS)/$(1).log 2>&1 || (tail -20 $(LOGS)/$(1).log; exit 1)
	@echo "$(1) $$$$(( $$$$(date +%s) - $$$$(cat $(LOGS)/$(1).start) )) s" >> $(LOGS)/runtimes.txt
endef

$(eval $(call stage,2_floorplan,flow/floorplan.tcl,$(FLOW_BUILD)/synth/binner.v,$(CONSTRAINTS)))
$(eval $(call stage,3_pdn,flow/pdn.tcl,$(FLOW_BUILD)/2_floorplan.odb,))
$(eval $(call stage,4_scan,flow/scan_insert.tcl,$(FLOW_BUILD)/3_pdn.odb,))
$(eval $(call stage,5_global_place,flow/global_place.tcl,$(FLOW_BUILD)/4_scan.odb,$(CONSTRAINTS)))
$(eval $(call stage,6_scan_stitch,flow/scan_stitch.tcl,$(FLOW_BUILD)/5_global_place.odb,$(CONSTRAINTS)))
$(eval $(call stage,7_place,flow/detail_place.tcl,$(FLOW_BUILD)/6_scan_stitch.odb,$(CONSTRAINTS)))

# bump feed points
$(eval $(call stamp,bumps,flow/bump_sources.tcl $(COMMON) $(FLOW_BUILD)/3_pdn.odb,))
$(FLOW_BUILD)/power/sources.toml: $(STAMPS)/bumps.md5
	$(OPENROAD) flow/bump_sources.tcl > $(LOGS)/bump_sources.log 2>&1 || (tail -20 $(LOGS)/bump_sources.log; exit 1)

# The sign-off configuration includes a committed copy of the feed points.
bump-sources: $(FLOW_BUILD)/power/sources.toml
	cp $< signoff/bump_sources.toml

bump-sources-check: $(FLOW_BUILD)/power/sources.toml
	@cmp -s $< signoff/bump_sources.toml || { echo "signoff/bump_sources.toml differs from the floorplan's feed points: run make bump-sources"; diff $< signoff/bump_sources.toml | head -5; exit 1; }
	@echo "bump sources match the floorplan"

# placement reports and picture
$(eval $(call stamp,report,flow/place_report.tcl $(COMMON) $(CONSTRAINTS) $(FLOW_BUILD)/7_place.odb,THREADS=$(THREADS)))
$(REPORTS)/place/func_summary.txt: $(STAMPS)/report.md5
	MODE=func $(OPENROAD) flow/place_report.tcl > $(LOGS)/place_report_func.log 2>&1 || (tail -20 $(LOGS)/place_report_func.log; exit 1)
$(REPORTS)/place/shift_summary.txt: $(STAMPS)/report.md5
	MODE=shift $(OPENROAD) flow/place_report.tcl > $(LOGS)/place_report_shift.log 2>&1 || (tail -20 $(LOGS)/place_report_shift.log; exit 1)
$(REPORTS)/place/place.png: flow/picture.py $(REPORTS)/place/func_summary.txt
	$(PYTHON_EXE) flow/picture.py $(REPORTS)/place/shapes.txt $@

# static IR drop
$(eval $(call stamp,drop,flow/drop.tcl $(COMMON) $(FLOW_BUILD)/7_place.odb $(FLOW_BUILD)/power/sources.toml,THREADS=$(THREADS)))
$(REPORTS)/drop.done: $(STAMPS)/drop.md5
	$(OPENROAD) flow/drop.tcl > $(LOGS)/drop.log 2>&1 || (tail -20 $(LOGS)/drop.log; exit 1)
	@touch $@

# constraints of the shift mode on the stitched design
$(eval $(call stamp,shift_check,flow/check_mode.tcl $(COMMON) $(CONSTRAINTS) $(FLOW_BUILD)/6_scan_stitch.odb,))
$(REPORTS)/check_setup_shift.txt: $(STAMPS)/shift_check.md5
	MODE=shift CHECKPOINT=6_scan_stitch $(OPENROAD) flow/check_mode.tcl > $(LOGS)/check_shift.log 2>&1 || (tail -20 $(LOGS)/check_shift.log; exit 1)

# floorplan and scan targets
$(eval $(call stamp,floorplan_check,tests/floorplan_check/check.tcl $(COMMON) $(CONSTRAINTS) $(FLOW_BUILD)/7_place.odb $(FLOW_BUILD)/tech/layers.txt,))
$(REPORTS)/floorplan_check.txt: $(STAMPS)/floorplan_check.md5
	CHECKPOINT=7_place $(OPENROAD) tests/floorplan_check/check.tcl > $(LOGS)/floorplan_check.log 2>&1 || (tail -20 $(LOGS)/floorplan_check.log; exit 1)

synth: $(FLOW_BUILD)/synth/binner.v
floorplan: $(FLOW_BUILD)/3_pdn.odb $(FLOW_BUILD)/power/sources.toml
place: $(FLOW_BUILD)/7_place.odb $(REPORTS)/place/func_summary.txt $(REPORTS)/place/shift_summary.txt $(REPORTS)/place/place.png
drop: $(REPORTS)/drop.done
flow-ci: $(FLOW_BUILD)/7_place.odb $(REPORTS)/check_setup_shift.txt $(REPORTS)/floorplan_check.txt bump-sources-check
	$(FLOW_ENV) bash tests/floorplan_check/test.sh

early: $(FLOW_BUILD)/7_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/7_place.odb
