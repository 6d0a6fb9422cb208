# REVISION 2
# A metal-only ECO on the production base's routed top: the change is mapped onto the base's spare cells and routed
# on Metal1 to Metal3, so that every other mask of release 1.3 is reused. Run from the repository root with
# make -f flow/rev2.mk TARGET. The base's folders are read and never made from here: a missing one stops the run.
.DEFAULT_GOAL := rev2-all

PYTHON    ?= python3
THREADS   := 4
export THREADS
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk

include tools/tools.mk
include tools/rev2.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_CELLS   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_CELLS   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF     := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# BASE
BASE_LANE := build/base/rdc_lane
BASE_TOP  := build/base/rdc_top
BASE_DEF  := $(BASE_TOP)/final.def
BASE_NETLIST := $(BASE_TOP)/final.v
LANE_LEF  := $(BASE_LANE)/rdc_lane.lef
LANE_SLOW := $(BASE_LANE)/rdc_lane_slow.lib
LANE_FAST := $(BASE_LANE)/rdc_lane_fast.lib
LANE_GDS  := $(BASE_LANE)/final.gds
GRADE_SDC := build/grade/grade.sdc
TOP_SDC   := constraints/rdc_top_150mhz_func.sdc
TOP_RESETS := rst_n presetn

# SOURCES
# The revision's source tree: by default the one that the revision's own make file writes. Any other patched copy of
# revision 1's tree can stand in for it through REV2_SRC.
REV2      := build/rev2
REV2_SRC  ?= $(REV2)/src
REV2_TOP  := $(REV2)/rdc_top
BASE_DESIGN := designs/rdc_top_150mhz_base.json
TOP_FILES := $(shell $(PYTHON) -c 'import json,sys; print(" ".join(f.replace("build/eco/src/", sys.argv[2] + "/", 1) for f in json.load(open(sys.argv[1]))["files"]))' $(BASE_DESIGN) $(REV2_SRC))

# CONTENT STAMPS
# A stage waits on a stamp of its inputs' sums and settings, rewritten only when they change.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: rev2-all rev2-dev-src rev2-synth rev2-cones rev2-patch rev2-spares rev2-route rev2-check rev2-check-bad \
	rev2-timing rev2-gds FORCE
FORCE:

# DEVELOPMENT SOURCES
# Revision 1's patched tree (rtl, model, tb and tests with the ECO 1 patches in their order) and, on top, the patches
# in REV2_DEV_PATCHES. Its output is a tree for REV2_SRC while the revision's own tree is not there.
REV2_DEV_PATCHES ?=
REV2_DEV_SRC     := $(REV2)/dev/src
ECO1_PATCHES     := $(addprefix eco/,rtl.patch model.patch tests.patch tb.patch)
ECO1_COPIED      := rtl model tb tests

rev2-dev-src: $(REV2_DEV_SRC)/patched

$(REV2)/dev/stamps/src: FORCE $(shell find $(ECO1_COPIED) -type f ! -path '*/__pycache__/*' | sort) $(ECO1_PATCHES) \
		$(REV2_DEV_PATCHES)
	$(call content_stamp,$(REV2_DEV_PATCHES))

$(REV2_DEV_SRC)/patched: $(REV2)/dev/stamps/src
	@test -n "$(REV2_DEV_PATCHES)" || { echo "REV2_DEV_PATCHES names no patch"; exit 1; }
	rm -rf $(REV2_DEV_SRC) && mkdir -p $(REV2_DEV_SRC)
	cp -r $(ECO1_COPIED) $(REV2_DEV_SRC)/
	find $(REV2_DEV_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO1_PATCHES) $(REV2_DEV_PATCHES); do \
		patch -p1 -s -d $(REV2_DEV_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# SYNTHESIS
# The base top's script, constraints, resets and lane views. The lane is a black box; this netlist is the reference
# that the ECO'd top is proved against.
rev2-synth: $(REV2_TOP)/synth/synth.v

$(REV2_TOP)/stamps/synth: FORCE $(TOP_FILES) tools/synth.tcl tools/tools.mk $(TOP_SDC) constraints/rdc_150mhz.sdc \
		$(GRADE_SDC) $(LANE_SLOW) $(LANE_LEF)
	$(call content_stamp,$(TOP_FILES))

$(REV2_TOP)/synth/synth.v: $(REV2_TOP)/stamps/synth
	$(call synthesize,rdc_top,$(TOP_FILES),$(TOP_SDC),$(REV2_TOP)/synth,$(LANE_SLOW),$(LANE_LEF),rdc_lane,$(TOP_RESETS))
	@grep -E "cells$$|rdc_lane|sg13g2_s?dfrbp" $(REV2_TOP)/synth/reports/synth_cells.txt
