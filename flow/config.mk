PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export DESIGN_NAME = aude_pct
export DESIGN_NICKNAME = aude_pct
export PLATFORM = ihp-sg13g2

# libraries and corners
# the stock flow repairs one corner, so both are loaded and the SRAM views come with each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# repeatable runs
export NUM_CORES = 6
export OR_SEED = 17
export SYNTH_REPEATABLE_BUILD = 1

# synthesis
# ABC maps for delay with its area script here, and the flow's own mapping makes the generic ABC pass redundant
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
# the flow unsets SDC_FILE after synthesis, and the checks read the project's SDC again under this name
export AUDE_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 8333
export ABC_AREA = 1
export SYNTH_ARGS = -noabc

# floorplan
# floorplan.tcl sizes the outline again from the area with scan flops; this first outline only holds the netlist
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.667
export CORE_MARGIN = 15
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# scan replacement
# floorplan.tcl runs it after sizing the outline and ahead of the grid
export SCAN_TCL = $(PROJECT_DIR)/flow/scan.tcl

# macro and pin placement
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PIN_LAYER_HORIZONTAL = $(IO_PLACER_H)
export PIN_LAYER_VERTICAL = $(IO_PLACER_V)

# power grid
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/checks.tcl

# global placement
# timing and routability drive placement with the scan flops in place; the chains are stitched after it
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place.tcl

# detailed placement, with setup repair on the legal placement
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/detail_place.tcl

# timing repair
# the platform resizes only within a footprint, which keeps every repair buffer at sg13g2_buf_1 and gave fanout
# trees of twenty buf_1 stages on scan_en and the reset (run r04); repair may size across footprints here
export MATCH_CELL_FOOTPRINT = 0

# clock tree, for the later stages
# hold is repaired 50 ps past zero to leave room for the difference between the flow's parasitics and extraction
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
export CTS_CLUSTER_SIZE = 8
# repeaters of the top levels every 200 um: at 100 um (run r07) the core tree had 22 sg13g2_buf_16 stages of about
# 0.12 ns each, most of them driving under 60 fF, and 3.7 ns of insertion delay at the slow corner
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed routing
# fill follows the router and its antenna repair, which needs free sites for its diodes; the kit's decap cells are
# left out of the fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
