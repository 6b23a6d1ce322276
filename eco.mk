# Release 1.1: the counter-clear change as a functional ECO on release 1.0.4's routed database
# The frozen flow builds $(FINAL)/binner.odb as before. Everything here lives
# under $(ECO_BUILD) and reruns when the content of its inputs changes.

ECO_BUILD = build/eco1
ECO_FLOW = $(ECO_BUILD)/flow
ECO_STAMPS = $(ECO_FLOW)/stamps
ECO_LOGS = $(ECO_FLOW)/logs
ECO_REPORTS = $(ECO_FLOW)/reports
ECO_FINAL = $(ECO_FLOW)/final
ECO_VIEWS = $(ECO_FLOW)/views
ECO_START = $(FINAL)/binner.odb
ECO_PATCHES = eco/counter_clear
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL_FILES))
ECO_ENV = FLOW_BUILD=$(ECO_FLOW) THREADS=$(THREADS) LANES=$(LANES)
ECO_OPENROAD = $(ECO_ENV) openroad -no_init -exit -threads $(THREADS)
ECO_SIGNOFF_CONFIG = signoff/binner_eco1.toml

.PHONY: eco1-synth eco1-cones eco1-patch eco1-repair eco1-final eco1-gds eco1-views eco1-clock-report eco1-decap-report \
  eco1-layers eco1-checks eco1-release-check eco1-signoff

# eco_stamp NAME, INPUTS, VARIABLES
define eco_stamp
$(ECO_STAMPS)/$(1).md5: $(2) flow-stamp-force
	@mkdir -p $$(@D)
	@{ md5sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@ $$@.new; then rm $$@.new; else mv $$@.new $$@; fi
endef

# patched RTL, testbench and cases from eco/bench.mk
$(ECO_RTL_FILES): $(ECO1_STAMP)

# synthesis of the patched RTL with the frozen script
$(ECO_FLOW)/tech/layers.txt: $(FLOW_BUILD)/tech/layers.txt
	mkdir -p $(ECO_FLOW)
	ln -sfn ../../flow/tech $(ECO_FLOW)/tech
$(eval $(call eco_stamp,synth,flow/synth.tcl flow/settings.tcl $(ECO_RTL_FILES) $(ECO_FLOW)/tech/layers.txt,LANES=$(LANES)))
$(ECO_FLOW)/synth/binner.v: $(ECO_STAMPS)/synth.md5
	@mkdir -p $(ECO_LOGS)
	$(ECO_ENV) RTL_FILES="$(ECO_RTL_FILES)" yosys -c flow/synth.tcl > $(ECO_LOGS)/synth.log 2>&1 || (tail -20 $(ECO_LOGS)/synth.log; exit 1)

# registers whose next state changed, and their new fan-in cones
ECO_CONES = $(ECO_FLOW)/cones
$(eval $(call eco_stamp,cones,eco/flow/cones.py eco/flow/changed.tcl eco/flow/nets.tcl $(FLOW_BUILD)/synth/binner.v $(ECO_FLOW)/synth/binner.v $(ECO_START),))
$(ECO_CONES)/cones.tcl: $(ECO_STAMPS)/cones.md5
	@mkdir -p $(ECO_CONES) $(ECO_LOGS)
	python3 eco/flow/cones.py comb $(FLOW_BUILD)/synth/binner.v gold_ $(ECO_CONES)/gold.v $(FLOW_BUILD)/tech
	python3 eco/flow/cones.py comb $(ECO_FLOW)/synth/binner.v gate_ $(ECO_CONES)/gate.v $(FLOW_BUILD)/tech
	python3 eco/flow/cones.py match $(ECO_CONES)/gold.v $(ECO_CONES)/gate.v
	TECH_DIR=$(FLOW_BUILD)/tech GOLD=$(ECO_CONES)/gold.v GATE=$(ECO_CONES)/gate.v OUT=$(ECO_CONES)/changed.txt \
	  yosys -q -c eco/flow/changed.tcl -l $(ECO_LOGS)/changed.log > /dev/null 2>&1 || (tail -20 $(ECO_LOGS)/changed.log; exit 1)
	ECO_START=$(ECO_START) OUT=$(ECO_CONES)/nets.txt openroad -no_init -exit eco/flow/nets.tcl > $(ECO_LOGS)/nets.log 2>&1 || (tail -20 $(ECO_LOGS)/nets.log; exit 1)
	python3 eco/flow/cones.py cones $(FLOW_BUILD)/synth/binner.v $(ECO_FLOW)/synth/binner.v $(ECO_CONES)/changed.txt \
	  $(ECO_CONES)/nets.txt $@.tmp $(FLOW_BUILD)/tech
	mv $@.tmp $@

# the patch, its routing, then timing repair one mode and corner a session
# eco1_route LABEL MODE CORNER PASS: routes the edited database, again after DRT-1231 (status 3)
define eco1_route
	for attempt in 1 2 3 4; do \
	  MODE=$(2) CORNER=$(3) PASS=$(4) $(ECO_OPENROAD) flow/eco_route.tcl > $(ECO_LOGS)/route_$(1)_$$attempt.log 2>&1; status=$$?; \
	  [ $$status -eq 3 ] || break; \
	done; [ $$status -eq 0 ] || { tail -20 $(ECO_LOGS)/route_$(1)_$$attempt.log; exit 1; }
endef
define eco1_repair
	MODE=$(1) CORNER=$(2) PASS=$(3) $(ECO_OPENROAD) eco/flow/repair.tcl > $(ECO_LOGS)/repair_$(1)_$(2)_$(3).log 2>&1 || (tail -20 $(ECO_LOGS)/repair_$(1)_$(2)_$(3).log; exit 1)
	$(call eco1_route,repair_$(1)_$(2)_$(3),$(1),$(2),$(3))
endef
# The patch goes onto release 1.0.4's database exactly as released
# (record-13), so the start is checked against its md5 sum first. The
# routed patch is kept as 11_patch, and the repairs start from a copy.
$(eval $(call eco_stamp,patch,eco/flow/patch.tcl eco/flow/decaps.tcl eco/flow/frozen_except.py flow/eco_route.tcl flow/eco_census.tcl $(COMMON) $(CONSTRAINTS) $(ECO_START) $(ECO_CONES)/cones.tcl $(ECO_SIGNOFF_CONFIG),THREADS=$(THREADS)))
$(ECO_FLOW)/11_patch.odb: $(ECO_STAMPS)/patch.md5
	@mkdir -p $(ECO_LOGS)
	@date +%s > $(ECO_LOGS)/patch.start
	md5sum --quiet -c $(ECO_PATCHES)/release.md5
	rm -rf $(ECO_REPORTS)/patch $(ECO_REPORTS)/eco $(ECO_FLOW)/11_eco.odb $(ECO_FLOW)/11_eco.spef $(ECO_FLOW)/11_eco_retry.txt
	ECO_START=$(ECO_START) ECO_CONES=$(ECO_CONES)/cones.tcl $(ECO_OPENROAD) eco/flow/patch.tcl > $(ECO_LOGS)/patch.log 2>&1 || (tail -20 $(ECO_LOGS)/patch.log; exit 1)
	python3 eco/flow/frozen_except.py $(ECO_REPORTS)/patch/changes.txt $(ECO_SIGNOFF_CONFIG)
	$(call eco1_route,patch,func,slow,0)
	cp $(ECO_FLOW)/11_eco.spef $(ECO_FLOW)/11_patch.spef
	cp $(ECO_FLOW)/11_eco.odb $(ECO_FLOW)/11_patch.odb
	@echo "patch $$(( $$(date +%s) - $$(cat $(ECO_LOGS)/patch.start) )) s" >> $(ECO_LOGS)/runtimes.txt
$(ECO_FLOW)/11_patch.spef: $(ECO_FLOW)/11_patch.odb

$(eval $(call eco_stamp,repair,eco/flow/repair.tcl eco/flow/decaps.tcl flow/eco_route.tcl flow/eco_census.tcl $(COMMON) $(CONSTRAINTS) $(ECO_FLOW)/11_patch.odb $(ECO_FLOW)/11_patch.spef,THREADS=$(THREADS)))
$(ECO_FLOW)/11_eco.odb: $(ECO_STAMPS)/repair.md5
	@date +%s > $(ECO_LOGS)/repair.start
	rm -f $(ECO_REPORTS)/eco/repair_* $(ECO_FLOW)/11_eco_retry.txt
	cp $(ECO_FLOW)/11_patch.spef $(ECO_FLOW)/11_eco.spef
	cp $(ECO_FLOW)/11_patch.odb $(ECO_FLOW)/11_eco.odb
	$(call eco1_repair,func,slow,1)
	$(call eco1_repair,func,fast,1)
	$(call eco1_repair,shift,slow,1)
	$(call eco1_repair,shift,fast,1)
	$(call eco1_repair,func,slow,2)
	$(call eco1_repair,func,fast,2)
	$(call eco1_repair,shift,slow,2)
	$(call eco1_repair,shift,fast,2)
	@echo "repair $$(( $$(date +%s) - $$(cat $(ECO_LOGS)/repair.start) )) s" >> $(ECO_LOGS)/runtimes.txt
$(ECO_FLOW)/11_eco.spef: $(ECO_FLOW)/11_eco.odb

# fill, final database and timing summary, GDS and views with the frozen scripts
$(eval $(call eco_stamp,final,flow/finish.tcl flow/final_timing.tcl $(COMMON) $(CONSTRAINTS) $(ECO_FLOW)/11_eco.odb,THREADS=$(THREADS)))
$(ECO_FINAL)/binner.odb: $(ECO_STAMPS)/final.md5
	@mkdir -p $(ECO_LOGS)
	$(ECO_OPENROAD) flow/finish.tcl > $(ECO_LOGS)/final.log 2>&1 || (tail -20 $(ECO_LOGS)/final.log; exit 1)
	$(foreach mode,func shift,$(foreach corner,SS TT FF,MODE=$(mode) CORNER=$(corner) $(ECO_OPENROAD) flow/final_timing.tcl > $(ECO_LOGS)/final_timing_$(mode)_$(corner).log 2>&1 || { tail -20 $(ECO_LOGS)/final_timing_$(mode)_$(corner).log; exit 1; };))
	cat $(ECO_REPORTS)/final/fill.txt $(foreach mode,func shift,$(foreach corner,SS TT FF,$(ECO_REPORTS)/final/timing_$(mode)_$(corner).txt)) > $(ECO_REPORTS)/final/summary.txt
$(ECO_FINAL)/binner.def $(ECO_FINAL)/binner.v $(ECO_FINAL)/binner.spef $(ECO_FINAL)/binner.sdc: $(ECO_FINAL)/binner.odb

$(eval $(call eco_stamp,gds,flow/gds.py $(ECO_FINAL)/binner.def $(FLOW_BUILD)/tech/layers.txt,))
$(ECO_FINAL)/binner.gds: $(ECO_STAMPS)/gds.md5 $(ECO_FINAL)/binner.def
	$(KLAYOUT) -zz -r flow/gds.py -rd platform_dir=$(PLATFORM_DIR) -rd tech_dir=$(FLOW_BUILD)/tech \
	  -rd def_file=$(ECO_FINAL)/binner.def -rd out_file=$@ > $(ECO_LOGS)/gds.log 2>&1 || (tail -20 $(ECO_LOGS)/gds.log; exit 1)

$(eval $(call eco_stamp,views,flow/views.tcl flow/handoff_sdc.tcl $(COMMON) $(CONSTRAINTS) $(ECO_FINAL)/binner.odb $(ECO_FINAL)/binner.spef $(FLOW_BUILD)/tech/layers.txt,VIEW_CORNERS=$(VIEW_CORNERS) VIEW_MODES=$(VIEW_MODES)))
$(ECO_VIEWS)/binner.lef: $(ECO_STAMPS)/views.md5
	rm -rf $(ECO_VIEWS)
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),MODE=$(mode) CORNER=$(corner) $(ECO_OPENROAD) flow/handoff_sdc.tcl > $(ECO_LOGS)/handoff_sdc_$(mode)_$(corner).log 2>&1 || { tail -20 $(ECO_LOGS)/handoff_sdc_$(mode)_$(corner).log; exit 1; };))
	$(foreach corner,$(VIEW_CORNERS),CORNER=$(corner) $(ECO_OPENROAD) flow/views.tcl > $(ECO_LOGS)/views_$(corner).log 2>&1 || { tail -20 $(ECO_LOGS)/views_$(corner).log; exit 1; };)
	cp $(ECO_FINAL)/binner.v $(ECO_FINAL)/binner.spef $(ECO_VIEWS)/
	cp $(FLOW_BUILD)/tech/tech.lef $(FLOW_BUILD)/tech/rc.tcl $(FLOW_BUILD)/tech/tracks.tcl $(ECO_VIEWS)/

eco1-synth: $(ECO_FLOW)/synth/binner.v
eco1-cones: $(ECO_CONES)/cones.tcl
eco1-patch: $(ECO_FLOW)/11_patch.odb
eco1-repair: $(ECO_FLOW)/11_eco.odb
eco1-final: $(ECO_FINAL)/binner.odb
eco1-gds: $(ECO_FINAL)/binner.gds
eco1-views: $(ECO_VIEWS)/binner.lef $(ECO_FINAL)/binner.gds
	cp $(ECO_FINAL)/binner.gds $(ECO_VIEWS)/

# the own clock and decap reports on the ECO's final database
# They read the database as it stands, as the checks do, so that
# eco1-checks never starts the flow. The old report is removed first, so
# that a failed session cannot leave one behind.
ECO_REPORT_ENV = FLOW_BUILD=$(ECO_FLOW) THREADS=$(CHECK_THREADS) LANES=$(LANES)
eco1-clock-report:
	@mkdir -p $(ECO_LOGS)
	rm -f $(ECO_REPORTS)/clock/final_SS.txt $(ECO_REPORTS)/clock/final_TT.txt
	$(foreach corner,SS TT,CHECKPOINT=final CORNER=$(corner) PARASITICS=spef $(ECO_REPORT_ENV) $(CHECK_OPENROAD) flow/clock_report.tcl > $(ECO_LOGS)/clock_final_$(corner).log 2>&1 || { tail -20 $(ECO_LOGS)/clock_final_$(corner).log; exit 1; };)
	@cat $(ECO_REPORTS)/clock/final_SS.txt $(ECO_REPORTS)/clock/final_TT.txt

eco1-decap-report:
	@mkdir -p $(ECO_LOGS)
	rm -f $(ECO_REPORTS)/final/decap.txt
	$(ECO_REPORT_ENV) tclsh flow/decap_report.tcl $(ECO_FINAL)/binner.def > $(ECO_LOGS)/decap_report.log 2>&1 || (tail -20 $(ECO_LOGS)/decap_report.log; exit 1)
	@cat $(ECO_REPORTS)/final/decap.txt

# layers that the ECO changed, against release 1.0.4's final layout
eco1-layers:
	@mkdir -p $(ECO_REPORTS)
	rm -f $(ECO_REPORTS)/layers.txt
	$(PYTHON_EXE) eco/flow/layer_diff.py --tech-lef $(FLOW_BUILD)/tech/tech.lef --layer-names $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --threads $(CHECK_THREADS) $(FINAL) $(ECO_FINAL) > $(ECO_REPORTS)/layers.txt.tmp
	mv $(ECO_REPORTS)/layers.txt.tmp $(ECO_REPORTS)/layers.txt
	@cat $(ECO_REPORTS)/layers.txt

# the project's own checks on the ECO's database, views and patched sources
# The skew is judged with the final SPEF, as for release 1.0.4.
eco1-checks: eco1-clock-report eco1-decap-report
	$(MAKE) --no-print-directory checks FLOW_BUILD=$(ECO_FLOW) CHECK_ODB=$(ECO_FINAL)/binner.odb CHECK_SPEF=$(ECO_FINAL)/binner.spef \
	  BENCH_DIR=$(ECO_BUILD)/bench CHECKS_BUILD=$(ECO_BUILD)/checks TARGETS_ENV="SOURCES_ROOT=$(ECO_BUILD)" \
	  FOUR_STATE_ENV="DESIGN_JSON=$(ECO_PATCHES)/design.json FOUR_STATE_TB=$(ECO_BUILD)/checks/four_state_tb.sv"

# Release 1.1's final database and netlist as released in record-14, byte for byte, and its GDS with
# the write dates left out, since the GDS writer stores the time of writing
eco1-release-check: eco1-views
	md5sum -c $(ECO_PATCHES)/release1.1.md5
	python3 eco/flow/gds_digest.py --check $(ECO_PATCHES)/release1.1_gds.md5

# the command on the ECO's layout, then the own checks on it
eco1-signoff: eco1-views eco1-bench-local
	signoff run $(ECO_SIGNOFF_CONFIG); verdict=$$?; \
	$(MAKE) --no-print-directory eco1-checks; checks=$$?; \
	$(MAKE) --no-print-directory eco1-release-check; release=$$?; \
	[ $$verdict -eq 0 ] && [ $$checks -eq 0 ] && [ $$release -eq 0 ]
