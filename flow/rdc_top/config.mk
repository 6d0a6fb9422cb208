PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_DIR    ?= $(PROJECT_DIR)/build/rdc_lane

# DESIGN
export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = rdc_top
export DESIGN_NICKNAME = rdc_top
export VERILOG_FILES   = $(PROJECT_DIR)/build/rdc_top/synth.v
export SDC_FILE        = $(PROJECT_DIR)/constraints/rdc_top_func.sdc

# CORNERS
# The lane enters by its abstract: LEF and one timing view a corner.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(LANE_DIR)/rdc_lane_slow.lib
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(LANE_DIR)/rdc_lane_fast.lib
export ADDITIONAL_LEFS = $(LANE_DIR)/rdc_lane.lef

# FLOORPLAN
# Four lanes stacked north to south with 20 um channels and a 20 um margin below, a west column of 150 um for the AFE
# registers, an east column of 250 um for sync detection and the merge, and a north strip of 150 um for the APB slave
# and the register bus master. The die follows the lane's abstract.
LANE_SIZE  := $(shell awk '/^ *SIZE/ { print $$2, $$4; exit }' $(LANE_DIR)/rdc_lane.lef 2>/dev/null)
DIE_WIDTH  := $(shell awk 'BEGIN { print 150 + $(word 1,$(LANE_SIZE)) + 250 }')
DIE_HEIGHT := $(shell awk 'BEGIN { print 150 + 4 * $(word 2,$(LANE_SIZE)) + 3 * 20 + 20 }')
export DIE_AREA              = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA             = 4 4 $(shell awk 'BEGIN { print $(DIE_WIDTH) - 4, $(DIE_HEIGHT) - 4 }')
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL         = $(PROJECT_DIR)/flow/scripts/top_floorplan.tcl
export POST_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export MACRO_PLACE_HALO      = 10 20
export TAPCELL_TCL           = $(PROJECT_DIR)/flow/scripts/rows.tcl
export PDN_TCL               = $(PROJECT_DIR)/flow/scripts/top_pdn.tcl
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = TopMetal1

# PLACEMENT
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/top_scan_stitch.tcl
export HOLD_SLACK_MARGIN     = 0.1
export SKIP_REPORT_METRICS   = 1
export POST_RESIZE_TCL       = $(PROJECT_DIR)/flow/scripts/place_repair.tcl

# CLOCK TREE
# Repair waits for the hook, which reads the constraints again once the tree stands.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
# clk runs on a drawn trunk down the west column, and the tree builder builds only the leaves below its taps. pclk
# keeps the builder's tree and gets a buffer at its pin on the north edge.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/scripts/top_clock.tcl
export ROOT_BUFFER_PORTS      = pclk
export TIMING_SDC             = $(PROJECT_DIR)/constraints/rdc_top_func.sdc
export GRADE_DIR              = $(PROJECT_DIR)/build/grade

# ROUTING
export MAKE_TRACKS          = $(PROJECT_DIR)/flow/scripts/tracks.tcl
export FASTROUTE_TCL        = $(PROJECT_DIR)/flow/scripts/fastroute.tcl
# The top's rows are sparse (about a third of the east column is cells, a twentieth of the west), so Metal2 is
# held back by 50% rather than the lane's 65%. At 65% the global route ended with 223 Metal2 edges in the east
# column one track over the held-back capacity, each with free tracks.
export METAL2_ADJUSTMENT    = 0.5
export TRUNK_LAYERS         = Metal4-Metal5
export UPPER_ROUTING_LAYERS = Metal4 Metal5 TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/top_pre_route.tcl

# FINISH
# Decap cells break the kit's rule M1.b, so the rows are closed with plain fill. The lanes' own layout comes from
# their routed GDS.
export FILL_CELLS     = sg13g2_fill_1 sg13g2_fill_2
export ADDITIONAL_GDS = $(LANE_DIR)/final.gds
