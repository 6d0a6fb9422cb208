# 150 MHZ GRADE
# Revision 1 (the ECO's patched copy of the sources) closed again from synthesis at a 6.66 ns clk, with release 1.0's
# stages and scripts, in a build folder of its own. The Makefile runs this file with make -f after the patched copy
# is made, so that no stage of the releases can be made from here.
LANE := build/150mhz/rdc_lane
TOP  := build/150mhz/rdc_top
LANE_DESIGN := rdc_lane_150mhz
TOP_DESIGN  := rdc_top_150mhz
LANE_FLOW   := rdc_lane_150mhz
TOP_FLOW    := rdc_top_150mhz
LANE_CONFIG := flow/rdc_lane/config.mk flow/rdc_lane_150mhz/config.mk
TOP_CONFIG  := flow/rdc_top/config.mk flow/rdc_top_150mhz/config.mk
LANE_SDC    := constraints/rdc_lane_150mhz_func.sdc
TOP_SDC     := constraints/rdc_top_150mhz_func.sdc
LANE_SDC_INPUTS := $(LANE_SDC) constraints/rdc_150mhz.sdc
TOP_SDC_INPUTS  := $(TOP_SDC) constraints/rdc_150mhz.sdc
LANE_CTS_HOOKS  := flow/scripts/sram_clock_detach.tcl flow/scripts/sram_clock_attach.tcl
LANE_PICTURE := doc/images/rdc_lane_150mhz.png
TOP_PICTURE  := doc/images/rdc_top_150mhz.png
POWER_TOML   := signoff/rdc_top_150mhz.power.toml

include flow/flow.mk

# NAMED ENDPOINTS FIRST
# The named endpoints are reported from the first synthesis before the floorplan is made, and from placement before
# the tree is built.
$(LANE)/floorplan.odb: | $(LANE)/named_synth.txt
$(LANE)/cts.odb: | $(LANE)/named_placed.txt
$(TOP)/floorplan.odb: | $(TOP)/named_synth.txt
$(TOP)/cts.odb: | $(TOP)/named_placed.txt
