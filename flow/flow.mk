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
