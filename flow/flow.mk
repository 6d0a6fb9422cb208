THREADS := 8
export THREADS

include tools/tools.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM         := RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_CELLS   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW    := $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LEF     := $(SRAM_DIR)/lef/$(SRAM).lef

GRADE := build/grade
LANE  := build/rdc_lane
TOP   := build/rdc_top
LANE_RESULTS := $(LANE)/orfs/results/ihp-sg13g2/rdc_lane/base
TOP_RESULTS  := $(TOP)/orfs/results/ihp-sg13g2/rdc_top/base

# Sources of a level: the design file's list, or every RTL file while it is missing.
design_files = $(or $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null),$(wildcard rtl/*.v))
LANE_FILES := $(call design_files,rdc_lane)
TOP_FILES  := $(call design_files,rdc_top)

# CONTENT STAMPS
# A stage depends on a stamp that holds the sums of its inputs and its settings. The stamp is rewritten only when these
# change, so a stage is redone when its inputs' content changes and never for a file date alone.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Stock flow stages, run from the project root so that the constraints find their grade settings.
orfs = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(2)/orfs NUM_CORES=$(THREADS) $(ORFS_TOOL_VARS)

# $(call write_views,ODB,STEM,SDC): DEF, netlists and the slow corner's timing of a saved stage
write_views = VIEW_ODB=$(1) VIEW_STEM=$(2) VIEW_SDC=$(3) GRADE_ROLE=slow \
	$(call pnr_script,flow/scripts/write_views.tcl,$(2).views.log)

.PHONY: grade lane-synth lane-floorplan lane-global-place lane-place lane-abstract lane-equiv \
	top-synth top-floorplan top-place early-inputs floorplan-check floorplan-check-bad FORCE
FORCE:

# GRADE
grade: $(GRADE)/grade.sdc

$(GRADE)/stamp: FORCE flow/grade.tcl $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(SLOW_CELLS)
	$(call content_stamp,grade)

$(GRADE)/grade.sdc: $(GRADE)/stamp
	tclsh flow/grade.tcl $(GRADE)

# LANE SYNTHESIS
lane-synth: $(LANE)/synth.v

$(LANE)/stamps/synth: FORCE $(LANE_FILES) tools/synth.tcl tools/tools.mk constraints/rdc_lane_func.sdc $(GRADE)/grade.sdc
	$(call content_stamp,$(LANE_FILES))

$(LANE)/synth.v: $(LANE)/stamps/synth
	$(call synthesize,rdc_lane,$(LANE_FILES),constraints/rdc_lane_func.sdc,$(LANE),$(SRAM_SLOW),$(SRAM_LEF),,rst_n)
	@grep -E "cells$$|RM_IHPSG13|sg13g2_s?dfrbp" $(LANE)/reports/synth_cells.txt

# LANE FLOORPLAN
# Pins, SRAMs, cut rows, power grid and the scan flop swap.
lane-floorplan: $(LANE)/floorplan.odb

LANE_FLOORPLAN_INPUTS = $(LANE)/synth.v flow/rdc_lane/config.mk constraints/rdc_lane_func.sdc $(GRADE)/grade.sdc \
	$(addprefix flow/scripts/,lane_pins.tcl scan_swap.tcl lane_macros.tcl rows.tcl lane_pdn.tcl)

$(LANE)/stamps/floorplan: FORCE $(LANE_FLOORPLAN_INPUTS)
	$(call content_stamp,floorplan)

$(LANE)/floorplan.odb: $(LANE)/stamps/floorplan
	mkdir -p $(LANE_RESULTS)
	cp $(LANE)/synth.v $(LANE_RESULTS)/1_2_yosys.v
	cp constraints/rdc_lane_func.sdc $(LANE_RESULTS)/1_2_yosys.sdc
	$(call orfs,rdc_lane,$(LANE)) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
		do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	cp $(LANE_RESULTS)/2_floorplan.odb $@

# LANE GLOBAL PLACEMENT
# Chains are stitched by location once the cells have places.
lane-global-place: $(LANE)/global_place.def

$(LANE)/stamps/global_place: FORCE $(LANE)/floorplan.odb flow/rdc_lane/config.mk flow/scripts/scan_stitch.tcl \
		flow/scripts/scan_chains.tcl flow/scripts/write_views.tcl
	$(call content_stamp,global_place)

$(LANE)/global_place.odb $(LANE)/global_place.def &: $(LANE)/stamps/global_place
	$(call orfs,rdc_lane,$(LANE)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(LANE_RESULTS)/3_3_place_gp.odb $(LANE)/global_place.odb
	$(call write_views,$(LANE)/global_place.odb,$(LANE)/global_place,constraints/rdc_lane_func.sdc)

# LANE DETAILED PLACEMENT
lane-place: $(LANE)/placed.def

$(LANE)/stamps/placed: FORCE $(LANE)/global_place.odb flow/rdc_lane/config.mk flow/scripts/place_repair.tcl \
		flow/scripts/write_views.tcl
	$(call content_stamp,placed)

$(LANE)/placed.odb $(LANE)/placed.def &: $(LANE)/stamps/placed
	$(call orfs,rdc_lane,$(LANE)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(LANE_RESULTS)/3_place.odb $(LANE)/placed.odb
	$(call write_views,$(LANE)/placed.odb,$(LANE)/placed,constraints/rdc_lane_func.sdc)

# LANE ABSTRACT
# One session a corner, from constraints without the driving cell, which would otherwise enter every arc.
lane-abstract: $(LANE)/rdc_lane.lef

$(LANE)/stamps/abstract: FORCE $(LANE)/placed.odb constraints/rdc_lane_func.sdc $(GRADE)/grade.sdc flow/scripts/abstract.tcl
	$(call content_stamp,abstract)

$(LANE)/rdc_lane.lef $(LANE)/rdc_lane_slow.lib $(LANE)/rdc_lane_typical.lib $(LANE)/rdc_lane_fast.lib &: $(LANE)/stamps/abstract
	grep -v set_driving_cell constraints/rdc_lane_func.sdc > $(LANE)/abstract.sdc
	for corner in slow typical fast; do \
		ABSTRACT_ODB=$(LANE)/placed.odb ABSTRACT_SDC=$(LANE)/abstract.sdc ABSTRACT_CORNER=$$corner GRADE_ROLE=$$corner \
		ABSTRACT_STEM=$(LANE)/rdc_lane $(call pnr_script,flow/scripts/abstract.tcl,$(LANE)/abstract_$$corner.log) || exit 1; \
	done

# LANE EQUIVALENCE
# A placed netlist, scan inserted, against the RTL, with scan_en held low and the scan outputs left out of both. The
# checker refuses paths through links, so it runs in the real folder.
EQ_STAGE ?= placed
EQ_DIR = $(realpath $(LANE))/equiv/$(EQ_STAGE)

lane-equiv: $(LANE)/equiv/$(EQ_STAGE).pass

$(LANE)/stamps/equiv_$(EQ_STAGE): FORCE $(LANE)/$(EQ_STAGE).def $(LANE)/synth.v $(LANE_FILES) tools/equiv_lane.yaml \
		tools/tools.mk
	$(call content_stamp,$(EQ_STAGE) $(LANE_FILES))

$(LANE)/equiv/$(EQ_STAGE).pass: $(LANE)/stamps/equiv_$(EQ_STAGE)
	rm -f $@
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call equiv_reference,rdc_lane,$(LANE_FILES),$(SLOW_CELLS) $(SRAM_SLOW),$(EQ_DIR)/in/ref.v,scan_out) \
		> $(EQ_DIR)/reference.log 2>&1 || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	cp $(LANE)/$(EQ_STAGE).equiv.v $(EQ_DIR)/in/net.v
	cp -r $(LANE)/stages $(EQ_DIR)/in/stages
	sed -e 's|@SLOW_CELLS@|$(SLOW_CELLS)|' -e 's|@SRAM_SLOW@|$(SRAM_SLOW)|' -e 's|@THREADS@|$(THREADS)|' \
		tools/equiv_lane.yaml > $(EQ_DIR)/job.yaml
	$(call equiv_check,$(EQ_DIR),job.yaml) > $(EQ_DIR)/run.log 2>&1; status=$$?; tail -3 $(EQ_DIR)/run.log; exit $$status
	touch $@

# TOP SYNTHESIS
# The lane is a black box here, timed by its slow view.
top-synth: $(TOP)/synth.v

TOP_SDC    = constraints/rdc_top_func.sdc
TOP_RESETS = rst_n presetn

$(TOP)/stamps/synth: FORCE $(TOP_FILES) tools/synth.tcl tools/tools.mk constraints/rdc_top_func.sdc $(GRADE)/grade.sdc \
		$(LANE)/rdc_lane_slow.lib $(LANE)/rdc_lane.lef
	$(call content_stamp,$(TOP_FILES))

$(TOP)/synth.v: $(TOP)/stamps/synth
	$(call synthesize,rdc_top,$(TOP_FILES),$(TOP_SDC),$(TOP),$(LANE)/rdc_lane_slow.lib,$(LANE)/rdc_lane.lef,rdc_lane,$(TOP_RESETS))
	@grep -E "cells$$|rdc_lane|sg13g2_s?dfrbp" $(TOP)/reports/synth_cells.txt

# TOP FLOORPLAN AND PLACEMENT
# Four lane instances from the lane's abstract; the top's chains thread them after global placement.
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/placed.def

TOP_FLOORPLAN_INPUTS = $(TOP)/synth.v flow/rdc_top/config.mk constraints/rdc_top_func.sdc $(GRADE)/grade.sdc \
	$(LANE)/rdc_lane.lef $(LANE)/rdc_lane_slow.lib $(LANE)/rdc_lane_fast.lib \
	$(addprefix flow/scripts/,top_floorplan.tcl scan_swap.tcl rows.tcl top_pdn.tcl)

$(TOP)/stamps/floorplan: FORCE $(TOP_FLOORPLAN_INPUTS)
	$(call content_stamp,floorplan)

$(TOP)/floorplan.odb: $(TOP)/stamps/floorplan
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/rdc_top_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(call orfs,rdc_top,$(TOP)) LANE_DIR=$(CURDIR)/$(LANE) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro \
		do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	cp $(TOP_RESULTS)/2_floorplan.odb $@

$(TOP)/stamps/placed: FORCE $(TOP)/floorplan.odb flow/rdc_top/config.mk flow/scripts/top_scan_stitch.tcl flow/scripts/place_repair.tcl \
		flow/scripts/scan_chains.tcl flow/scripts/write_views.tcl
	$(call content_stamp,placed)

$(TOP)/placed.odb $(TOP)/placed.def &: $(TOP)/stamps/placed
	$(call orfs,rdc_top,$(TOP)) LANE_DIR=$(CURDIR)/$(LANE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
		do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(TOP_RESULTS)/3_place.odb $(TOP)/placed.odb
	$(call write_views,$(TOP)/placed.odb,$(TOP)/placed,constraints/rdc_top_func.sdc)

# EARLY SIGN-OFF INPUTS
early-inputs: $(LANE)/placed.def $(TOP)/placed.def

# FLOORPLAN CHECK
# CI checks the lane after global placement (CHECK_STAGE=global_place); the top is checked when its DEF is there.
CHECK_STAGE ?= placed

floorplan-check: $(LANE)/$(CHECK_STAGE).def
	python3 checks/floorplan_check.py --lane-def $(LANE)/$(CHECK_STAGE).def --lane-synth $(LANE)/synth.v \
		--lane-config flow/rdc_lane/config.mk $(if $(wildcard $(TOP)/placed.def),--top-def $(TOP)/placed.def)

# The hand-written bad lane and top must be refused on each rule they break; this target fails if the check lets one pass.
BAD_LANE_RULES = aspect|sram u_sram_south edge and orientation|halo|pin sides|link pins aligned|scan flops|scan chains
BAD_TOP_RULES = lane orientation|lane column|lane stack|channels hold only wires

floorplan-check-bad:
	@mkdir -p build
	@if python3 checks/floorplan_check.py --lane-def tests/cases/bad_lane.def --lane-config flow/rdc_lane/config.mk \
		--top-def tests/cases/bad_top.def > build/floorplan_check_bad.log 2>&1; then \
		cat build/floorplan_check_bad.log; echo "floorplan check passed a bad floorplan"; exit 1; fi
	@missing=0; rules='$(BAD_LANE_RULES)|$(BAD_TOP_RULES)'; IFS='|'; for rule in $$rules; do \
		grep -q "^FAIL $$rule:" build/floorplan_check_bad.log || { echo "not refused: $$rule"; missing=1; }; \
	done; grep "^FAIL" build/floorplan_check_bad.log; \
	if [ $$missing = 1 ]; then exit 1; fi; echo "floorplan check refused the bad floorplan on every broken rule, as expected"
