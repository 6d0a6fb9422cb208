LANE_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)/build/base/rdc_lane
include $(dir $(lastword $(MAKEFILE_LIST)))../rdc_top_150mhz/config.mk

# PRODUCTION BASE
# The 150 MHz grade's floorplan, grid, trunk and scan, with spare cells, over the base's lane.
export VERILOG_FILES = $(PROJECT_DIR)/build/base/rdc_top/synth.v

# SPARE CELLS
# Groups of spare cells go in after global placement, ahead of the scan stitching, which threads their flops into the
# chains. No cell of the top's own logic may lie more than 200 um from a group; the grid is chosen 15 um inside that.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/spare_cells.tcl
export SPARE_STITCH          = $(PROJECT_DIR)/flow/scripts/top_scan_stitch.tcl
export SPARE_LEVEL           = top
export SPARE_REACH           = 200
export SPARE_MARGIN          = 15
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/spare_hold.tcl
