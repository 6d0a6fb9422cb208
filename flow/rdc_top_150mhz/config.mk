LANE_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)/build/150mhz/rdc_lane
include $(dir $(lastword $(MAKEFILE_LIST)))../rdc_top/config.mk

# 150 MHZ GRADE
# Release 1.0's floorplan, grid, trunk and scan, over the grade's lane.
export VERILOG_FILES = $(PROJECT_DIR)/build/150mhz/rdc_top/synth.v
export SDC_FILE      = $(PROJECT_DIR)/constraints/rdc_top_150mhz_func.sdc
export TIMING_SDC    = $(PROJECT_DIR)/constraints/rdc_top_150mhz_func.sdc
