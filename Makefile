# MPE block: RTL checks, flow and sign-off

SIGNOFF ?= signoff
CONFIG := signoff/mpe.toml
BUILD := build
JOBS ?= 8

.PHONY: all check bench mutants coverage picture picture-routed ci clean layer-rc

all: bench

# FUNCTION

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(JOBS) --out $(BUILD)/signoff-mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(BUILD)/signoff-coverage

# FLOW

include flow/flow.mk
include scripts/checks.mk

# README PICTURE
# doc/images/mpe_placed.png is made by this target from the placed database.

PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PICTURE_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
    $(PLATFORM_LEF)/RM_IHPSG13_1P_64x64_c2_bm_bist.lef $(PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

picture: $(PLACE_ODB)
	PICTURE_ODB=$(PLACE_ODB) PICTURE_DEF=$(BUILD)/placed.def openroad -no_splash -exit scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/placed.def doc/images/mpe_placed.png $(PICTURE_LEFS)

# doc/images/mpe_routed.png is the final report's routing image of the flow,
# scaled down to 480 pixels wide with ImageMagick.
picture-routed: $(FINAL_ODB)
	convert $(subst /results/,/reports/,$(FINAL_RESULTS))/final_routing.webp.png -resize 480x -colors 64 doc/images/mpe_routed.png

# CI
# The landing check: function checks, then the flow through placement and the
# checks of the placed database.

# The function checks and the flow share nothing, so they run side by side.
.PHONY: check-function check-layout

check:
	$(MAKE) -j 2 --output-sync=target check-function check-layout

check-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants,faults -j $(JOBS) --out $(BUILD)/signoff-check

check-layout:
	$(MAKE) place
	$(SIGNOFF) run $(CONFIG) --early $(PLACE_ODB) --out $(BUILD)/signoff-early
	$(MAKE) check-floorplan

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/signoff-* $(BUILD)/flow

# LAYER PARASITICS
# flow/layer_rc.tcl fits the flow's wire RC per layer and corner to the SPEF
# that a sign-off run extracted from a routed layout of the flow.
LAYER_RC_SIGNOFF ?= build/signoff-s5
LAYER_RC_SOURCE ?= the routed layout of F9 and the SPEF that sign-off extracted from it in S5

layer-rc: $(FINAL_ODB)
	PICTURE_ODB=$(FINAL_ODB) PICTURE_DEF=$(BUILD)/layer_rc.def openroad -no_splash -exit scripts/write_def.tcl
	$(PYTHON_EXE) scripts/fit_layer_rc.py "$(LAYER_RC_SOURCE)" $(BUILD)/layer_rc.def flow/layer_rc.tcl \
	    slow=$(LAYER_RC_SIGNOFF)/parasitics/slow_1p08V_125C.spef fast=$(LAYER_RC_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
