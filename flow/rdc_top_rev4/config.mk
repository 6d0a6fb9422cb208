LANE_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)/build/rev4/rdc_lane
include $(dir $(lastword $(MAKEFILE_LIST)))../rdc_top_base/config.mk

# REVISION 4
# The base's floorplan, grid, trunk, scan and spare cells on revision 4's own netlist, over revision 4's lane.
export VERILOG_FILES = $(PROJECT_DIR)/build/rev4/rdc_top/synth.v
