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

# The route stage is a chain of saved databases, so that a run that stops
# resumes from the last one saved: detailed routing (5_2_route_drt), the
# route ECO of leftover markers and antennas (5_2_route_eco), then eight
# rounds of timing ECO on the parasitics that sign-off extracts
# (flow/extract.tcl), each keeping its result under its own name
# (5_2_route_eco1 to 7; round 8 writes 5_2_route). The rounds: repair with sizing and buffers; removal of
# the resizer's buffer chains and repair by sizing; buffers at clock and
# macro pins whose routed slew is high, and a delayed clock at each register
# that still misses setup while its own paths have time to spare; buffers
# after drivers over their capacitance limit, then round 3's steps again;
# round 5 reads the port references on the extracted parasitics, as
# sign-off does, and buffers drivers within 5% of their capacitance limit;
# round 6 steps up the drivers of pins within 5% of their slew limit and
# moves each BIST collar's compare gates next to its capture registers and
# fail flip-flop (flow/collar_cones.tcl); round 7 takes round 5's steps and
# the slew drivers again on the wires that round 6 lengthened; round 8
# buffers the drivers still within 5% of their capacitance or slew limit on
# round 7's wires and repairs timing only if that made a miss.
ROUTE_RESULTS := $(call stage_results,route)
ROUTE_DRT_ODB := $(ROUTE_RESULTS)/5_2_route_drt.odb
ROUTE_ECO_ODB := $(ROUTE_RESULTS)/5_2_route_eco.odb
ROUTE_ROUND8_ODB := $(ROUTE_RESULTS)/5_2_route.odb
eco_round_odb = $(ROUTE_RESULTS)/5_2_route_eco$(1).odb
ROUTE_RUN = $(ORFS) WORK_HOME=$(call stage_work,route) run

# A fresh route stage from the global route.
route: $(GRT_ODB)
	rm -rf $(FLOW_BUILD)/route
	$(MAKE) $(ROUTE_ODB)

$(ROUTE_DRT_ODB): $(GRT_ODB)
	$(call start_stage,route,grt,5_1_grt)
	$(ORFS) WORK_HOME=$(call stage_work,route) do-5_2_route
	mv $(ROUTE_RESULTS)/5_2_route.odb $@

$(ROUTE_ECO_ODB): $(ROUTE_DRT_ODB)
	$(ROUTE_RUN) RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco

$(call eco_round_odb,1): $(ROUTE_ECO_ODB)
	$(ROUTE_RUN) RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_2_extract \
	    EXTRACT_ODB=5_2_route_eco.odb EXTRACT_SDC=5_1_grt.sdc
	$(ROUTE_RUN) RUN_SCRIPT=$(CURDIR)/flow/timing_eco.tcl RUN_LOG_NAME_STEM=5_2_timing_eco
	mv $(ROUTE_RESULTS)/5_2_route.odb $@

# Round $(2) from the database of round $(1).
define timing_eco_round
$(ROUTE_RUN) RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_2_extract_eco$(1) \
    EXTRACT_ODB=5_2_route_eco$(1).odb EXTRACT_SDC=5_1_grt.sdc
$(ROUTE_RUN) RUN_SCRIPT=$(CURDIR)/flow/timing_eco.tcl RUN_LOG_NAME_STEM=5_2_timing_eco$(2) \
    ECO_ROUND=$(2)
endef

$(call eco_round_odb,2): $(call eco_round_odb,1)
	$(call timing_eco_round,1,2)
	mv $(ROUTE_RESULTS)/5_2_route.odb $@

$(call eco_round_odb,3): $(call eco_round_odb,2)
	$(call timing_eco_round,2,3)
	mv $(ROUTE_RESULTS)/5_2_route.odb $@

$(call eco_round_odb,4): $(call eco_round_odb,3)
	$(call timing_eco_round,3,4)
	mv $(ROUTE_RESULTS)/5_2_route.odb $@

$(call eco_round_odb,5): $(call eco_round_odb,4)
	$(call timing_eco_round,4,5)
	mv $(ROUTE_RESULTS)/5_2_route.odb $@

$(call eco_round_odb,6): $(call eco_round_odb,5)
	$(call timing_eco_round,5,6)
	mv $(ROUTE_RESULTS)/5_2_route.odb $@

$(call eco_round_odb,7): $(call eco_round_odb,6)
	$(call timing_eco_round,6,7)
	mv $(ROUTE_RESULTS)/5_2_route.odb $@

$(ROUTE_ROUND8_ODB): $(call eco_round_odb,7)
	$(call timing_eco_round,7,8)

$(ROUTE_ODB): $(ROUTE_ROUND8_ODB)
	$(ORFS) WORK_HOME=$(call stage_work,route) do-5_3_fillcell do-5_route do-5_route.sdc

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
# The whole flow, sign-off, then the project's own checks. Every step runs to
# the end, and the target fails if any of them failed. The flow build holds a
# stamp of the commit, of the uncommitted changes to tracked files other than
# the run records (runs/), and of the thread count (results repeat exactly
# only at one count) that it was built from: with another stamp it is
# emptied first, and with the same one a stopped run resumes from the last
# database that it saved (the flow alone takes longer than one working
# session here). Sign-off and the own checks read the same outputs and run
# side by side.
SIGNOFF_STAMP = $(FLOW_BUILD)/signoff.stamp

signoff:
	stamp="$$(git rev-parse HEAD) $$(git diff HEAD -- . ':(exclude)runs' | sha1sum | cut -d' ' -f1) cores=$(FLOW_CORES)"; \
	if [ "$$(cat $(SIGNOFF_STAMP) 2>/dev/null)" != "$$stamp" ]; then \
	    rm -rf $(FLOW_BUILD) && mkdir -p $(FLOW_BUILD) && echo "$$stamp" > $(SIGNOFF_STAMP); \
	else \
	    echo "make signoff: resuming the flow build of $$stamp"; \
	fi
	$(MAKE) $(FINAL_ODB)
	status=0; \
	$(MAKE) handoff || status=1; \
	$(MAKE) -j 2 --output-sync=target signoff-run own-checks || status=1; \
	exit $$status

.PHONY: signoff-run
signoff-run:
	$(SIGNOFF) run signoff/mpe.toml --record -j $(JOBS) -D flow=$(FLOW_BUILD) --out build/signoff/mpe
