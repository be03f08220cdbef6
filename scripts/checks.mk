CHECKS_BUILD ?= build/checks
FINAL_RESULTS ?= $(FLOW_BUILD)/final/results/ihp-sg13g2/mpe/base
FINAL_ODB ?= $(FINAL_RESULTS)/6_final.odb
FINAL_GDS ?= $(FINAL_RESULTS)/6_final.gds
FINAL_NETLIST ?= $(FINAL_RESULTS)/6_final.v
SCAN_CHAINS ?= $(FINAL_RESULTS)/scan_chains.txt
SYNTH_NETLIST ?= $(FLOW_BUILD)/synth/results/ihp-sg13g2/mpe/base/1_2_yosys.v
FLOORPLAN_ODB ?= $(FLOW_BUILD)/floorplan/results/ihp-sg13g2/mpe/base/2_floorplan.odb

OPENROAD_BATCH := openroad -no_splash -exit
PYTHON_EXE ?= python3
LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

OWN_CHECKS := utilization decap spares topmetal2 nwell clock-tree four-state scan-shift handoff

.PHONY: own-checks own-checks-selftest $(addprefix check-,$(OWN_CHECKS))

own-checks:
	@mkdir -p $(CHECKS_BUILD)
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check > $(CHECKS_BUILD)/$$check.log 2>&1; then \
	        echo "PASS $$check"; \
	    else \
	        echo "FAIL $$check ($(CHECKS_BUILD)/$$check.log)"; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed

# LAYOUT CHECKS
check-utilization:
	@status=0; \
	CHECK_ODB=$(FLOORPLAN_ODB) REFERENCE_ODB= $(OPENROAD_BATCH) scripts/check_utilization.tcl || status=1; \
	CHECK_ODB=$(FINAL_ODB) REFERENCE_ODB=$(FLOORPLAN_ODB) $(OPENROAD_BATCH) scripts/check_utilization.tcl || status=1; \
	exit $$status

check-decap:
	CHECK_ODB=$(FINAL_ODB) $(OPENROAD_BATCH) scripts/check_decap.tcl

check-spares:
	CHECK_ODB=$(FINAL_ODB) $(OPENROAD_BATCH) scripts/check_spares.tcl

check-topmetal2:
	$(PYTHON_EXE) scripts/check_topmetal2.py $(FINAL_GDS) $(LAYER_PROPERTIES)

# The kit's NWell rules on the whole stream stand in for sign-off's NW.b1,
# which reads the SRAMs as black boxes (signoff/pending).
check-nwell:
	$(PYTHON_EXE) scripts/check_nwell.py $(FINAL_GDS) $(abspath $(CHECKS_BUILD))/nwell

# CLOCK TREE
# One session for each mode and corner, each with only its corner loaded,
# on the final layout with that corner's parasitics as sign-off extracts
# them (flow/extract.tcl in the final stage: 6_final_slow.spef, 6_final_fast.spef).
final_spef = $(FINAL_RESULTS)/6_final_$(1).spef
CLOCK_MODES := func shift bist
CLOCK_CORNERS := slow fast
# $(call clock_tree,odb,sdc,spef,corner,report) runs the check once.
clock_tree = $(ORFS) WORK_HOME=$(abspath $(CHECKS_BUILD))/clock_tree_work run \
    RUN_SCRIPT=$(CURDIR)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=$(notdir $(5)) CORNERS=$(4) \
    CHECK_ODB=$(abspath $(1)) CHECK_SDC=$(CURDIR)/$(2) CHECK_SPEF=$(3) CHECK_CORNER=$(4) CHECK_REPORT=$(abspath $(5)).rpt

check-clock-tree:
	@mkdir -p $(CHECKS_BUILD)/clock_tree
	@$(call need,$(FINAL_ODB)) $(foreach corner,$(CLOCK_CORNERS),&& $(call need,$(call final_spef,$(corner))))
	@status=0; \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	    $(call clock_tree,$(FINAL_ODB),constraints/mpe_$$mode.sdc,$(abspath $(call final_spef,$$corner)),$$corner,$(CHECKS_BUILD)/clock_tree/$${mode}_$$corner) \
	        > $(CHECKS_BUILD)/clock_tree/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E '^(clock|MISS|Clock tree check)' $(CHECKS_BUILD)/clock_tree/$${mode}_$$corner.log \
	        || { echo "$$mode $$corner: no result, see $(CHECKS_BUILD)/clock_tree/$${mode}_$$corner.log"; status=1; }; \
	done; done; \
	exit $$status

# HAND-OFF VIEWS
# The views in $(HANDOFF_DIR) against the final layout. Every OpenROAD session
# loads one corner at most, since with several loaded a fast model gets slow
# delays.
HANDOFF_CHECK := $(CHECKS_BUILD)/handoff
HANDOFF_MODES := func shift bist
HANDOFF_CORNERS := slow fast
# $(call handoff_session,views,work,name,variables) runs one session, logged in the work folder.
handoff_session = $(ORFS) WORK_HOME=$(abspath $(2))/orfs run RUN_SCRIPT=$(CURDIR)/scripts/check_handoff.tcl \
    RUN_LOG_NAME_STEM=$(3) HANDOFF_DIR=$(abspath $(1)) $(4) > $(2)/$(3).log 2>&1 \
    || echo "$(3): the session failed, see $(2)/$(3).log"
# $(call handoff_sdc,views,work,mode) loads one mode's SDC on the hand-off netlist and lists the netlist's ports.
handoff_sdc = $(call handoff_session,$(1),$(2),sdc_$(3), \
    CHECK_STEP=sdc CHECK_MODE=$(3) CORNERS=slow CHECK_OUT=$(abspath $(2))/sdc_$(3).txt)
# $(call handoff_abstract,views,work) holds the LEF to the final stream and the netlist's ports.
handoff_abstract = $(call handoff_session,$(1),$(2),abstract, \
    CHECK_STEP=abstract CHECK_OUT=$(abspath $(2))/abstract.txt); \
    $(PYTHON_EXE) scripts/check_handoff.py abstract $(2)/abstract.txt $(2)/sdc_func.txt $(FINAL_GDS) \
        $(LAYER_PROPERTIES) $(1)/mpe_pins.txt
# $(call handoff_timing,views,work,corner) holds one corner's Liberty model to the block's own port timing.
handoff_timing = $(call handoff_session,$(1),$(2),block_$(3),CHECK_STEP=block CORNERS=$(3) \
        CHECK_CORNER=$(3) CHECK_OUT=$(abspath $(2))/block_$(3).txt); \
    $(call handoff_session,$(1),$(2),model_$(3),CHECK_STEP=model CHECK_CORNER=$(3) \
        CHECK_REFERENCE=$(abspath $(2))/block_$(3).txt CHECK_OUT=$(abspath $(2))/model_$(3).txt); \
    $(PYTHON_EXE) scripts/check_handoff.py timing $(3) $(1)/mpe_$(3).lib $(2)/block_$(3).txt $(2)/model_$(3).txt

check-handoff:
	@rm -rf $(HANDOFF_CHECK)
	@mkdir -p $(HANDOFF_CHECK)
	@status=0; \
	$(PYTHON_EXE) scripts/check_handoff.py files $(HANDOFF_DIR) $(FINAL_RESULTS) || status=1; \
	for mode in $(HANDOFF_MODES); do $(call handoff_sdc,$(HANDOFF_DIR),$(HANDOFF_CHECK),$$mode); done; \
	$(PYTHON_EXE) scripts/check_handoff.py sdc $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK)/sdc_$(mode).txt) || status=1; \
	$(call handoff_abstract,$(HANDOFF_DIR),$(HANDOFF_CHECK)) || status=1; \
	for corner in $(HANDOFF_CORNERS); do $(call handoff_timing,$(HANDOFF_DIR),$(HANDOFF_CHECK),$$corner) || status=1; done; \
	exit $$status

# SIMULATIONS
# The kit's flop and latch models get 0.1 ns on Q. With zero-delay clock
# buffers, Icarus otherwise lets a flop deeper in the clock tree sample the
# new value of the flop before it.
SIM_CELLS := $(CHECKS_BUILD)/models/sg13g2_stdcell.v
SIM_MODELS := $(SIM_CELLS) $(CELL_VERILOG)/sg13g2_udp.v \
    $(SRAM_VERILOG)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

$(SIM_CELLS): $(CELL_VERILOG)/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' $< > $@
	test $$(grep -c 'buf #0.1' $@) -ge 20

# $(call need,file) fails with a message when the file is missing.
need = { test -f $(1) || { echo "missing $(1)"; false; }; }

# $(call simulate,top,run,sources,plusargs) passes when the run prints PASS.
simulate = { rm -f $(2).vvp $(2).log; echo "== $(notdir $(2))"; \
    { iverilog -g2012 -DFUNCTIONAL -o $(2).vvp -s $(1) $(3) $(SIM_MODELS) > $(2).compile.log 2>&1 \
      || { echo "compile failed, see $(2).compile.log"; false; }; } \
    && vvp -n $(2).vvp $(4) > $(2).log 2>&1; \
    tail -n 3 $(2).log; grep -q " PASS" $(2).log; }

check-four-state: $(SIM_CELLS)
	@mkdir -p $(CHECKS_BUILD)/four_state
	@status=0; \
	$(call simulate,four_state_tb,$(CHECKS_BUILD)/four_state/rtl,tests/four_state_tb.sv $(RTL_FILES)) || status=1; \
	$(call need,$(SYNTH_NETLIST)) && \
	    $(call simulate,four_state_tb,$(CHECKS_BUILD)/four_state/synth,tests/four_state_tb.sv $(SYNTH_NETLIST)) || status=1; \
	$(call need,$(FINAL_NETLIST)) && \
	    $(call simulate,four_state_tb,$(CHECKS_BUILD)/four_state/final,tests/four_state_tb.sv $(FINAL_NETLIST)) || status=1; \
	exit $$status

check-scan-shift: $(SIM_CELLS)
	@mkdir -p $(CHECKS_BUILD)/scan_shift
	@rm -f $(CHECKS_BUILD)/scan_shift/lengths.txt
	@$(call need,$(FINAL_NETLIST))
	@status=0; \
	python3 scripts/scan_chains.py $(FINAL_NETLIST) $(SCAN_CHAINS) $(CHECKS_BUILD)/scan_shift/lengths.txt || status=1; \
	$(call simulate,scan_shift_tb,$(CHECKS_BUILD)/scan_shift/final,tests/scan_shift_tb.sv $(FINAL_NETLIST),+lengths=$(CHECKS_BUILD)/scan_shift/lengths.txt) || status=1; \
	exit $$status

# SELF-TEST
# Each check runs on a copy with a planted fault and must fail with the
# expected line. The copies come from the final outputs unless named.
SELFTEST := $(CHECKS_BUILD)/selftest
SELFTEST_FLOORPLAN_ODB ?= $(FLOORPLAN_ODB)
SELFTEST_ODB ?= $(FINAL_ODB)
SELFTEST_GDS ?= $(FINAL_GDS)
SELFTEST_NETLIST ?= $(FINAL_NETLIST)
SELFTEST_CHAINS ?= $(SCAN_CHAINS)

# $(call expect_failure,name,command,line) runs a check on a faulty copy.
expect_failure = if { $(2); } > $(SELFTEST)/$(1).log 2>&1; then \
        echo "FAIL $(1): the check passed a faulty input"; status=1; \
    elif grep -q -E '$(3)' $(SELFTEST)/$(1).log; then \
        echo "PASS $(1): $$(grep -m 1 -E '$(3)' $(SELFTEST)/$(1).log)"; \
    else \
        echo "FAIL $(1): no line matching '$(3)' in $(SELFTEST)/$(1).log"; status=1; \
    fi

# $(call expect_line,name,line) looks for one more line in that log.
expect_line = if grep -q -E '$(2)' $(SELFTEST)/$(1).log; then \
        echo "PASS $(1): $$(grep -m 1 -E '$(2)' $(SELFTEST)/$(1).log)"; \
    else \
        echo "FAIL $(1): no line matching '$(2)' in $(SELFTEST)/$(1).log"; status=1; \
    fi

own-checks-selftest: $(SIM_CELLS)
	@rm -rf $(SELFTEST)
	@mkdir -p $(SELFTEST)
	@status=0; \
	FAULT=macro FAULT_IN=$(SELFTEST_FLOORPLAN_ODB) FAULT_OUT=$(SELFTEST)/floorplan.odb $(OPENROAD_BATCH) scripts/odb_fault.tcl; \
	$(call expect_failure,utilization-floorplan,CHECK_ODB=$(SELFTEST)/floorplan.odb REFERENCE_ODB= $(OPENROAD_BATCH) scripts/check_utilization.tcl,UTILIZATION FAIL: utilization); \
	FAULT=outline FAULT_IN=$(SELFTEST_ODB) FAULT_OUT=$(SELFTEST)/outline.odb $(OPENROAD_BATCH) scripts/odb_fault.tcl; \
	$(call expect_failure,utilization-final,CHECK_ODB=$(SELFTEST)/outline.odb REFERENCE_ODB=$(SELFTEST_FLOORPLAN_ODB) $(OPENROAD_BATCH) scripts/check_utilization.tcl,outline changed); \
	FAULT=decap FAULT_IN=$(SELFTEST_ODB) FAULT_OUT=$(SELFTEST)/decap.odb $(OPENROAD_BATCH) scripts/odb_fault.tcl; \
	$(call expect_failure,decap,CHECK_ODB=$(SELFTEST)/decap.odb $(OPENROAD_BATCH) scripts/check_decap.tcl,DECAP FAIL: [0-9]+ decap cells); \
	FAULT=spares FAULT_IN=$(SELFTEST_ODB) FAULT_OUT=$(SELFTEST)/spares.odb $(OPENROAD_BATCH) scripts/odb_fault.tcl; \
	$(call expect_failure,spares,CHECK_ODB=$(SELFTEST)/spares.odb $(OPENROAD_BATCH) scripts/check_spares.tcl,has 0 inverter); \
	$(call expect_line,spares,is on scan net); \
	$(call expect_line,spares,nand2_[0-9]+/A not on a tie net); \
	$(PYTHON_EXE) scripts/topmetal2_fault.py $(SELFTEST_GDS) $(LAYER_PROPERTIES) $(SELFTEST)/topmetal2.gds; \
	$(call expect_failure,topmetal2,$(PYTHON_EXE) scripts/check_topmetal2.py $(SELFTEST)/topmetal2.gds $(LAYER_PROPERTIES),TOPMETAL2 FAIL: [1-9][0-9]* TM2.bR gaps .* [1-9][0-9]* pieces in the keep-out); \
	$(PYTHON_EXE) scripts/nwell_fault.py $(SELFTEST_GDS) $(SELFTEST)/nwell.gds; \
	$(call expect_failure,nwell,$(PYTHON_EXE) scripts/check_nwell.py $(SELFTEST)/nwell.gds $(abspath $(SELFTEST))/nwell,NWELL FAIL: [0-9]+ markers); \
	FAULT=clock FAULT_IN=$(SELFTEST_ODB) FAULT_OUT=$(SELFTEST)/clock.odb $(OPENROAD_BATCH) scripts/odb_fault.tcl; \
	$(call expect_failure,clock-tree,$(call clock_tree,$(SELFTEST)/clock.odb,constraints/mpe_func.sdc,,slow,$(SELFTEST)/clock_tree),MISS: clock core insertion [0-9.]+ ns over); \
	python3 scripts/netlist_fault.py cut $(SELFTEST_NETLIST) $(SELFTEST)/cut.v ring_sdo; \
	$(call expect_failure,four-state,$(call simulate,four_state_tb,$(SELFTEST)/four_state,tests/four_state_tb.sv $(SELFTEST)/cut.v),FOUR STATE FAIL: [0-9]+ of); \
	$(call expect_line,four_state,ring_sdo is 0*z$$); \
	python3 scripts/netlist_fault.py link $(SELFTEST_NETLIST) $(SELFTEST)/link.v $(SELFTEST_CHAINS) 3; \
	$(call expect_failure,scan-chains,python3 scripts/scan_chains.py $(SELFTEST)/link.v $(SELFTEST_CHAINS) $(SELFTEST)/lengths.txt,MISS: chain 3:); \
	$(call expect_failure,scan-shift,$(call simulate,scan_shift_tb,$(SELFTEST)/scan_shift,tests/scan_shift_tb.sv $(SELFTEST)/link.v,+lengths=$(SELFTEST)/lengths.txt),SCAN SHIFT FAIL: 1 of 20); \
	$(call expect_line,scan_shift,chain 3: [0-9]+ flops. [0-9]+ of); \
	for fault in lef liberty; do \
	    mkdir -p $(SELFTEST)/handoff_$$fault/views; \
	    ln -s $(abspath $(HANDOFF_DIR))/* $(SELFTEST)/handoff_$$fault/views/; \
	done; \
	rm $(SELFTEST)/handoff_lef/views/mpe.lef $(SELFTEST)/handoff_liberty/views/mpe_slow.lib; \
	$(PYTHON_EXE) scripts/handoff_fault.py lef $(HANDOFF_DIR)/mpe.lef $(SELFTEST)/handoff_lef/views/mpe.lef res_ready; \
	$(call handoff_sdc,$(SELFTEST)/handoff_lef/views,$(SELFTEST)/handoff_lef,func); \
	$(call expect_failure,handoff-lef,$(call handoff_abstract,$(SELFTEST)/handoff_lef/views,$(SELFTEST)/handoff_lef),LEF pin res_ready on Metal[0-9] at .* is no labelled pin shape); \
	$(call expect_line,handoff-lef,stream pin res_ready on Metal[0-9] at .* is not in the LEF); \
	$(PYTHON_EXE) scripts/handoff_fault.py liberty $(HANDOFF_DIR)/mpe_slow.lib $(SELFTEST)/handoff_liberty/views/mpe_slow.lib meas_valid; \
	$(call expect_failure,handoff-liberty,$(call handoff_timing,$(SELFTEST)/handoff_liberty/views,$(SELFTEST)/handoff_liberty,slow),slow hold meas_valid clk_core rise: [-0-9.]+ ns in the block, no arc in mpe_slow.lib); \
	exit $$status
