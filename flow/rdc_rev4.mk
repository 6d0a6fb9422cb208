# REVISION 4
# Revision 4 closed from synthesis with the production base's floorplan, stages, scripts and spare cells, in a build
# folder of its own. The same databases are signed off at 6.66 ns under the grade's limits and at 7.35 ns under the
# mission's. The Makefile runs this file with make -f after the patched copy is made, so that no stage of an earlier
# release can be made from here.
LANE := build/rev4/rdc_lane
TOP  := build/rev4/rdc_top
LANE_DESIGN := rdc_lane_150mhz_rev4
TOP_DESIGN  := rdc_top_150mhz_rev4
LANE_FLOW   := rdc_lane_rev4
TOP_FLOW    := rdc_top_rev4
LANE_CONFIG := flow/rdc_lane/config.mk flow/rdc_lane_150mhz/config.mk flow/rdc_lane_base/config.mk flow/rdc_lane_rev4/config.mk
TOP_CONFIG  := flow/rdc_top/config.mk flow/rdc_top_150mhz/config.mk flow/rdc_top_base/config.mk flow/rdc_top_rev4/config.mk
LANE_SDC    := constraints/rdc_lane_150mhz_func.sdc
TOP_SDC     := constraints/rdc_top_150mhz_func.sdc
LANE_SDC_INPUTS  := $(LANE_SDC) constraints/rdc_150mhz.sdc
TOP_SDC_INPUTS   := $(TOP_SDC) constraints/rdc_150mhz.sdc
LANE_CTS_HOOKS   := flow/scripts/sram_clock_detach.tcl flow/scripts/sram_clock_attach.tcl
LANE_PLACE_HOOKS := flow/scripts/spare_cells.tcl flow/scripts/spare_hold.tcl
TOP_PLACE_HOOKS  := flow/scripts/spare_cells.tcl flow/scripts/spare_hold.tcl
LANE_PICTURE := doc/images/rdc_lane_rev4.png
TOP_PICTURE  := doc/images/rdc_top_rev4.png
POWER_TOML   := signoff/rdc_top_rev4.power.toml
# The top's test-mode net to lane 0 left six pins 0.06 ns over the slew limit at sign-off's slow corner after routing
# (run 33), where the router's own timing saw none, so the top's ECO gives its driver a stronger cell.
TOP_ECO_SIZES := flow/rdc_top_rev4/eco_sizes.txt

include flow/flow.mk

# NAMED ENDPOINTS FIRST
$(LANE)/floorplan.odb: | $(LANE)/named_synth.txt
$(LANE)/cts.odb: | $(LANE)/named_placed.txt
$(TOP)/floorplan.odb: | $(TOP)/named_synth.txt
$(TOP)/cts.odb: | $(TOP)/named_placed.txt

# SPARE PICTURES
SPARE_PICTURES := doc/images/rdc_lane_rev4_spares.png doc/images/rdc_top_rev4_spares.png
pictures: $(SPARE_PICTURES)

doc/images/rdc_lane_rev4_spares.png: $(LANE)/final.def checks/spare_picture.py
	python3 checks/spare_picture.py --def $< --width 520 --png $@

doc/images/rdc_top_rev4_spares.png: $(TOP)/final.def $(LANE)/rdc_lane.lef checks/spare_picture.py
	python3 checks/spare_picture.py --def $< --lef $(LANE)/rdc_lane.lef --width 460 --png $@
