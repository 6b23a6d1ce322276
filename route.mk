# Physical flow for binner, clock trees through GDS and hand-off views
# Included after flow.mk, whose stamp and stage rules it uses: a stage runs
# again when the content of its inputs changes.

KLAYOUT ?= klayout
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
FINAL = $(FLOW_BUILD)/final
VIEWS = $(FLOW_BUILD)/views
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift

.PHONY: cts route eco final gds views clock-report decap-report drop-decap

$(eval $(call stage,8_cts,flow/cts.tcl,$(FLOW_BUILD)/7_place.odb,$(CONSTRAINTS)))
$(eval $(call stage,8_shift_hold,flow/shift_hold.tcl,$(FLOW_BUILD)/8_cts.odb,$(CONSTRAINTS)))
$(eval $(call stage,9_global_route,flow/route.tcl,$(FLOW_BUILD)/8_shift_hold.odb,$(CONSTRAINTS)))
$(eval $(call stage,10_detail_route,flow/detail_route.tcl,$(FLOW_BUILD)/9_global_route.odb,))
$(FLOW_BUILD)/10_detail_route.spef: $(FLOW_BUILD)/10_detail_route.odb

# timing ECO on the routed database, one session for each mode and corner,
# then a second pass in each; every edit is routed in a session of its own,
# again from the edited database after DRT-1231 (status 3)
define eco_session
	MODE=$(1) CORNER=$(2) PASS=$(3) $(OPENROAD) flow/eco.tcl > $(LOGS)/11_eco_$(1)_$(2)_$(3).log 2>&1 || (tail -20 $(LOGS)/11_eco_$(1)_$(2)_$(3).log; exit 1)
	for attempt in 1 2 3 4; do \
	  MODE=$(1) CORNER=$(2) PASS=$(3) $(OPENROAD) flow/eco_route.tcl > $(LOGS)/11_eco_route_$(1)_$(2)_$(3)_$$attempt.log 2>&1; status=$$?; \
	  [ $$status -eq 3 ] || break; \
	done; [ $$status -eq 0 ] || { tail -20 $(LOGS)/11_eco_route_$(1)_$(2)_$(3)_$$attempt.log; exit 1; }
endef
$(eval $(call stamp,11_eco,flow/eco.tcl flow/eco_route.tcl flow/eco_census.tcl $(COMMON) $(CONSTRAINTS) $(FLOW_BUILD)/10_detail_route.odb $(FLOW_BUILD)/10_detail_route.spef,THREADS=$(THREADS)))
$(FLOW_BUILD)/11_eco.odb: $(STAMPS)/11_eco.md5
	@mkdir -p $(LOGS)
	@date +%s > $(LOGS)/11_eco.start
	rm -rf $(REPORTS)/eco
	$(call eco_session,func,slow,1)
	$(call eco_session,func,fast,1)
	$(call eco_session,shift,slow,1)
	$(call eco_session,shift,fast,1)
	$(call eco_session,func,slow,2)
	$(call eco_session,func,fast,2)
	$(call eco_session,shift,slow,2)
	$(call eco_session,shift,fast,2)
	@echo "11_eco $$(( $$(date +%s) - $$(cat $(LOGS)/11_eco.start) )) s" >> $(LOGS)/runtimes.txt

# fill, final database, DEF, netlist and parasitics, then the timing
# summary, one session for each mode and corner
$(eval $(call stamp,final,flow/finish.tcl flow/final_timing.tcl $(COMMON) $(CONSTRAINTS) $(FLOW_BUILD)/11_eco.odb,THREADS=$(THREADS)))
$(FINAL)/binner.odb: $(STAMPS)/final.md5
	@mkdir -p $(LOGS)
	@date +%s > $(LOGS)/final.start
	$(OPENROAD) flow/finish.tcl > $(LOGS)/final.log 2>&1 || (tail -20 $(LOGS)/final.log; exit 1)
	$(foreach mode,func shift,$(foreach corner,SS TT FF,MODE=$(mode) CORNER=$(corner) $(OPENROAD) flow/final_timing.tcl > $(LOGS)/final_timing_$(mode)_$(corner).log 2>&1 || { tail -20 $(LOGS)/final_timing_$(mode)_$(corner).log; exit 1; };))
	cat $(REPORTS)/final/fill.txt $(foreach mode,func shift,$(foreach corner,SS TT FF,$(REPORTS)/final/timing_$(mode)_$(corner).txt)) > $(REPORTS)/final/summary.txt
	@echo "final $$(( $$(date +%s) - $$(cat $(LOGS)/final.start) )) s" >> $(LOGS)/runtimes.txt
$(FINAL)/binner.def $(FINAL)/binner.v $(FINAL)/binner.spef $(FINAL)/binner.sdc: $(FINAL)/binner.odb

# stream-out with KLayout, standard cells merged from the kit's GDS
$(eval $(call stamp,gds,flow/gds.py $(FINAL)/binner.def $(FLOW_BUILD)/tech/layers.txt,))
$(FINAL)/binner.gds: $(STAMPS)/gds.md5 $(FINAL)/binner.def
	@mkdir -p $(LOGS)
	$(KLAYOUT) -zz -r flow/gds.py -rd platform_dir=$(PLATFORM_DIR) -rd tech_dir=$(FLOW_BUILD)/tech \
	  -rd def_file=$(FINAL)/binner.def -rd out_file=$@ > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)

# hand-off views: the stand-alone SDC and Liberty one corner a session, the
# abstract LEF at SS, then the netlist, parasitics and technology set-up
$(eval $(call stamp,views,flow/views.tcl flow/handoff_sdc.tcl $(COMMON) $(CONSTRAINTS) $(FINAL)/binner.odb $(FINAL)/binner.spef $(FLOW_BUILD)/tech/layers.txt,VIEW_CORNERS=$(VIEW_CORNERS) VIEW_MODES=$(VIEW_MODES)))
$(VIEWS)/binner.lef: $(STAMPS)/views.md5
	@mkdir -p $(LOGS)
	rm -rf $(VIEWS)
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),MODE=$(mode) CORNER=$(corner) $(OPENROAD) flow/handoff_sdc.tcl > $(LOGS)/handoff_sdc_$(mode)_$(corner).log 2>&1 || { tail -20 $(LOGS)/handoff_sdc_$(mode)_$(corner).log; exit 1; };))
	$(foreach corner,$(VIEW_CORNERS),CORNER=$(corner) $(OPENROAD) flow/views.tcl > $(LOGS)/views_$(corner).log 2>&1 || { tail -20 $(LOGS)/views_$(corner).log; exit 1; };)
	cp $(FINAL)/binner.v $(FINAL)/binner.spef $(VIEWS)/
	cp $(FLOW_BUILD)/tech/tech.lef $(FLOW_BUILD)/tech/rc.tcl $(FLOW_BUILD)/tech/tracks.tcl $(VIEWS)/

# the project's clock report: skew and insertion delay at SS, slew at TT
# clock_report NAME, DATABASE, PARASITICS
define clock_report
$(eval $(call stamp,clock_$(1),flow/clock_report.tcl $(COMMON) $(CONSTRAINTS) $(2),))
$(REPORTS)/clock/$(1)_SS.txt $(REPORTS)/clock/$(1)_TT.txt: $(STAMPS)/clock_$(1).md5
	$$(foreach corner,SS TT,CHECKPOINT=$(1) CORNER=$$(corner) PARASITICS=$(3) $(OPENROAD) flow/clock_report.tcl > $(LOGS)/clock_$(1)_$$(corner).log 2>&1 || { tail -20 $(LOGS)/clock_$(1)_$$(corner).log; exit 1; };)
endef
$(eval $(call clock_report,8_cts,$(FLOW_BUILD)/8_cts.odb,placement))
$(eval $(call clock_report,9_global_route,$(FLOW_BUILD)/9_global_route.odb,global_route))
$(eval $(call clock_report,final,$(FINAL)/binner.odb $(FINAL)/binner.spef,spef))
CLOCK_REPORTS = $(foreach stage,8_cts 9_global_route final,$(REPORTS)/clock/$(stage)_SS.txt $(REPORTS)/clock/$(stage)_TT.txt)
clock-report: $(CLOCK_REPORTS)
	@cat $^

# decap capacitance of the final design, the kit's decap netlists simulated
# with ngspice at TT
$(eval $(call stamp,decap,flow/decap_report.tcl flow/settings.tcl $(FINAL)/binner.def,))
$(REPORTS)/final/decap.txt: $(STAMPS)/decap.md5
	@mkdir -p $(LOGS)
	$(FLOW_ENV) tclsh flow/decap_report.tcl $(FINAL)/binner.def > $(LOGS)/decap_report.log 2>&1 || (tail -20 $(LOGS)/decap_report.log; exit 1)
decap-report: $(REPORTS)/final/decap.txt
	@cat $<

# static IR drop before and after the decap cells, which the detailed
# route stage places
$(eval $(call stamp,drop_decap,flow/drop.tcl $(COMMON) $(FLOW_BUILD)/9_global_route.odb $(FLOW_BUILD)/10_detail_route.odb $(FLOW_BUILD)/power/sources.toml,THREADS=$(THREADS)))
$(REPORTS)/drop_decap.done: $(STAMPS)/drop_decap.md5
	$(foreach checkpoint,9_global_route 10_detail_route,CHECKPOINT=$(checkpoint) $(OPENROAD) flow/drop.tcl > $(LOGS)/drop_$(checkpoint).log 2>&1 || { tail -20 $(LOGS)/drop_$(checkpoint).log; exit 1; };)
	@touch $@
drop-decap: $(REPORTS)/drop_decap.done
	@cat $(REPORTS)/drop_9_global_route/drop.txt $(REPORTS)/drop_10_detail_route/drop.txt

cts: $(FLOW_BUILD)/8_cts.odb $(FLOW_BUILD)/8_shift_hold.odb
route: $(FLOW_BUILD)/10_detail_route.odb
eco: $(FLOW_BUILD)/11_eco.odb
final: $(FINAL)/binner.odb
gds: $(FINAL)/binner.gds
views: $(VIEWS)/binner.lef $(FINAL)/binner.gds
	cp $(FINAL)/binner.gds $(VIEWS)/
