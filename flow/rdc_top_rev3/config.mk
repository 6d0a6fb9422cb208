LANE_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)/build/rev3/rdc_lane
include $(dir $(lastword $(MAKEFILE_LIST)))../rdc_top_base/config.mk

# REVISION 3
# The base's floorplan, grid, trunk, scan and spare cells on revision 3's own netlist, over revision 3's lane.
export VERILOG_FILES = $(PROJECT_DIR)/build/rev3/rdc_top/synth.v
