export DESIGN_NAME = mpe
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
DESIGN_JSON ?= $(PROJECT_DIR)/design.json

# SOURCES AND CONSTRAINTS
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
ifeq ($(strip $(DESIGN_FILES)),)
  $(error no RTL file list in $(DESIGN_JSON))
endif
export VERILOG_FILES = $(addprefix $(dir $(DESIGN_JSON)),$(DESIGN_FILES))

# The SDC sources its shared parts by paths from the project root, which is where the flow runs.
export SDC_FILE = $(PROJECT_DIR)/constraints/mpe_flow.sdc

# MACROS AND CORNERS
# The macros' views come from the PDK. The platform's copy of their Liberty
# gives A_DOUT a maximum capacitance of 6.4e-14 in pF, which stops placement.
SRAM_MASTERS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)
export ADDITIONAL_GDS = $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)
export ADDITIONAL_LIBS = $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(master)_slow_1p08V_125C.lib)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(master)_fast_1p32V_m55C.lib)

# Synthesis maps against the slow corner, where setup is closed.
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7272
export REMOVE_ABC_BUFFERS = 1
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
# Wire RC of each layer and corner, fitted to sign-off's extraction of a
# routed layout (make layer-rc). The platform's RC gives Metal5 0.086 fF/um;
# sign-off extracted 0.22 on F9, so nets that cross the macro column on
# Metal5 read half their load in the flow (S5: an xnor2_1 drove 331 fF
# across the column, 3.1 ns, where global route had estimated far less).
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export SKIP_REPAIR_TIE_FANOUT = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl

# PLACEMENT
# Target density of global placement, derived in the specification
# (Placement density): the cells fill each band to about 50% at placement,
# and the tree, repair, spares and decap add 7 to 13 points later. With the
# platform's 0.65 the placer packed the CMC into a cluster at 65% in the
# middle of the east band and left the band's ends nearly empty, so repair
# there legalized up to 277 um away (G9). At 0.60 the east band is filled
# from end to end (P19: -0.257 ns); at 0.55 two placements read -0.864 and
# -0.886 ns on deep logic paths (P20, P21), so 0.60 stands.
export PLACE_DENSITY = 0.60
# Scan chains and spare groups go in once global placement has put the flops
# in their places, and the channel regions of the floorplan are released.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_enable.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, at the leaves and along the trunk.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 350
# The macro tree's leaves (SRAM clock pins and clock gates) span at most
# 100 um. Left to itself the builder clustered them up to 1,569 um across:
# one leaf drove SRAMs in two channels, which the channel exits then moved
# to the column's edge (u_cmc.u_hist6 clocked 3.115 ns after the port on
# F10E5), and CMC gates standing side by side were fed from leaves 0.46 ns
# apart. CTS_ARGS replaces the two settings above, so they are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
    -sink_clustering_size $(CTS_CLUSTER_SIZE) -macro_clustering_size 4 -macro_clustering_max_diameter 100
# The core clock's top levels, down to a tap at each channel mouth and a tap
# for each band row, are built in the bands by clock_trunk.tcl, and the tree
# builder runs only on the tap nets, the gated nets and the ring clock. Built
# whole, its trunk ran straight through the macro column, and the channel
# exits then moved 141 of its drivers to the band mouths.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export MPE_FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
# The stock repair after global routing ends with an incremental route that
# stops on the overflow the macro column leaves, so flow/global_route.tcl
# repairs with global-route parasitics itself; the stock repair is off.
export SKIP_INCREMENTAL_REPAIR = 1
# Bound of the setup repair with global-route parasitics (iterations).
export MPE_GRT_SETUP_ITERATIONS = 1000
# The macro column blocks Metal2 and Metal4 over 784 um, so a net between two
# channels must detour round the column's end, and the router does not find
# all those detours. It keeps its result with the overflow left, which the
# congestion report shows.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
# Antennas are repaired after detailed routing (flow/route_eco.tcl), not at
# global routing.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route.tcl
# Detailed routing stops after ten rounds. In G6 the markers fell from
# 37,888 to one by the fourth, and the later rounds only circled that one.
# Each antenna round after it would reroute the whole block for another
# hour, so the stage after the router (route_eco.tcl) reroutes the nets of
# any marker left and repairs antennas on the routed wires.
export DETAILED_ROUTE_END_ITERATION = 10
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Decap is placed before detailed routing, so only plain fill cells come after it.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# FINISHING
# Metal fill for Metal1 to TopMetal1 from flow/fill.json, which the final
# target passes on the command line, because the platform sets FILL_CONFIG
# after this file. TopMetal2 gets its fill in the stream.
export USE_FILL = 1
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scan_trace.tcl
