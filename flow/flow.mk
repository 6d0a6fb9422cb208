THREADS := 8
export THREADS

include tools/tools.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM         := RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_CELLS   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_CELLS   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_SLOW    := $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LEF     := $(SRAM_DIR)/lef/$(SRAM).lef

GRADE := build/grade
# A speed grade's make file sets these, and the other settings below marked with ?=, before it includes this file.
LANE ?= build/rdc_lane
TOP  ?= build/rdc_top
LANE_DESIGN ?= rdc_lane
TOP_DESIGN  ?= rdc_top
LANE_FLOW   ?= rdc_lane
TOP_FLOW    ?= rdc_top
LANE_CONFIG ?= flow/rdc_lane/config.mk
TOP_CONFIG  ?= flow/rdc_top/config.mk
LANE_SDC    ?= constraints/rdc_lane_func.sdc
TOP_SDC     ?= constraints/rdc_top_func.sdc
LANE_SDC_INPUTS ?= $(LANE_SDC)
LANE_CTS_HOOKS  ?=
LANE_PLACE_HOOKS ?=
TOP_PLACE_HOOKS  ?=
TOP_SDC_INPUTS  ?= $(TOP_SDC)
LANE_RESULTS := $(LANE)/orfs/results/ihp-sg13g2/rdc_lane/base
TOP_RESULTS  := $(TOP)/orfs/results/ihp-sg13g2/rdc_top/base
LANE_LOGS    := $(LANE)/orfs/logs/ihp-sg13g2/rdc_lane/base
TOP_LOGS     := $(TOP)/orfs/logs/ihp-sg13g2/rdc_top/base

# Sources of a level: the design file's list, or every RTL file while it is missing.
design_files = $(or $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null),$(wildcard rtl/*.v))
LANE_FILES := $(call design_files,$(LANE_DESIGN))
TOP_FILES  := $(call design_files,$(TOP_DESIGN))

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

# $(call route_overflow,LOG): the global router's last overflow figures
route_overflow = @grep -i overflow $(1) | tail -4

# $(call write_views,ODB,STEM,SDC[,PARASITICS]): DEF, netlists and the slow corner's timing of a saved stage, with
# parasitics from placement (the default; tree behind a clock tree), global_routing or extraction
write_views = VIEW_ODB=$(1) VIEW_STEM=$(2) VIEW_SDC=$(3) VIEW_PARASITICS=$(or $(4),placement) GRADE_ROLE=slow \
	VIEW_BLOCK_LIB=$(LANE)/rdc_lane_slow.lib \
	$(call pnr_script,flow/scripts/write_views.tcl,$(2).views.log)

.PHONY: grade lane-synth lane-floorplan lane-global-place lane-place lane-cts lane-global-route lane-route lane-final \
	lane-abstract lane-equiv top-synth top-synth-box top-floorplan top-place top-cts top-global-route top-route top-eco top-final early-inputs \
	floorplan-check floorplan-check-bad pictures power-sources power-sources-update FORCE
FORCE:

# GRADE
grade: $(GRADE)/grade.sdc

$(GRADE)/stamp: FORCE flow/grade.tcl $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(SLOW_CELLS)
	$(call content_stamp,grade)

$(GRADE)/grade.sdc: $(GRADE)/stamp
	tclsh flow/grade.tcl $(GRADE)

# grade.tcl writes the trunk rule and the current limits beside the constraints.
$(GRADE)/trunk_rule.tcl $(GRADE)/current_limits.csv: $(GRADE)/grade.sdc

# LANE SYNTHESIS
lane-synth: $(LANE)/synth.v

$(LANE)/stamps/synth: FORCE $(LANE_FILES) tools/synth.tcl tools/tools.mk $(LANE_SDC_INPUTS) $(GRADE)/grade.sdc
	$(call content_stamp,$(LANE_FILES))

$(LANE)/synth.v: $(LANE)/stamps/synth
	$(call synthesize,rdc_lane,$(LANE_FILES),$(LANE_SDC),$(LANE),$(SRAM_SLOW),$(SRAM_LEF),,rst_n)
	@grep -E "cells$$|RM_IHPSG13|sg13g2_s?dfrbp" $(LANE)/reports/synth_cells.txt

# LANE FLOORPLAN
# Pins, SRAMs, cut rows, power grid and the scan flop swap.
lane-floorplan: $(LANE)/floorplan.odb

LANE_FLOORPLAN_INPUTS = $(LANE)/synth.v $(LANE_CONFIG) $(LANE_SDC_INPUTS) $(GRADE)/grade.sdc \
	$(addprefix flow/scripts/,lane_pins.tcl scan_swap.tcl lane_macros.tcl rows.tcl lane_pdn.tcl tracks.tcl fastroute.tcl)

$(LANE)/stamps/floorplan: FORCE $(LANE_FLOORPLAN_INPUTS)
	$(call content_stamp,floorplan)

$(LANE)/floorplan.odb: $(LANE)/stamps/floorplan
	mkdir -p $(LANE_RESULTS)
	cp $(LANE)/synth.v $(LANE_RESULTS)/1_2_yosys.v
	cp $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc
	$(call orfs,$(LANE_FLOW),$(LANE)) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
		do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	cp $(LANE_RESULTS)/2_floorplan.odb $@

# LANE GLOBAL PLACEMENT
# Chains are stitched by location once the cells have places.
lane-global-place: $(LANE)/global_place.def

$(LANE)/stamps/global_place: FORCE $(LANE)/floorplan.odb $(LANE_CONFIG) flow/scripts/scan_stitch.tcl \
		flow/scripts/scan_chains.tcl flow/scripts/write_views.tcl $(LANE_PLACE_HOOKS)
	$(call content_stamp,global_place)

$(LANE)/global_place.odb $(LANE)/global_place.def &: $(LANE)/stamps/global_place
	$(call orfs,$(LANE_FLOW),$(LANE)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(LANE_RESULTS)/3_3_place_gp.odb $(LANE)/global_place.odb
	$(call write_views,$(LANE)/global_place.odb,$(LANE)/global_place,$(LANE_SDC))

# LANE DETAILED PLACEMENT
lane-place: $(LANE)/placed.def

$(LANE)/stamps/placed: FORCE $(LANE)/global_place.odb $(LANE_CONFIG) flow/scripts/place_repair.tcl \
		flow/scripts/write_views.tcl $(LANE_PLACE_HOOKS)
	$(call content_stamp,placed)

$(LANE)/placed.odb $(LANE)/placed.def &: $(LANE)/stamps/placed
	$(call orfs,$(LANE_FLOW),$(LANE)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(LANE_RESULTS)/3_place.odb $(LANE)/placed.odb
	$(call write_views,$(LANE)/placed.odb,$(LANE)/placed,$(LANE_SDC))

# LANE CLOCK TREE
# The tree is built without repair; the hook gives the trunks their rule and repairs against the port budgets that the
# tree sets.
lane-cts: $(LANE)/cts.def

# Port registers must stay within 500 ps of the mean arrival, so the skew is bounded below that with room for routing.
# Clusters hold 8 sinks at most, the library's fanout limit.
LANE_TREE ?= $(call tree_options,8,0.25)

$(LANE)/stamps/cts: FORCE $(LANE)/placed.odb $(LANE_CONFIG) $(LANE_SDC_INPUTS) $(GRADE)/trunk_rule.tcl \
		flow/scripts/post_cts.tcl flow/scripts/trunks.tcl flow/scripts/write_views.tcl tools/tools.mk $(LANE_CTS_HOOKS)
	$(call content_stamp,cts $(LANE_TREE))

$(LANE)/cts.odb $(LANE)/cts.def &: $(LANE)/stamps/cts
	$(call orfs,$(LANE_FLOW),$(LANE)) $(LANE_TREE) do-4_1_cts do-4_cts
	cp $(LANE_RESULTS)/4_cts.odb $(LANE)/cts.odb
	$(call write_views,$(LANE)/cts.odb,$(LANE)/cts,$(LANE_SDC),tree)

# LANE GLOBAL ROUTE
# The trunks get their rule and layers first. The router's last overflow figures are printed with the stage.
lane-global-route: $(LANE)/global_route.def

$(LANE)/stamps/global_route: FORCE $(LANE)/cts.odb $(LANE_CONFIG) flow/scripts/fastroute.tcl \
		flow/scripts/trunk_routing.tcl flow/scripts/trunks.tcl $(GRADE)/trunk_rule.tcl tools/net_layers.tcl
	$(call content_stamp,global_route)

$(LANE)/global_route.odb $(LANE)/global_route.def &: $(LANE)/stamps/global_route
	$(call orfs,$(LANE_FLOW),$(LANE)) do-5_1_grt
	$(call route_overflow,$(LANE_LOGS)/5_1_grt.log)
	cp $(LANE_RESULTS)/5_1_grt.odb $(LANE)/global_route.odb
	$(call write_views,$(LANE)/global_route.odb,$(LANE)/global_route,$(LANE_SDC),global_routing)

# LANE DETAILED ROUTE
# Routing, antenna repair and fill cells.
lane-route: $(LANE)/route.def

$(LANE)/stamps/route: FORCE $(LANE)/global_route.odb $(LANE_CONFIG)
	$(call content_stamp,route)

$(LANE)/route.odb $(LANE)/route.def &: $(LANE)/stamps/route
	$(call orfs,$(LANE_FLOW),$(LANE)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(LANE_RESULTS)/5_route.odb $(LANE)/route.odb
	$(call write_views,$(LANE)/route.odb,$(LANE)/route,$(LANE_SDC),extracted)

# LANE FINAL
lane-final: $(LANE)/final.gds

$(LANE)/stamps/final: FORCE $(LANE)/route.odb $(LANE_CONFIG)
	$(call content_stamp,final)

$(LANE)/final.odb $(LANE)/final.def $(LANE)/final.gds &: $(LANE)/stamps/final
	$(call orfs,$(LANE_FLOW),$(LANE)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(LANE_RESULTS)/6_final.odb $(LANE)/final.odb
	cp $(LANE_RESULTS)/6_final.def $(LANE)/final.def
	cp $(LANE_RESULTS)/6_final.gds $(LANE)/final.gds
	$(call write_views,$(LANE)/final.odb,$(LANE)/final,$(LANE_SDC),extracted)

# LANE ABSTRACT
# From the routed lane, one session a corner, with constraints that leave out the driving cell, which would otherwise
# enter every arc.
lane-abstract: $(LANE)/rdc_lane.lef

$(LANE)/stamps/abstract: FORCE $(LANE)/final.odb $(LANE_SDC_INPUTS) $(GRADE)/grade.sdc flow/scripts/abstract.tcl
	$(call content_stamp,abstract)

$(LANE)/rdc_lane.lef $(LANE)/rdc_lane_slow.lib $(LANE)/rdc_lane_typical.lib $(LANE)/rdc_lane_fast.lib &: $(LANE)/stamps/abstract
	grep -v set_driving_cell $(LANE_SDC) > $(LANE)/abstract.sdc
	for corner in slow typical fast; do \
		ABSTRACT_ODB=$(LANE)/final.odb ABSTRACT_SDC=$(LANE)/abstract.sdc ABSTRACT_CORNER=$$corner GRADE_ROLE=$$corner \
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

TOP_RESETS = rst_n presetn

$(TOP)/stamps/synth: FORCE $(TOP_FILES) tools/synth.tcl tools/tools.mk $(TOP_SDC_INPUTS) $(GRADE)/grade.sdc \
		$(LANE)/rdc_lane_slow.lib $(LANE)/rdc_lane.lef
	$(call content_stamp,$(TOP_FILES))

$(TOP)/synth.v: $(TOP)/stamps/synth
	$(call synthesize,rdc_top,$(TOP_FILES),$(TOP_SDC),$(TOP),$(LANE)/rdc_lane_slow.lib,$(LANE)/rdc_lane.lef,rdc_lane,$(TOP_RESETS))
	@grep -E "cells$$|rdc_lane|sg13g2_s?dfrbp" $(TOP)/reports/synth_cells.txt

# TOP SYNTHESIS WITHOUT LANE VIEWS
# The early constraint check needs no arcs inside the lane, so CI synthesizes the top with the lane as a black box that
# has no timing view yet, and no lane layout is needed.
top-synth-box: $(TOP)/box/synth.v

$(TOP)/stamps/synth_box: FORCE $(TOP_FILES) tools/synth.tcl tools/tools.mk $(TOP_SDC_INPUTS) $(GRADE)/grade.sdc
	$(call content_stamp,$(TOP_FILES))

$(TOP)/box/synth.v: $(TOP)/stamps/synth_box
	$(call synthesize,rdc_top,$(TOP_FILES),$(TOP_SDC),$(TOP)/box,,,rdc_lane,$(TOP_RESETS))

# TOP FLOORPLAN AND PLACEMENT
# Four lane instances from the lane's abstract; the top's chains thread them after global placement.
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/placed.def

TOP_FLOORPLAN_INPUTS = $(TOP)/synth.v $(TOP_CONFIG) $(TOP_SDC_INPUTS) $(GRADE)/grade.sdc \
	$(LANE)/rdc_lane.lef $(LANE)/rdc_lane_slow.lib $(LANE)/rdc_lane_fast.lib \
	$(addprefix flow/scripts/,top_floorplan.tcl scan_swap.tcl rows.tcl top_pdn.tcl tracks.tcl fastroute.tcl)

$(TOP)/stamps/floorplan: FORCE $(TOP_FLOORPLAN_INPUTS)
	$(call content_stamp,floorplan)

$(TOP)/floorplan.odb: $(TOP)/stamps/floorplan
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call orfs,$(TOP_FLOW),$(TOP)) LANE_DIR=$(CURDIR)/$(LANE) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro \
		do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	cp $(TOP_RESULTS)/2_floorplan.odb $@

$(TOP)/stamps/placed: FORCE $(TOP)/floorplan.odb $(TOP_CONFIG) flow/scripts/top_scan_stitch.tcl flow/scripts/place_repair.tcl \
		flow/scripts/scan_chains.tcl flow/scripts/write_views.tcl $(TOP_PLACE_HOOKS)
	$(call content_stamp,placed)

$(TOP)/placed.odb $(TOP)/placed.def &: $(TOP)/stamps/placed
	$(call orfs,$(TOP_FLOW),$(TOP)) LANE_DIR=$(CURDIR)/$(LANE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
		do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(TOP_RESULTS)/3_place.odb $(TOP)/placed.odb
	$(call write_views,$(TOP)/placed.odb,$(TOP)/placed,$(TOP_SDC))

# TOP CLOCK TREE
# The hook draws the clk trunk and adds its taps' nets to these options, so that the tree builder builds only the
# leaves below the taps. Clusters hold 8 sinks at most, the library's fanout limit, and registers on port paths stay
# within 500 ps of the mean. The tree builder's own rule stays off, so that the trunks carry the grade's rule alone.
# The lanes' pins hang on drawn taps, and a lane's insertion delay never holds back the top's registers.
TOP_TREE ?= $(call tree_options,8,0.25,none,ignore)

top-cts: $(TOP)/cts.def

$(TOP)/stamps/cts: FORCE $(TOP)/placed.odb $(TOP_CONFIG) $(TOP_SDC_INPUTS) $(GRADE)/trunk_rule.tcl \
		flow/scripts/top_clock.tcl flow/scripts/post_cts.tcl flow/scripts/trunks.tcl flow/scripts/write_views.tcl \
		tools/tools.mk tools/net_layers.tcl
	$(call content_stamp,cts $(TOP_TREE))

$(TOP)/cts.odb $(TOP)/cts.def &: $(TOP)/stamps/cts
	$(call orfs,$(TOP_FLOW),$(TOP)) LANE_DIR=$(CURDIR)/$(LANE) $(TOP_TREE) do-4_1_cts do-4_cts
	cp $(TOP_RESULTS)/4_cts.odb $(TOP)/cts.odb
	$(call write_views,$(TOP)/cts.odb,$(TOP)/cts,$(TOP_SDC),tree)

# TOP GLOBAL ROUTE
# Diodes go beside the lanes' inputs and the gates they drive first; the trunks then get their rule and layers.
top-global-route: $(TOP)/global_route.def

$(TOP)/stamps/global_route: FORCE $(TOP)/cts.odb $(TOP_CONFIG) flow/scripts/fastroute.tcl flow/scripts/top_antennas.tcl \
		flow/scripts/top_pre_route.tcl flow/scripts/trunk_routing.tcl flow/scripts/trunks.tcl $(GRADE)/trunk_rule.tcl \
		tools/net_layers.tcl
	$(call content_stamp,global_route)

$(TOP)/global_route.odb $(TOP)/global_route.def &: $(TOP)/stamps/global_route
	$(call orfs,$(TOP_FLOW),$(TOP)) LANE_DIR=$(CURDIR)/$(LANE) do-5_1_grt
	$(call route_overflow,$(TOP_LOGS)/5_1_grt.log)
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP)/global_route.odb
	$(call write_views,$(TOP)/global_route.odb,$(TOP)/global_route,$(TOP_SDC),global_routing)

# TOP DETAILED ROUTE
top-route: $(TOP)/route.def

$(TOP)/stamps/route: FORCE $(TOP)/global_route.odb $(TOP_CONFIG)
	$(call content_stamp,route)

$(TOP)/route.odb $(TOP)/route.def &: $(TOP)/stamps/route
	$(call orfs,$(TOP_FLOW),$(TOP)) LANE_DIR=$(CURDIR)/$(LANE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $(TOP)/route.odb
	$(call write_views,$(TOP)/route.odb,$(TOP)/route,$(TOP_SDC),extracted)

# TOP ECO
# The last hold misses are mended on the routed database, both corners loaded, and routed again in place. The router's
# own extraction gave the top's clock trunks about 0.1 ns less delay at the fast corner than sign-off's did, which
# showed as a 3 ps hold miss there (run 05), so hold is padded to 0.15 ns.
top-eco: $(TOP)/eco.odb

TOP_ECO_HOLD_MARGIN ?= 0.15
TOP_ECO_SIZES ?=

$(TOP)/stamps/eco: FORCE $(TOP)/route.odb flow/scripts/eco.tcl $(TOP_SDC_INPUTS) $(GRADE)/grade.sdc \
		$(LANE)/rdc_lane_slow.lib $(LANE)/rdc_lane_fast.lib $(TOP_ECO_SIZES)
	$(call content_stamp,eco $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_SIZES))

$(TOP)/eco.odb: $(TOP)/stamps/eco
	ECO_INPUT=$(TOP)/route.odb ECO_OUTPUT=$@ ECO_SDC=$(TOP_SDC) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	ECO_SIZES=$(TOP_ECO_SIZES) \
	ECO_SLOW_LIBS='$(SLOW_CELLS) $(LANE)/rdc_lane_slow.lib' ECO_FAST_LIBS='$(FAST_CELLS) $(LANE)/rdc_lane_fast.lib' \
	ECO_FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2' $(call pnr_script,flow/scripts/eco.tcl,$(TOP)/eco.log)
	@grep -E "^(before|after):" $(TOP)/eco.log

# TOP FINAL
# The GDS takes in the lane's routed GDS.
top-final: $(TOP)/final.gds

$(TOP)/stamps/final: FORCE $(TOP)/eco.odb $(TOP_CONFIG) $(LANE)/final.gds
	$(call content_stamp,final)

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.gds &: $(TOP)/stamps/final
	cp $(TOP)/eco.odb $(TOP_RESULTS)/5_route.odb
	$(call orfs,$(TOP_FLOW),$(TOP)) LANE_DIR=$(CURDIR)/$(LANE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP)/final.odb
	cp $(TOP_RESULTS)/6_final.def $(TOP)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP)/final.gds
	$(call write_views,$(TOP)/final.odb,$(TOP)/final,$(TOP_SDC),extracted)

# SUPPLY FEED POINTS
# The chip reaches the top's supplies only at the pins at the ends of its TopMetal2 straps, so sign-off feeds the grid
# there. The points are taken from the routed database; sign-off's rebuilt check holds the committed copy that its
# configuration includes equal to them, and power-sources-update renews that copy.
power-sources: $(TOP)/power_sources.toml

$(TOP)/power_sources.toml: $(TOP)/final.odb flow/scripts/power_sources.tcl
	POWER_ODB=$(TOP)/final.odb POWER_NETS='VDD VSS' POWER_LAYER=TopMetal2 POWER_OUT=$@ \
		$(call pnr_script,flow/scripts/power_sources.tcl,$(TOP)/power_sources.log)

POWER_TOML ?= signoff/rdc_top.power.toml

power-sources-update: $(TOP)/power_sources.toml
	cp $(TOP)/power_sources.toml $(POWER_TOML)

# PICTURES
# Layout pictures for the documents, kept under 300 kB by their width in pixels.
LANE_PICTURE ?= doc/images/rdc_lane.png
TOP_PICTURE  ?= doc/images/rdc_top.png

pictures: $(LANE_PICTURE) $(TOP_PICTURE)

picture = mkdir -p build/flow && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_WIDTH=$(3) \
	PICTURE_LEFS='$(4)' openroad -no_init -no_splash -exit flow/scripts/picture.tcl > build/flow/$(notdir $(2:.png=.log)) 2>&1 \
	|| { tail -20 build/flow/$(notdir $(2:.png=.log)); exit 1; }

$(LANE_PICTURE): $(LANE)/final.def flow/scripts/picture.tcl
	$(call picture,$<,$@,520,$(SRAM_LEF))

$(TOP_PICTURE): $(TOP)/final.def $(LANE)/rdc_lane.lef flow/scripts/picture.tcl
	$(call picture,$<,$@,460,$(LANE)/rdc_lane.lef)

# NAMED ENDPOINTS
# The worst slack into the endpoint groups that the plan names as the likeliest limits of the period, at the slow
# corner: from the synthesized netlist before the floorplan, and from the placed database.
# $(call named_endpoints,LEVEL,REPORT,SDC,NETLIST|ODB,FILE,LEFS,BLOCK_LIB)
named_endpoints = NAMED_LEVEL=$(1) NAMED_REPORT=$(2) NAMED_SDC=$(3) NAMED_$(4)=$(5) NAMED_PARASITICS=placement \
	NAMED_LEFS='$(6)' NAMED_BLOCK_LIB=$(7) $(call pnr_script,flow/scripts/named_endpoints.tcl,$(2:.txt=.log))

.PHONY: lane-named top-named
lane-named: $(LANE)/named_synth.txt $(LANE)/named_placed.txt
top-named: $(TOP)/named_synth.txt $(TOP)/named_placed.txt

$(LANE)/named_synth.txt: $(LANE)/synth.v $(LANE_SDC_INPUTS) flow/scripts/named_endpoints.tcl
	$(call named_endpoints,rdc_lane,$@,$(LANE_SDC),NETLIST,$<,$(SRAM_LEF))
	@cat $@

$(LANE)/named_placed.txt: $(LANE)/placed.odb $(LANE_SDC_INPUTS) flow/scripts/named_endpoints.tcl
	$(call named_endpoints,rdc_lane,$@,$(LANE_SDC),ODB,$<)
	@cat $@

$(TOP)/named_synth.txt: $(TOP)/synth.v $(TOP_SDC_INPUTS) $(LANE)/rdc_lane.lef $(LANE)/rdc_lane_slow.lib flow/scripts/named_endpoints.tcl
	$(call named_endpoints,rdc_top,$@,$(TOP_SDC),NETLIST,$<,$(LANE)/rdc_lane.lef,$(LANE)/rdc_lane_slow.lib)
	@cat $@

$(TOP)/named_placed.txt: $(TOP)/placed.odb $(TOP_SDC_INPUTS) $(LANE)/rdc_lane_slow.lib flow/scripts/named_endpoints.tcl
	$(call named_endpoints,rdc_top,$@,$(TOP_SDC),ODB,$<,,$(LANE)/rdc_lane_slow.lib)
	@cat $@

# EARLY SIGN-OFF INPUTS
early-inputs: $(LANE)/placed.def $(TOP)/placed.def

# FLOORPLAN CHECK
# CI checks the lane after global placement (CHECK_STAGE=global_place); the top is checked when its DEF is there.
CHECK_STAGE ?= placed

floorplan-check: $(LANE)/$(CHECK_STAGE).def
	python3 checks/floorplan_check.py --lane-def $(LANE)/$(CHECK_STAGE).def --lane-synth $(LANE)/synth.v \
		--lane-config $(firstword $(LANE_CONFIG)) $(if $(wildcard $(TOP)/placed.def),--top-def $(TOP)/placed.def)

# The hand-written bad lane and top must be refused on each rule they break; this target fails if the check lets one pass.
BAD_LANE_RULES = outline setting|aspect|sram u_sram_south edge and orientation|halo|pin sides|link pins aligned|scan flops|scan chains
BAD_TOP_RULES = lane orientation|lane column|lane stack|channels hold only wires

floorplan-check-bad:
	@mkdir -p build
	@if python3 checks/floorplan_check.py --lane-def tests/cases/bad_lane.def --lane-config tests/cases/bad_lane_config.mk \
		--top-def tests/cases/bad_top.def > build/floorplan_check_bad.log 2>&1; then \
		cat build/floorplan_check_bad.log; echo "floorplan check passed a bad floorplan"; exit 1; fi
	@missing=0; rules='$(BAD_LANE_RULES)|$(BAD_TOP_RULES)'; IFS='|'; for rule in $$rules; do \
		grep -q "^FAIL $$rule:" build/floorplan_check_bad.log || { echo "not refused: $$rule"; missing=1; }; \
	done; grep "^FAIL" build/floorplan_check_bad.log; \
	if [ $$missing = 1 ]; then exit 1; fi; echo "floorplan check refused the bad floorplan on every broken rule, as expected"
