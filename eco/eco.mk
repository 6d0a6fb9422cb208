# ECO 1
# Release 1.0's RTL, model and tests stay as they are. The change is a set of patches, applied in this order to a copy
# under build/eco/src, from which the ECO's synthesis, benches and unit suites run.
ECO          := build/eco
ECO_SRC      := $(ECO)/src
ECO_LANE     := $(ECO)/rdc_lane
ECO_TOP      := $(ECO)/rdc_top
ECO_PATCHES  := $(wildcard $(addprefix eco/,rtl.patch model.patch tests.patch tb.patch))
ECO_COPIED   := rtl model tb tests
ECO_ORIGINAL := $(shell find $(ECO_COPIED) -type f ! -path '*/__pycache__/*' 2>/dev/null | sort)

eco_files = $(addprefix $(ECO_SRC)/,$(1))
ECO_LANE_FILES := $(call eco_files,$(LANE_FILES))
ECO_TOP_FILES  := $(call eco_files,$(TOP_FILES))

.PHONY: eco-src eco-lane-synth eco-top-synth

# PATCHED SOURCES
eco-src: $(ECO_SRC)/patched

$(ECO)/stamps/src: FORCE $(ECO_ORIGINAL) $(ECO_PATCHES)
	$(call content_stamp,$(ECO_PATCHES))

$(ECO_SRC)/patched $(sort $(ECO_LANE_FILES) $(ECO_TOP_FILES)) &: $(ECO)/stamps/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $(ECO_SRC)/patched

# PATCHED SYNTHESIS
# The same script and constraints as the release. The top is synthesized against release 1.0's lane views: the lane is
# a black box there, and the netlist is only the source of the changed cones.
eco-lane-synth: $(ECO_LANE)/synth.v
eco-top-synth: $(ECO_TOP)/synth.v

$(ECO_LANE)/stamps/synth: FORCE $(ECO_SRC)/patched $(ECO_LANE_FILES) tools/synth.tcl tools/tools.mk \
		constraints/rdc_lane_func.sdc $(GRADE)/grade.sdc
	$(call content_stamp,$(ECO_LANE_FILES))

$(ECO_LANE)/synth.v: $(ECO_LANE)/stamps/synth
	$(call synthesize,rdc_lane,$(ECO_LANE_FILES),constraints/rdc_lane_func.sdc,$(ECO_LANE),$(SRAM_SLOW),$(SRAM_LEF),,rst_n)
	@grep -E "cells$$|RM_IHPSG13|sg13g2_s?dfrbp" $(ECO_LANE)/reports/synth_cells.txt

$(ECO_TOP)/stamps/synth: FORCE $(ECO_SRC)/patched $(ECO_TOP_FILES) tools/synth.tcl tools/tools.mk \
		constraints/rdc_top_func.sdc $(GRADE)/grade.sdc $(LANE)/rdc_lane_slow.lib $(LANE)/rdc_lane.lef
	$(call content_stamp,$(ECO_TOP_FILES))

$(ECO_TOP)/synth.v: $(ECO_TOP)/stamps/synth
	$(call synthesize,rdc_top,$(ECO_TOP_FILES),$(TOP_SDC),$(ECO_TOP),$(LANE)/rdc_lane_slow.lib,$(LANE)/rdc_lane.lef,rdc_lane,$(TOP_RESETS))
	@grep -E "cells$$|rdc_lane|sg13g2_s?dfrbp" $(ECO_TOP)/reports/synth_cells.txt

# CHANGED CONES
# The registers whose next state differs between the release netlist and the patched one, their fan-in cones in the
# patched netlist, and the netlist patch for the routed database. The report gives the cones' sizes, from which the
# ECO's targets are set.
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
ECO_SCRIPTS := flow/scripts/eco_cones.py flow/scripts/eco_function.tcl

# $(call eco_cones,LEVEL_FOLDER,ECO_FOLDER,MACRO_LEFS)
eco_cones = $(PYTHON) flow/scripts/eco_cones.py --before $(1)/synth.v --after $(2)/synth.v \
	--lef $(STDCELL_LEF) $(3) --lib $(SLOW_CELLS) \
	--report $(2)/cones.txt --patch $(2)/patch.tcl

$(ECO_LANE)/cones.txt $(ECO_LANE)/patch.tcl &: $(ECO_LANE)/synth.v $(LANE)/synth.v flow/scripts/eco_cones.py
	$(call eco_cones,$(LANE),$(ECO_LANE),$(SRAM_LEF))

$(ECO_TOP)/cones.txt $(ECO_TOP)/patch.tcl &: $(ECO_TOP)/synth.v $(TOP)/synth.v flow/scripts/eco_cones.py
	$(call eco_cones,$(TOP),$(ECO_TOP),$(LANE)/rdc_lane.lef)

# NETLIST PATCH, PLACEMENT AND ROUTING
# On release 1.0's routed database: the new cones are placed into free sites near their pins with every other
# instance locked, repaired with every other instance and net held, routed incrementally, cleared of antenna
# violations and filled. The new cones' repair keeps the release's margins (slow setup 0.2 ns at placement, where
# the estimate runs about that much above extraction, and hold 0.1 ns).
ECO_SETUP_MARGIN = 0.2
ECO_HOLD_MARGIN  = 0.1

# The routing settings are the level's own, read from its flow configuration.
config_value = $(shell sed -n 's/^export $(2) *= *//p' $(1))

# $(call eco_function,INPUT_ODB,ECO_FOLDER,SDC,SLOW_LIBS,FAST_LIBS,FLOW_CONFIG)
eco_function = ECO_INPUT=$(1) ECO_OUTPUT=$(2)/eco.odb ECO_PATCH=$(2)/patch.tcl ECO_SDC=$(3) \
	ECO_SLOW_LIBS='$(4)' ECO_FAST_LIBS='$(5)' ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_FILL_CELLS='$(call config_value,$(6),FILL_CELLS)' \
	MIN_ROUTING_LAYER=$(call config_value,$(6),MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call config_value,$(6),MAX_ROUTING_LAYER) \
	TRUNK_LAYERS=$(call config_value,$(6),TRUNK_LAYERS) METAL2_ADJUSTMENT=$(call config_value,$(6),METAL2_ADJUSTMENT) \
	UPPER_ROUTING_LAYERS='$(call config_value,$(6),UPPER_ROUTING_LAYERS)' \
	$(call pnr_script,flow/scripts/eco_function.tcl,$(2)/eco.log)

# $(call eco_views,ODB,STEM,LIBS): DEF and netlists of an ECO'd database
eco_views = VIEW_ODB=$(1) VIEW_STEM=$(2) VIEW_LIBS='$(3)' $(call pnr_script,flow/scripts/eco_views.tcl,$(2).views.log)

SRAM_FAST := $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

.PHONY: eco-lane eco-lane-abstract eco-top eco-all

# LANE ECO
eco-lane: $(ECO_LANE)/final.gds

$(ECO_LANE)/stamps/eco: FORCE $(LANE)/final.odb $(ECO_LANE)/patch.tcl flow/scripts/eco_function.tcl \
		constraints/rdc_lane_func.sdc $(GRADE)/grade.sdc flow/rdc_lane/config.mk
	$(call content_stamp,eco $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(ECO_LANE)/eco.odb: $(ECO_LANE)/stamps/eco
	$(call eco_function,$(LANE)/final.odb,$(ECO_LANE),constraints/rdc_lane_func.sdc,$(SLOW_CELLS) $(SRAM_SLOW),$(FAST_CELLS) $(SRAM_FAST),flow/rdc_lane/config.mk)
	@grep -E "^(patch|placed|repaired|global route|routed):" $(ECO_LANE)/eco.log

# The stock flow's last steps, as for the release: report and GDS.
ECO_LANE_RESULTS := $(ECO_LANE)/orfs/results/ihp-sg13g2/rdc_lane/base

$(ECO_LANE)/final.odb $(ECO_LANE)/final.def $(ECO_LANE)/final.gds &: $(ECO_LANE)/eco.odb
	rm -rf $(ECO_LANE)/orfs && mkdir -p $(ECO_LANE_RESULTS)
	cp $(ECO_LANE)/eco.odb $(ECO_LANE_RESULTS)/5_route.odb
	cp $(LANE_RESULTS)/5_route.sdc $(ECO_LANE_RESULTS)/5_route.sdc
	$(call orfs,rdc_lane,$(ECO_LANE)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(ECO_LANE_RESULTS)/6_final.odb $(ECO_LANE)/final.odb
	cp $(ECO_LANE_RESULTS)/6_final.gds $(ECO_LANE)/final.gds
	$(call eco_views,$(ECO_LANE)/final.odb,$(ECO_LANE)/final,$(SLOW_CELLS) $(SRAM_SLOW))

# LANE VIEWS
# As for the release: one session a corner, from constraints without the driving cell.
eco-lane-abstract: $(ECO_LANE)/rdc_lane.lef

$(ECO_LANE)/rdc_lane.lef $(ECO_LANE)/rdc_lane_slow.lib $(ECO_LANE)/rdc_lane_typical.lib $(ECO_LANE)/rdc_lane_fast.lib &: \
		$(ECO_LANE)/final.odb $(LANE)/abstract.sdc flow/scripts/abstract.tcl
	for corner in slow typical fast; do \
		ABSTRACT_ODB=$(ECO_LANE)/final.odb ABSTRACT_SDC=$(LANE)/abstract.sdc ABSTRACT_CORNER=$$corner GRADE_ROLE=$$corner \
		ABSTRACT_STEM=$(ECO_LANE)/rdc_lane $(call pnr_script,flow/scripts/abstract.tcl,$(ECO_LANE)/abstract_$$corner.log) || exit 1; \
	done

# TOP ECO
# The top's own patch, on release 1.0's routed top, timed with the ECO'd lane's views.
eco-top: $(ECO_TOP)/final.gds

ECO_LANE_VIEWS = $(ECO_LANE)/rdc_lane.lef $(ECO_LANE)/rdc_lane_slow.lib $(ECO_LANE)/rdc_lane_fast.lib

$(ECO_TOP)/stamps/eco: FORCE $(TOP)/final.odb $(ECO_TOP)/patch.tcl flow/scripts/eco_function.tcl \
		constraints/rdc_top_func.sdc $(GRADE)/grade.sdc flow/rdc_top/config.mk $(ECO_LANE_VIEWS)
	$(call content_stamp,eco $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(ECO_TOP)/eco.odb: $(ECO_TOP)/stamps/eco
	$(call eco_function,$(TOP)/final.odb,$(ECO_TOP),constraints/rdc_top_func.sdc,$(SLOW_CELLS) $(ECO_LANE)/rdc_lane_slow.lib,$(FAST_CELLS) $(ECO_LANE)/rdc_lane_fast.lib,flow/rdc_top/config.mk)
	@grep -E "^(patch|placed|repaired|global route|routed):" $(ECO_TOP)/eco.log

# The GDS takes in the ECO'd lane's GDS.
ECO_TOP_RESULTS := $(ECO_TOP)/orfs/results/ihp-sg13g2/rdc_top/base

$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.gds &: $(ECO_TOP)/eco.odb $(ECO_LANE)/final.gds
	rm -rf $(ECO_TOP)/orfs && mkdir -p $(ECO_TOP_RESULTS)
	cp $(ECO_TOP)/eco.odb $(ECO_TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_TOP_RESULTS)/5_route.sdc
	$(call orfs,rdc_top,$(ECO_TOP)) LANE_DIR=$(CURDIR)/$(ECO_LANE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(ECO_TOP_RESULTS)/6_final.odb $(ECO_TOP)/final.odb
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP)/final.gds
	$(call eco_views,$(ECO_TOP)/final.odb,$(ECO_TOP)/final,$(SLOW_CELLS) $(ECO_LANE)/rdc_lane_slow.lib)

# SUPPLY FEED POINTS OF THE ECO'D TOP
$(ECO_TOP)/power_sources.toml: $(ECO_TOP)/final.odb flow/scripts/power_sources.tcl
	POWER_ODB=$(ECO_TOP)/final.odb POWER_NETS='VDD VSS' POWER_LAYER=TopMetal2 POWER_OUT=$@ \
		$(call pnr_script,flow/scripts/power_sources.tcl,$(ECO_TOP)/power_sources.log)

# EVERY ECO RESULT
eco-all: eco-lane eco-lane-abstract eco-top $(ECO_TOP)/power_sources.toml

# OWN CHECKS ON THE ECO'D LAYOUTS
# Sign-off writes each configuration's run under its name; the checks find the runs of both levels in one folder.
ECO_CHECKS_ON_LAYOUT  = trunk-report scan-shift reset-sim latency-check antenna-strict
ECO_CHECKS_ON_SIGNOFF = current-density flat-timing port-latency

.PHONY: eco-checks-on-layout eco-checks-on-signoff eco-signoff-runs

eco-signoff-runs:
	mkdir -p $(SIGNOFF_OUT)/eco1
	ln -sfn ../rdc_lane-eco1 $(SIGNOFF_OUT)/eco1/rdc_lane
	ln -sfn ../rdc_top-eco1 $(SIGNOFF_OUT)/eco1/rdc_top

eco-checks-on-layout: eco-all
	$(MAKE) -f eco/checks.mk -k $(ECO_CHECKS_ON_LAYOUT)

eco-checks-on-signoff: eco-signoff-runs
	$(MAKE) -f eco/checks.mk -k $(ECO_CHECKS_ON_SIGNOFF)

# PICTURES
# The ECO'd top as it ships, and the cells that the ECO added at each level, alone against the macros.
.PHONY: eco-pictures
eco-pictures: doc/images/rdc_top_eco1.png doc/images/rdc_lane_eco1_cells.png doc/images/rdc_top_eco1_cells.png

eco_cells_picture = mkdir -p build/flow && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_WIDTH=$(3) \
	PICTURE_LEFS='$(4)' PICTURE_KEEP='eco1_*' openroad -no_init -no_splash -exit flow/scripts/eco_picture.tcl \
	> build/flow/$(notdir $(2:.png=.log)) 2>&1 || { tail -20 build/flow/$(notdir $(2:.png=.log)); exit 1; }

doc/images/rdc_top_eco1.png: $(ECO_TOP)/final.def $(ECO_LANE)/rdc_lane.lef flow/scripts/picture.tcl
	$(call picture,$<,$@,460,$(ECO_LANE)/rdc_lane.lef)

doc/images/rdc_lane_eco1_cells.png: $(ECO_LANE)/final.def flow/scripts/eco_picture.tcl
	$(call eco_cells_picture,$<,$@,520,$(SRAM_LEF))

doc/images/rdc_top_eco1_cells.png: $(ECO_TOP)/final.def $(ECO_LANE)/rdc_lane.lef flow/scripts/eco_picture.tcl
	$(call eco_cells_picture,$<,$@,460,$(ECO_LANE)/rdc_lane.lef)
