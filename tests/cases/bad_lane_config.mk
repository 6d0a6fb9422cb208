PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM        := RM_IHPSG13_1P_256x32_c2_bm_bist

# DESIGN
export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = rdc_lane
export DESIGN_NICKNAME = rdc_lane
export VERILOG_FILES   = $(PROJECT_DIR)/build/rdc_lane/synth.v
export SDC_FILE        = $(PROJECT_DIR)/constraints/rdc_lane_func.sdc

# CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM).gds

# FLOORPLAN
# A lane whose outline follows the synthesis, which the outline rule refuses.
export CORE_UTILIZATION      = 52
export CORE_ASPECT_RATIO     = 0.5
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL         = $(PROJECT_DIR)/flow/scripts/lane_pins.tcl
export POST_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(PROJECT_DIR)/flow/scripts/lane_macros.tcl
export MACRO_PLACE_HALO      = 20 20
export TAPCELL_TCL           = $(PROJECT_DIR)/flow/scripts/rows.tcl
export PDN_TCL               = $(PROJECT_DIR)/flow/scripts/lane_pdn.tcl
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5

# PLACEMENT
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export POST_RESIZE_TCL       = $(PROJECT_DIR)/flow/scripts/place_repair.tcl
export HOLD_SLACK_MARGIN     = 0.1
export SKIP_REPORT_METRICS   = 1

# CLOCK TREE
# Repair waits for the hook, which reads the constraints again once the tree stands.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
# The lane's clock pin drives a buffer at the pin, which alone loads the top's branch.
export ROOT_BUFFER_PORTS      = clk
export TIMING_SDC             = $(PROJECT_DIR)/constraints/rdc_lane_func.sdc
export GRADE_DIR              = $(PROJECT_DIR)/build/grade

# ROUTING
export MAKE_TRACKS          = $(PROJECT_DIR)/flow/scripts/tracks.tcl
export FASTROUTE_TCL        = $(PROJECT_DIR)/flow/scripts/fastroute.tcl
# The lane's rows are full, so Metal2 is held back by 65% for pin access.
export METAL2_ADJUSTMENT    = 0.65
export TRUNK_LAYERS         = Metal4-Metal5
export UPPER_ROUTING_LAYERS = Metal4 Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/trunk_routing.tcl

# FINISH
# Decap cells break the kit's rule M1.b, so the rows are closed with plain fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
