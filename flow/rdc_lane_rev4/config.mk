include $(dir $(lastword $(MAKEFILE_LIST)))../rdc_lane_base/config.mk

# REVISION 4
# The base's floorplan, stages, scripts and spare cells on revision 4's own netlist.
export VERILOG_FILES = $(PROJECT_DIR)/build/rev4/rdc_lane/synth.v
