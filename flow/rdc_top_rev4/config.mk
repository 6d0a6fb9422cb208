LANE_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)/build/rev4/rdc_lane
include $(dir $(lastword $(MAKEFILE_LIST)))../rdc_top_base/config.mk

# REVISION 4
# The base's floorplan, grid, trunk, scan and spare cells on revision 4's own netlist, over revision 4's lane.
export VERILOG_FILES = $(PROJECT_DIR)/build/rev4/rdc_top/synth.v

# The pclk root buffer keeps its place straight across from the pin: in revision 4's first layout the legalizer moved
# it 5.3 um west, past the trunk rule's pin access (run 33).
export ROOT_BUFFER_FIRM = 1
