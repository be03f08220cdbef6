FLOW_BUILD ?= build/flow
FLOW_CORES ?= 8
FLOW_CONFIG := $(CURDIR)/flow/config.mk
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) NUM_CORES=$(FLOW_CORES)

# Each stage has its own work folder and starts from the database that the stage before saved.
stage_work = $(abspath $(FLOW_BUILD)/$(1))
stage_results = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/mpe/base

SYNTH_ODB := $(call stage_results,synth)/1_synth.odb
FLOORPLAN_ODB := $(call stage_results,floorplan)/2_floorplan.odb
PLACE_ODB := $(call stage_results,place)/3_place.odb

.PHONY: synth floorplan place gr-trial check-floorplan early

synth:
	rm -rf $(FLOW_BUILD)/synth
	$(ORFS) WORK_HOME=$(call stage_work,synth) synth

$(SYNTH_ODB):
	$(MAKE) synth

# A stage's folder starts with the database and SDC that the stage before saved.
define start_stage
rm -rf $(FLOW_BUILD)/$(1)
mkdir -p $(call stage_results,$(1))
cp $(call stage_results,$(2))/$(3).odb $(call stage_results,$(2))/$(3).sdc $(call stage_results,$(1))/
endef

floorplan: $(SYNTH_ODB)
	$(call start_stage,floorplan,synth,1_synth)
	$(ORFS) WORK_HOME=$(call stage_work,floorplan) do-floorplan

$(FLOORPLAN_ODB):
	$(MAKE) floorplan

place: $(FLOORPLAN_ODB)
	$(call start_stage,place,floorplan,2_floorplan)
	$(ORFS) WORK_HOME=$(call stage_work,place) do-place

$(PLACE_ODB):
	$(MAKE) place

gr-trial: $(PLACE_ODB)
	$(call start_stage,gr-trial,place,3_place)
	$(ORFS) WORK_HOME=$(call stage_work,gr-trial) run RUN_SCRIPT=$(CURDIR)/flow/gr_trial.tcl RUN_LOG_NAME_STEM=gr_trial

CHECK_ODB ?= $(PLACE_ODB)

check-floorplan: $(CHECK_ODB)
	$(ORFS) WORK_HOME=$(call stage_work,check) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(abspath $(CHECK_ODB))

early: $(PLACE_ODB)
	signoff run signoff/mpe.toml --early $(PLACE_ODB)

# CLOCK TREE, ROUTING AND FINISHING
CTS_ODB := $(call stage_results,cts)/4_cts.odb
GRT_ODB := $(call stage_results,grt)/5_1_grt.odb
ROUTE_ODB := $(call stage_results,route)/5_route.odb
FINAL_RESULTS := $(call stage_results,final)
FINAL_ODB := $(FINAL_RESULTS)/6_final.odb

.PHONY: cts grt route final handoff signoff

cts: $(PLACE_ODB)
	$(call start_stage,cts,place,3_place)
	$(ORFS) WORK_HOME=$(call stage_work,cts) do-cts

$(CTS_ODB):
	$(MAKE) cts

grt: $(CTS_ODB)
	$(call start_stage,grt,cts,4_cts)
	$(ORFS) WORK_HOME=$(call stage_work,grt) run RUN_SCRIPT=$(CURDIR)/flow/global_route_prepare.tcl RUN_LOG_NAME_STEM=5_0_grt_prepare
	$(ORFS) WORK_HOME=$(call stage_work,grt) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

$(GRT_ODB):
	$(MAKE) grt

# A later round: the round before's database is kept under its own name,
# extracted, and repaired.
define timing_eco_round
mv $(call stage_results,route)/5_2_route.odb $(call stage_results,route)/5_2_route_eco$(1).odb
$(ORFS) WORK_HOME=$(call stage_work,route) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_2_extract_eco$(1) \
    EXTRACT_ODB=5_2_route_eco$(1).odb EXTRACT_SDC=5_1_grt.sdc
$(ORFS) WORK_HOME=$(call stage_work,route) run RUN_SCRIPT=$(CURDIR)/flow/timing_eco.tcl RUN_LOG_NAME_STEM=5_2_timing_eco$(2) \
    ECO_ROUND=$(2)
endef

# Detailed routing, the route ECO (leftover markers and antennas), then five
# rounds of timing ECO on the parasitics that sign-off extracts
# (flow/extract.tcl): repair with sizing and buffers; removal of the
# resizer's buffer chains and repair by sizing; buffers at clock and macro
# pins whose routed slew is high, and a delayed clock at each register that
# still misses setup while its own paths have time to spare; buffers after
# drivers over their capacitance limit, then round 3's steps again; round 5
# reads the port references on the extracted parasitics, as sign-off does,
# and buffers drivers within 5% of their capacitance limit.
route: $(GRT_ODB)
	$(call start_stage,route,grt,5_1_grt)
	$(ORFS) WORK_HOME=$(call stage_work,route) do-5_2_route
	mv $(call stage_results,route)/5_2_route.odb $(call stage_results,route)/5_2_route_drt.odb
	$(ORFS) WORK_HOME=$(call stage_work,route) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco
	$(ORFS) WORK_HOME=$(call stage_work,route) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_2_extract \
	    EXTRACT_ODB=5_2_route_eco.odb EXTRACT_SDC=5_1_grt.sdc
	$(ORFS) WORK_HOME=$(call stage_work,route) run RUN_SCRIPT=$(CURDIR)/flow/timing_eco.tcl RUN_LOG_NAME_STEM=5_2_timing_eco
	$(call timing_eco_round,1,2)
	$(call timing_eco_round,2,3)
	$(call timing_eco_round,3,4)
	$(call timing_eco_round,4,5)
	$(ORFS) WORK_HOME=$(call stage_work,route) do-5_3_fillcell do-5_route do-5_route.sdc

$(ROUTE_ODB):
	$(MAKE) route

# The database gets the TopMetal1 fill and its supply pins on the 5 nm grid.
# The stream that ORFS merges gets the rest: Activ in the die margin, Metal1 to
# Metal5 fill, well joints between abutting macros, and TopMetal2 outside the
# chip's strap lanes.
final: $(ROUTE_ODB)
	$(call start_stage,final,route,5_route)
	cp $(call stage_results,place)/scan_chains.txt $(FINAL_RESULTS)/
	$(ORFS) WORK_HOME=$(call stage_work,final) FILL_CONFIG=$(CURDIR)/flow/fill.json \
	    PRE_DENSITY_FILL_TCL=$(CURDIR)/flow/final_prepare.tcl do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(PYTHON_EXE) flow/fill_gds.py $(FINAL_RESULTS)/6_1_merged.gds $(FINAL_RESULTS)/6_final.gds \
	    > $(FLOW_BUILD)/final/logs/ihp-sg13g2/mpe/base/6_2_fill_gds.log
	$(ORFS) WORK_HOME=$(call stage_work,final) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=6_3_extract \
	    EXTRACT_ODB=6_final.odb EXTRACT_SDC=6_final.sdc

$(FINAL_ODB):
	$(MAKE) final

# HAND-OFF VIEWS
# Each corner's Liberty and SPEF come from a session with only that corner loaded.
HANDOFF_DIR := $(abspath build/handoff)
HANDOFF_RUN = $(ORFS) WORK_HOME=$(call stage_work,final) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl HANDOFF_DIR=$(HANDOFF_DIR)

handoff: $(FINAL_ODB)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_RUN) CORNERS=slow HANDOFF_STEP=model RUN_LOG_NAME_STEM=handoff_model_slow
	$(HANDOFF_RUN) CORNERS=fast HANDOFF_STEP=model RUN_LOG_NAME_STEM=handoff_model_fast
	for mode in func shift bist; do \
	    $(HANDOFF_RUN) CORNERS=slow HANDOFF_STEP=sdc HANDOFF_MODE=$$mode RUN_LOG_NAME_STEM=handoff_sdc_$$mode || exit 1; \
	done
	cp $(FINAL_RESULTS)/6_final.gds $(HANDOFF_DIR)/mpe.gds
	cp $(FINAL_RESULTS)/scan_chains.txt $(HANDOFF_DIR)/mpe_scan_chains.txt

# SIGN-OFF
# The whole flow from an empty build folder, sign-off, then the project's own
# checks. Every step runs to the end, and the target fails if any of them failed.
signoff:
	rm -rf $(FLOW_BUILD)
	$(MAKE) final
	status=0; \
	$(MAKE) handoff || status=1; \
	$(SIGNOFF) run signoff/mpe.toml --record --out build/signoff/mpe || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status
