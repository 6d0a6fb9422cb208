include $(dir $(lastword $(MAKEFILE_LIST)))../rdc_lane_150mhz/config.mk

# PRODUCTION BASE
# The 150 MHz grade's floorplan, stages and scripts, with spare cells, on the base's own netlist.
export VERILOG_FILES = $(PROJECT_DIR)/build/base/rdc_lane/synth.v

# SPARE CELLS
# Groups of spare cells go in after global placement, ahead of the scan stitching, which threads their flops into the
# chains. No cell of the lane's own logic may lie more than 200 um from a group; the grid is chosen 15 um inside that.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/spare_cells.tcl
export SPARE_STITCH          = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export SPARE_LEVEL           = lane
export SPARE_REACH           = 200
export SPARE_MARGIN          = 15
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/spare_hold.tcl
