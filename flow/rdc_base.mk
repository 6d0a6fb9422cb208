# PRODUCTION BASE
# Revision 1 closed again from synthesis at a 6.66 ns clk with the 150 MHz grade's stages and scripts, spare cells added
# after global placement at both levels, in a build folder of its own. The same databases are signed off at 6.66 ns
# under the grade's limits and at 7.35 ns under the mission's. The Makefile runs this file with make -f after the
# patched copy is made, so that no stage of the releases or of the grade can be made from here.
LANE := build/base/rdc_lane
TOP  := build/base/rdc_top
LANE_DESIGN := rdc_lane_150mhz_base
TOP_DESIGN  := rdc_top_150mhz_base
LANE_FLOW   := rdc_lane_base
TOP_FLOW    := rdc_top_base
LANE_CONFIG := flow/rdc_lane/config.mk flow/rdc_lane_150mhz/config.mk flow/rdc_lane_base/config.mk
TOP_CONFIG  := flow/rdc_top/config.mk flow/rdc_top_150mhz/config.mk flow/rdc_top_base/config.mk
LANE_SDC    := constraints/rdc_lane_150mhz_func.sdc
TOP_SDC     := constraints/rdc_top_150mhz_func.sdc
LANE_SDC_INPUTS  := $(LANE_SDC) constraints/rdc_150mhz.sdc
TOP_SDC_INPUTS   := $(TOP_SDC) constraints/rdc_150mhz.sdc
LANE_CTS_HOOKS   := flow/scripts/sram_clock_detach.tcl flow/scripts/sram_clock_attach.tcl
LANE_PLACE_HOOKS := flow/scripts/spare_cells.tcl flow/scripts/spare_hold.tcl
TOP_PLACE_HOOKS  := flow/scripts/spare_cells.tcl flow/scripts/spare_hold.tcl
LANE_PICTURE := doc/images/rdc_lane_base.png
TOP_PICTURE  := doc/images/rdc_top_base.png
POWER_TOML   := signoff/rdc_top_base.power.toml

include flow/flow.mk

# NAMED ENDPOINTS FIRST
# The named endpoints are reported from the first synthesis before the floorplan is made, and from placement before
# the tree is built.
$(LANE)/floorplan.odb: | $(LANE)/named_synth.txt
$(LANE)/cts.odb: | $(LANE)/named_placed.txt
$(TOP)/floorplan.odb: | $(TOP)/named_synth.txt
$(TOP)/cts.odb: | $(TOP)/named_placed.txt

# SPARE PICTURES
# The spare groups drawn over the macros and the level's own cells, for the integration notes.
SPARE_PICTURES := doc/images/rdc_lane_base_spares.png doc/images/rdc_top_base_spares.png
pictures: $(SPARE_PICTURES)

doc/images/rdc_lane_base_spares.png: $(LANE)/final.def checks/spare_picture.py
	python3 checks/spare_picture.py --def $< --width 520 --png $@

doc/images/rdc_top_base_spares.png: $(TOP)/final.def $(LANE)/rdc_lane.lef checks/spare_picture.py
	python3 checks/spare_picture.py --def $< --lef $(LANE)/rdc_lane.lef --width 460 --png $@
