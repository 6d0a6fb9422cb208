include $(dir $(lastword $(MAKEFILE_LIST)))../rdc_lane/config.mk

# 150 MHZ GRADE
# Release 1.0's floorplan, pins, SRAMs, grid and scan, on the grade's own netlist and constraints.
export VERILOG_FILES = $(PROJECT_DIR)/build/150mhz/rdc_lane/synth.v
export SDC_FILE      = $(PROJECT_DIR)/constraints/rdc_lane_150mhz_func.sdc
export TIMING_SDC    = $(PROJECT_DIR)/constraints/rdc_lane_150mhz_func.sdc

# CLOCK TREE
# The SRAMs leave the clock net for the tree and join the leaf of their output registers after it.
export PRE_CTS_TCL  = $(PROJECT_DIR)/flow/scripts/sram_clock_detach.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/sram_clock_attach.tcl
