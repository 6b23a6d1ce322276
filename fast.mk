# Release 1.2: the 1.1 GHz speed grade (binner_fast) of release 1.1
# The release 1.1 RTL (the patched copy under build/eco1) through the frozen
# stage scripts with the grade's settings, in the released outline. The
# scripts run from $(FAST_SCRIPTS), a run-time folder of links to flow/*.tcl
# in which settings.tcl and common.tcl are the grade's (fast/flow/), so that
# each frozen script reads the grade's settings and constraints unchanged.
# Everything lives under $(FAST_BUILD) and a stage reruns when the content
# of its inputs changes.

FAST_BUILD = build/fast
FAST_FLOW = $(FAST_BUILD)/flow
FAST_SCRIPTS = $(FAST_BUILD)/scripts
FAST_STAMPS = $(FAST_FLOW)/stamps
FAST_LOGS = $(FAST_FLOW)/logs
FAST_REPORTS = $(FAST_FLOW)/reports
FAST_FINAL = $(FAST_FLOW)/final
FAST_VIEWS = $(FAST_FLOW)/views
FAST_THREADS ?= 6
FAST_ENV = FLOW_BUILD=$(FAST_FLOW) THREADS=$(FAST_THREADS) LANES=$(LANES)
FAST_OPENROAD = $(FAST_ENV) openroad -no_init -exit -threads $(FAST_THREADS)
FAST_SETTINGS = flow/settings.tcl flow/common.tcl fast/flow/grade.tcl fast/flow/settings.tcl fast/flow/common.tcl
FAST_CONSTRAINTS = $(sort $(wildcard fast/constraints/*.sdc))
FAST_SIGNOFF_CONFIG = signoff/binner_fast.toml
FAST_FROZEN_SCRIPTS = $(filter-out flow/settings.tcl flow/common.tcl flow/eco_census.tcl,$(wildcard flow/*.tcl))

.PHONY: fast-scripts fast-final-scripts fast-synth fast-floorplan fast-place fast-cts fast-route fast-vt fast-eco-timing fast-eco fast-final fast-gds fast-views

# fast_stamp NAME, INPUTS, VARIABLES
define fast_stamp
$(FAST_STAMPS)/$(1).md5: $(2) flow-stamp-force
	@mkdir -p $$(@D)
	@{ md5sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@ $$@.new; then rm $$@.new; else mv $$@.new $$@; fi
endef

# the run-time script folder: links only, remade on every call
fast-scripts:
	@mkdir -p $(FAST_SCRIPTS)
	@for file in $(FAST_FROZEN_SCRIPTS); do ln -sfn $(CURDIR)/$$file $(FAST_SCRIPTS)/$$(basename $$file); done
	@ln -sfn $(CURDIR)/fast/flow/settings.tcl $(FAST_SCRIPTS)/settings.tcl
	@ln -sfn $(CURDIR)/fast/flow/common.tcl $(FAST_SCRIPTS)/common.tcl
	@ln -sfn $(CURDIR)/fast/flow/eco_census.tcl $(FAST_SCRIPTS)/eco_census.tcl

# technology set-up, all three flavours
$(eval $(call fast_stamp,tech,flow/tech.tcl flow/check_layers.tcl $(FAST_SETTINGS),))
$(FAST_FLOW)/tech/layers.txt: $(FAST_STAMPS)/tech.md5 | fast-scripts
	@mkdir -p $(FAST_LOGS)
	$(FAST_ENV) tclsh $(FAST_SCRIPTS)/tech.tcl > $(FAST_LOGS)/tech.log 2>&1 || (tail -20 $(FAST_LOGS)/tech.log; exit 1)

# synthesis of the release 1.1 RTL at 909 ps
$(eval $(call fast_stamp,synth,flow/synth.tcl $(FAST_SETTINGS) $(ECO_RTL_FILES) $(FAST_FLOW)/tech/layers.txt,LANES=$(LANES)))
$(FAST_FLOW)/synth/binner.v: $(FAST_STAMPS)/synth.md5 | fast-scripts
	@mkdir -p $(FAST_LOGS)
	@date +%s > $(FAST_LOGS)/synth.start
	$(FAST_ENV) RTL_FILES="$(ECO_RTL_FILES)" yosys -c $(FAST_SCRIPTS)/synth.tcl > $(FAST_LOGS)/synth.log 2>&1 || (tail -20 $(FAST_LOGS)/synth.log; exit 1)
	@echo "synth $$(( $$(date +%s) - $$(cat $(FAST_LOGS)/synth.start) )) s" >> $(FAST_LOGS)/runtimes.txt

# fast_stage NAME, SCRIPT, PREVIOUS CHECKPOINT, MORE INPUTS: SCRIPT is the
# committed file; a frozen one runs from $(FAST_SCRIPTS)
define fast_stage
$(eval $(call fast_stamp,$(1),$(2) $(FAST_SETTINGS) $(3) $(4),THREADS=$(FAST_THREADS)))
$(FAST_FLOW)/$(1).odb: $(FAST_STAMPS)/$(1).md5 | fast-scripts
	@mkdir -p $(FAST_LOGS)
	@date +%s > $(FAST_LOGS)/$(1).start
	$(FAST_OPENROAD) $(if $(filter flow/%,$(2)),$(FAST_SCRIPTS)/$(notdir $(2)),$(2)) > $(FAST_LOGS)/$(1).log 2>&1 || (tail -20 $(FAST_LOGS)/$(1).log; exit 1)
	@echo "$(1) $$$$(( $$$$(date +%s) - $$$$(cat $(FAST_LOGS)/$(1).start) )) s" >> $(FAST_LOGS)/runtimes.txt
endef

$(eval $(call fast_stage,2_floorplan,flow/floorplan.tcl,$(FAST_FLOW)/synth/binner.v,$(FAST_CONSTRAINTS)))
$(eval $(call fast_stage,3_pdn,flow/pdn.tcl,$(FAST_FLOW)/2_floorplan.odb,))
$(eval $(call fast_stage,4_scan,flow/scan_insert.tcl,$(FAST_FLOW)/3_pdn.odb,))
$(eval $(call fast_stage,5_global_place,flow/global_place.tcl,$(FAST_FLOW)/4_scan.odb,$(FAST_CONSTRAINTS)))
$(eval $(call fast_stage,6_scan_stitch,flow/scan_stitch.tcl,$(FAST_FLOW)/5_global_place.odb,$(FAST_CONSTRAINTS)))
$(eval $(call fast_stage,7_place,flow/detail_place.tcl,$(FAST_FLOW)/6_scan_stitch.odb,$(FAST_CONSTRAINTS)))

# placement reports and picture
$(eval $(call fast_stamp,report,flow/place_report.tcl $(FAST_SETTINGS) $(FAST_CONSTRAINTS) $(FAST_FLOW)/7_place.odb,THREADS=$(FAST_THREADS)))
$(FAST_REPORTS)/place/func_summary.txt: $(FAST_STAMPS)/report.md5 | fast-scripts
	MODE=func $(FAST_OPENROAD) $(FAST_SCRIPTS)/place_report.tcl > $(FAST_LOGS)/place_report_func.log 2>&1 || (tail -20 $(FAST_LOGS)/place_report_func.log; exit 1)
$(FAST_REPORTS)/place/shift_summary.txt: $(FAST_STAMPS)/report.md5 | fast-scripts
	MODE=shift $(FAST_OPENROAD) $(FAST_SCRIPTS)/place_report.tcl > $(FAST_LOGS)/place_report_shift.log 2>&1 || (tail -20 $(FAST_LOGS)/place_report_shift.log; exit 1)
$(FAST_REPORTS)/place/place.png: flow/picture.py $(FAST_REPORTS)/place/func_summary.txt
	$(PYTHON_EXE) flow/picture.py $(FAST_REPORTS)/place/shapes.txt $@

# SLVT budget, as a share of the standard cells
# The frozen clock-tree stage's repair, with LVT and RVT alone, met setup at
# SS on the grade's placement (run fast-1), so SLVT first comes in after
# detailed routing, where the extracted wires decide.
FAST_SLVT_BUDGET = 0.15
FAST_SLACK_TARGET = 5
FAST_RECOVER_MARGIN = 5

$(eval $(call fast_stage,8_cts,flow/cts.tcl,$(FAST_FLOW)/7_place.odb,$(FAST_CONSTRAINTS)))
$(eval $(call fast_stage,8_shift_hold,flow/shift_hold.tcl,$(FAST_FLOW)/8_cts.odb,$(FAST_CONSTRAINTS)))
$(eval $(call fast_stage,9_global_route,flow/route.tcl,$(FAST_FLOW)/8_shift_hold.odb,$(FAST_CONSTRAINTS)))

# detailed routing, kept as 10_routed
$(eval $(call fast_stamp,10_routed,flow/detail_route.tcl $(FAST_SETTINGS) $(FAST_FLOW)/9_global_route.odb,THREADS=$(FAST_THREADS)))
$(FAST_FLOW)/10_routed.odb: $(FAST_STAMPS)/10_routed.md5 | fast-scripts
	@mkdir -p $(FAST_LOGS)
	@date +%s > $(FAST_LOGS)/10_routed.start
	$(FAST_OPENROAD) $(FAST_SCRIPTS)/detail_route.tcl > $(FAST_LOGS)/10_routed.log 2>&1 || (tail -20 $(FAST_LOGS)/10_routed.log; exit 1)
	mv $(FAST_FLOW)/10_detail_route.spef $(FAST_FLOW)/10_routed.spef
	mv $(FAST_FLOW)/10_detail_route.odb $@
	@echo "10_routed $$(( $$(date +%s) - $$(cat $(FAST_LOGS)/10_routed.start) )) s" >> $(FAST_LOGS)/runtimes.txt
$(FAST_FLOW)/10_routed.spef: $(FAST_FLOW)/10_routed.odb

# SLVT on the failing paths of the routed design; a swap keeps each cell's
# footprint and pins, so the wiring and its parasitics stand
$(eval $(call fast_stamp,10_detail_route,fast/flow/vt_swap.tcl $(FAST_SETTINGS) $(FAST_CONSTRAINTS) $(FAST_FLOW)/10_routed.odb $(FAST_FLOW)/10_routed.spef,THREADS=$(FAST_THREADS) $(FAST_SLVT_BUDGET) $(FAST_SLACK_TARGET)))
$(FAST_FLOW)/10_detail_route.odb: $(FAST_STAMPS)/10_detail_route.md5
	@mkdir -p $(FAST_LOGS)
	IN=10_routed OUT=10_detail_route PARASITICS=spef SLVT_BUDGET=$(FAST_SLVT_BUDGET) SLACK_TARGET_PS=$(FAST_SLACK_TARGET) \
	  $(FAST_OPENROAD) fast/flow/vt_swap.tcl > $(FAST_LOGS)/vt_swap.log 2>&1 || (tail -20 $(FAST_LOGS)/vt_swap.log; exit 1)
	cp $(FAST_FLOW)/10_routed.spef $(FAST_FLOW)/10_detail_route.spef
$(FAST_FLOW)/10_detail_route.spef: $(FAST_FLOW)/10_detail_route.odb

# timing ECO with the frozen script, one session for each mode and corner
# and two passes, then leakage recovery on paths with slack
define fast_eco_session
	MODE=$(1) CORNER=$(2) PASS=$(3) $(FAST_OPENROAD) $(FAST_SCRIPTS)/eco.tcl > $(FAST_LOGS)/11_eco_$(1)_$(2)_$(3).log 2>&1 || (tail -20 $(FAST_LOGS)/11_eco_$(1)_$(2)_$(3).log; exit 1)
	for attempt in 1 2 3 4; do \
	  MODE=$(1) CORNER=$(2) PASS=$(3) $(FAST_OPENROAD) $(FAST_SCRIPTS)/eco_route.tcl > $(FAST_LOGS)/11_eco_route_$(1)_$(2)_$(3)_$$attempt.log 2>&1; status=$$?; \
	  [ $$status -eq 3 ] || break; \
	done; [ $$status -eq 0 ] || { tail -20 $(FAST_LOGS)/11_eco_route_$(1)_$(2)_$(3)_$$attempt.log; exit 1; }
endef
$(eval $(call fast_stamp,11_eco_timing,flow/eco.tcl flow/eco_route.tcl flow/eco_census.tcl fast/flow/eco_census.tcl $(FAST_SETTINGS) $(FAST_CONSTRAINTS) $(FAST_FLOW)/10_detail_route.odb $(FAST_FLOW)/10_detail_route.spef,THREADS=$(FAST_THREADS)))
$(FAST_FLOW)/11_eco_timing.odb: $(FAST_STAMPS)/11_eco_timing.md5 | fast-scripts
	@mkdir -p $(FAST_LOGS)
	@date +%s > $(FAST_LOGS)/11_eco.start
	rm -rf $(FAST_REPORTS)/eco
	$(call fast_eco_session,func,slow,1)
	$(call fast_eco_session,func,fast,1)
	$(call fast_eco_session,shift,slow,1)
	$(call fast_eco_session,shift,fast,1)
	$(call fast_eco_session,func,slow,2)
	$(call fast_eco_session,func,fast,2)
	$(call fast_eco_session,shift,slow,2)
	$(call fast_eco_session,shift,fast,2)
	mv $(FAST_FLOW)/11_eco.spef $(FAST_FLOW)/11_eco_timing.spef
	mv $(FAST_FLOW)/11_eco.odb $@
	@echo "11_eco_timing $$(( $$(date +%s) - $$(cat $(FAST_LOGS)/11_eco.start) )) s" >> $(FAST_LOGS)/runtimes.txt
$(FAST_FLOW)/11_eco_timing.spef: $(FAST_FLOW)/11_eco_timing.odb

$(eval $(call fast_stamp,11_eco,fast/flow/vt_recover.tcl $(FAST_SETTINGS) $(FAST_CONSTRAINTS) $(FAST_FLOW)/11_eco_timing.odb $(FAST_FLOW)/11_eco_timing.spef,THREADS=$(FAST_THREADS) $(FAST_RECOVER_MARGIN)))
$(FAST_FLOW)/11_eco.odb: $(FAST_STAMPS)/11_eco.md5
	IN=11_eco_timing OUT=11_eco PARASITICS=spef MARGIN_PS=$(FAST_RECOVER_MARGIN) MODES=func \
	  $(FAST_OPENROAD) fast/flow/vt_recover.tcl > $(FAST_LOGS)/vt_recover.log 2>&1 || (tail -20 $(FAST_LOGS)/vt_recover.log; exit 1)
	cp $(FAST_FLOW)/11_eco_timing.spef $(FAST_FLOW)/11_eco.spef
$(FAST_FLOW)/11_eco.spef: $(FAST_FLOW)/11_eco.odb

# fill, final database and timing summary, GDS
# The final stage's scripts run from a folder of their own, whose
# common.tcl adds the SLVT fillers (fast/flow/final_common.tcl).
FAST_FINAL_SCRIPTS = $(FAST_BUILD)/scripts_final
fast-final-scripts:
	@mkdir -p $(FAST_FINAL_SCRIPTS)
	@for file in flow/finish.tcl flow/final_timing.tcl; do ln -sfn $(CURDIR)/$$file $(FAST_FINAL_SCRIPTS)/$$(basename $$file); done
	@ln -sfn $(CURDIR)/fast/flow/final_common.tcl $(FAST_FINAL_SCRIPTS)/common.tcl

$(eval $(call fast_stamp,final,flow/finish.tcl flow/final_timing.tcl fast/flow/final_common.tcl $(FAST_SETTINGS) $(FAST_CONSTRAINTS) $(FAST_FLOW)/11_eco.odb,THREADS=$(FAST_THREADS)))
$(FAST_FINAL)/binner.odb: $(FAST_STAMPS)/final.md5 | fast-final-scripts
	@mkdir -p $(FAST_LOGS)
	@date +%s > $(FAST_LOGS)/final.start
	$(FAST_OPENROAD) $(FAST_FINAL_SCRIPTS)/finish.tcl > $(FAST_LOGS)/final.log 2>&1 || (tail -20 $(FAST_LOGS)/final.log; exit 1)
	$(foreach mode,func shift,$(foreach corner,SS TT FF,MODE=$(mode) CORNER=$(corner) $(FAST_OPENROAD) $(FAST_FINAL_SCRIPTS)/final_timing.tcl > $(FAST_LOGS)/final_timing_$(mode)_$(corner).log 2>&1 || { tail -20 $(FAST_LOGS)/final_timing_$(mode)_$(corner).log; exit 1; };))
	cat $(FAST_REPORTS)/final/fill.txt $(foreach mode,func shift,$(foreach corner,SS TT FF,$(FAST_REPORTS)/final/timing_$(mode)_$(corner).txt)) > $(FAST_REPORTS)/final/summary.txt
	@echo "final $$(( $$(date +%s) - $$(cat $(FAST_LOGS)/final.start) )) s" >> $(FAST_LOGS)/runtimes.txt
$(FAST_FINAL)/binner.def $(FAST_FINAL)/binner.v $(FAST_FINAL)/binner.spef $(FAST_FINAL)/binner.sdc: $(FAST_FINAL)/binner.odb

$(eval $(call fast_stamp,gds,flow/gds.py $(FAST_FINAL)/binner.def $(FAST_FLOW)/tech/layers.txt,))
$(FAST_FINAL)/binner.gds: $(FAST_STAMPS)/gds.md5 $(FAST_FINAL)/binner.def
	$(KLAYOUT) -zz -r flow/gds.py -rd platform_dir=$(PLATFORM_DIR) -rd tech_dir=$(FAST_FLOW)/tech \
	  -rd def_file=$(FAST_FINAL)/binner.def -rd out_file=$@ > $(FAST_LOGS)/gds.log 2>&1 || (tail -20 $(FAST_LOGS)/gds.log; exit 1)

# hand-off views, one corner a session
# flow/handoff_sdc.tcl reads each mode's SDC by its path under constraints/,
# so the grade runs a copy that reads fast/constraints/ instead.
$(FAST_SCRIPTS)/handoff_sdc_fast.tcl: flow/handoff_sdc.tcl | fast-scripts
	sed 's|constraints/|fast/constraints/|g' $< > $@
$(eval $(call fast_stamp,views,flow/views.tcl flow/handoff_sdc.tcl $(FAST_SETTINGS) $(FAST_CONSTRAINTS) $(FAST_FINAL)/binner.odb $(FAST_FINAL)/binner.spef $(FAST_FLOW)/tech/layers.txt,VIEW_CORNERS=$(VIEW_CORNERS) VIEW_MODES=$(VIEW_MODES)))
$(FAST_VIEWS)/binner.lef: $(FAST_STAMPS)/views.md5 $(FAST_SCRIPTS)/handoff_sdc_fast.tcl
	@mkdir -p $(FAST_LOGS)
	rm -rf $(FAST_VIEWS)
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),MODE=$(mode) CORNER=$(corner) $(FAST_OPENROAD) $(FAST_SCRIPTS)/handoff_sdc_fast.tcl > $(FAST_LOGS)/handoff_sdc_$(mode)_$(corner).log 2>&1 || { tail -20 $(FAST_LOGS)/handoff_sdc_$(mode)_$(corner).log; exit 1; };))
	$(foreach corner,$(VIEW_CORNERS),CORNER=$(corner) $(FAST_OPENROAD) $(FAST_SCRIPTS)/views.tcl > $(FAST_LOGS)/views_$(corner).log 2>&1 || { tail -20 $(FAST_LOGS)/views_$(corner).log; exit 1; };)
	cp $(FAST_FINAL)/binner.v $(FAST_FINAL)/binner.spef $(FAST_VIEWS)/
	cp $(FAST_FLOW)/tech/tech.lef $(FAST_FLOW)/tech/rc.tcl $(FAST_FLOW)/tech/tracks.tcl $(FAST_VIEWS)/

fast-synth: $(FAST_FLOW)/synth/binner.v
fast-floorplan: $(FAST_FLOW)/3_pdn.odb
fast-place: $(FAST_FLOW)/7_place.odb $(FAST_REPORTS)/place/func_summary.txt $(FAST_REPORTS)/place/shift_summary.txt $(FAST_REPORTS)/place/place.png
fast-cts: $(FAST_FLOW)/8_shift_hold.odb
fast-route: $(FAST_FLOW)/10_routed.odb
fast-vt: $(FAST_FLOW)/10_detail_route.odb
fast-eco-timing: $(FAST_FLOW)/11_eco_timing.odb
fast-eco: $(FAST_FLOW)/11_eco.odb
fast-final: $(FAST_FINAL)/binner.odb
fast-gds: $(FAST_FINAL)/binner.gds
fast-views: $(FAST_VIEWS)/binner.lef $(FAST_FINAL)/binner.gds
	cp $(FAST_FINAL)/binner.gds $(FAST_VIEWS)/
