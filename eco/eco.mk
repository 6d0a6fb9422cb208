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
