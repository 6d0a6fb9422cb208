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

.PHONY: rev2-all rev2-dev-src rev2-synth rev2-cones rev2-patch rev2-spares rev2-route rev2-check rev2-check-bad rev2-gds-bad \
	rev2-timing rev2-timing-base rev2-gds rev2-spares-record FORCE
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

# CHANGED CONES
# Registers whose next state differs between the base's synthesis and the revision's, outputs that differ and new
# registers, each with its fan-in cone, before any patch is made.
rev2-cones: $(REV2_TOP)/cones/cones.txt

$(REV2_TOP)/stamps/cones: FORCE $(REV2_TOP)/synth/synth.v $(BASE_TOP)/synth.v flow/scripts/rev2_cones.py \
		flow/scripts/rev2_patch.py flow/scripts/eco_cones.py
	$(call content_stamp,cones)

$(REV2_TOP)/cones/cones.txt $(REV2_TOP)/cones/cones.json &: $(REV2_TOP)/stamps/cones
	mkdir -p $(REV2_TOP)/cones
	$(PYTHON) flow/scripts/rev2_cones.py --before $(BASE_TOP)/synth.v --after $(REV2_TOP)/synth/synth.v \
		--lef $(CELL_LEF) $(LANE_LEF) --lib $(SLOW_CELLS) \
		--report $(REV2_TOP)/cones/cones.txt --json $(REV2_TOP)/cones/cones.json

# PATCH
# Found from nets of the base's final netlist (see the patch script for the method). By default a changed cone's leaf
# is first replaced at its cut pins by the revision's signal, whose cone alone is copied; then gate forms are tried,
# and cones that no form covers are copied and mapped onto the spare types by synthesis. REV2_MAP_METHOD = forms skips
# the substitution, and REV2_MAP_METHOD = cover copies every cone. A patch written or
# mended by hand is given as REV2_PATCH; either way it is proved against the revision's netlist before any spare is
# taken.
REV2_MAP_METHOD ?= substitute
REV2_PATCH      ?= $(REV2_TOP)/patch/patch.v
# net4802 (a hold buffer's copy of dsk_req[0]) left a Metal1 spacing fault at its driver that the router could not
# clear once the net was routed again, so the patch reads net3425, the other copy beside it.
REV2_AVOID_NETS ?= net4802
SPARE_TYPES     := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
	sg13g2_buf_4 sg13g2_dlygate4sd3_1
# A group holds one a21oi and one xor2. Mapped for area, the counted events and flags took ten a21oi, more than the
# groups beside the merge hold, so the copied cones are mapped without them.
SPARE_MAP_TYPES ?= $(filter-out sg13g2_a21oi_1 sg13g2_xor2_1,$(SPARE_TYPES))
PATCH_ARGS = --base $(BASE_NETLIST) --after $(REV2_TOP)/synth/synth.v --lef $(CELL_LEF) $(LANE_LEF) --lib $(SLOW_CELLS) \
	--work $(REV2_TOP)/patch

rev2-patch: $(REV2_TOP)/patch/patch.v

$(REV2_TOP)/stamps/patch: FORCE $(REV2_TOP)/cones/cones.json $(REV2_TOP)/synth/synth.v $(BASE_NETLIST) $(BASE_DEF) \
		flow/scripts/rev2_patch.py tools/rev2.mk tools/rev2_spare_synth.tcl
	$(call content_stamp,$(REV2_MAP_METHOD) $(SPARE_MAP_TYPES) $(REV2_AVOID_NETS))

$(REV2_TOP)/patch/patch.v: $(REV2_TOP)/stamps/patch
	$(PYTHON) flow/scripts/rev2_patch.py plan $(PATCH_ARGS) --base-def $(BASE_DEF) --cones $(REV2_TOP)/cones/cones.json \
		--method $(REV2_MAP_METHOD) --plan $(REV2_TOP)/patch/plan.json --cover $(REV2_TOP)/patch/cover.v \
		--avoid $(REV2_AVOID_NETS)
	rm -f $(REV2_TOP)/patch/mapped.v
	if grep -q '^  assign ' $(REV2_TOP)/patch/cover.v; then \
		$(call synthesize_spares,rev2_cover,$(REV2_TOP)/patch/cover.v,$(SPARE_MAP_TYPES),$(REV2_TOP)/patch/mapped.v,$(REV2_TOP)/patch/mapped.log); \
	fi
	$(PYTHON) flow/scripts/rev2_patch.py assemble --plan $(REV2_TOP)/patch/plan.json --cover $(REV2_TOP)/patch/cover.v \
		$$(test -f $(REV2_TOP)/patch/mapped.v && echo --mapped $(REV2_TOP)/patch/mapped.v) \
		--after-name $(REV2_TOP)/synth/synth.v --patch $@

# PATCH PROOF
$(REV2_TOP)/stamps/verify: FORCE $(REV2_PATCH) $(REV2_TOP)/synth/synth.v $(BASE_NETLIST) flow/scripts/rev2_patch.py
	$(call content_stamp,verify)

$(REV2_TOP)/patch/verify.txt: $(REV2_TOP)/stamps/verify
	$(PYTHON) flow/scripts/rev2_patch.py verify $(PATCH_ARGS) --patch $(REV2_PATCH) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@

# SPARES
# Each patch cell on a free spare of its type in the nearest group; the list of spares used, the spares left per
# group and the patch with the buffers and diodes that the assignment adds are written beside the connection edits,
# and that patch is proved again.
rev2-spares: $(REV2_TOP)/spares/spares.txt

$(REV2_TOP)/stamps/spares: FORCE $(REV2_TOP)/patch/verify.txt $(REV2_PATCH) $(BASE_DEF) $(SLOW_CELLS) \
		flow/scripts/rev2_spares.py flow/scripts/rev2_patch.py
	$(call content_stamp,spares)

$(REV2_TOP)/spares/spares.txt $(REV2_TOP)/spares/left.txt $(REV2_TOP)/spares/edits.json $(REV2_TOP)/spares/patch.v &: \
		$(REV2_TOP)/stamps/spares
	mkdir -p $(REV2_TOP)/spares
	$(PYTHON) flow/scripts/rev2_spares.py --def $(BASE_DEF) --lef $(TECH_LEF) $(CELL_LEF) $(LANE_LEF) --lib $(SLOW_CELLS) \
		--patch $(REV2_PATCH) --list $(REV2_TOP)/spares/spares.txt --left $(REV2_TOP)/spares/left.txt --edits $(REV2_TOP)/spares/edits.json \
		--patch-out $(REV2_TOP)/spares/patch.v
	$(PYTHON) flow/scripts/rev2_patch.py verify $(PATCH_ARGS) --patch $(REV2_TOP)/spares/patch.v \
		> $(REV2_TOP)/spares/verify.txt || { cat $(REV2_TOP)/spares/verify.txt; exit 1; }
	@cat $(REV2_TOP)/spares/verify.txt

# ROUTING
# A session from the base's DEF with every other net held as special wiring, the new and touched nets routed on
# Metal1 to Metal3, and their wiring spliced into the base's DEF as text. The ECO'd netlists are written from it.
rev2-route: $(REV2_TOP)/final.def

DEF_ARGS = --def $(BASE_DEF) --lef $(TECH_LEF) $(CELL_LEF) $(LANE_LEF) --edits $(REV2_TOP)/spares/edits.json

$(REV2_TOP)/stamps/route: FORCE $(REV2_TOP)/spares/edits.json $(BASE_DEF) $(LANE_LEF) flow/scripts/rev2_def.py \
		checks/layout.py flow/scripts/rev2_route.tcl
	$(call content_stamp,route)

$(REV2_TOP)/final.def: $(REV2_TOP)/stamps/route
	mkdir -p $(REV2_TOP)/route
	$(PYTHON) flow/scripts/rev2_def.py session $(DEF_ARGS) --report $(REV2_TOP)/route/session.txt \
		--out $(REV2_TOP)/route/session.def
	ROUTE_TECH_LEF=$(TECH_LEF) ROUTE_LEFS='$(CELL_LEF) $(LANE_LEF)' ROUTE_DEF=$(REV2_TOP)/route/session.def \
		ROUTE_OUT=$(REV2_TOP)/route/routed.def $(call pnr_script,flow/scripts/rev2_route.tcl,$(REV2_TOP)/route/route.log)
	@grep "^session:" $(REV2_TOP)/route/route.log
	$(PYTHON) flow/scripts/rev2_def.py splice $(DEF_ARGS) --routed $(REV2_TOP)/route/routed.def --out $@

$(REV2_TOP)/stamps/views: FORCE $(REV2_TOP)/final.def flow/scripts/rev2_views.tcl
	$(call content_stamp,views)

$(REV2_TOP)/final.v $(REV2_TOP)/final.equiv.v $(REV2_TOP)/final.odb &: $(REV2_TOP)/stamps/views
	VIEW_DEF=$(REV2_TOP)/final.def VIEW_LEFS='$(CELL_LEF) $(LANE_LEF)' VIEW_STEM=$(REV2_TOP)/final \
		$(call pnr_script,flow/scripts/rev2_views.tcl,$(REV2_TOP)/final.views.log)

# DEF COMPARISON
# Fails on any component added, removed, moved, re-oriented or re-mastered, on any shape changed on Via3 and above,
# and on any net changed beyond the new nets and the nets whose pins the patch moves; lists the nets rerouted.
rev2-check: $(REV2_TOP)/check/compare.txt

COMPARE_ARGS = --base $(BASE_DEF) --lef $(LANE_LEF) --patch $(REV2_PATCH)

$(REV2_TOP)/stamps/check: FORCE $(REV2_TOP)/final.def $(REV2_PATCH) checks/rev2_def_compare.py checks/layout.py
	$(call content_stamp,check)

$(REV2_TOP)/check/compare.txt $(REV2_TOP)/check/rerouted.txt &: $(REV2_TOP)/stamps/check
	mkdir -p $(REV2_TOP)/check
	$(PYTHON) checks/rev2_def_compare.py $(COMPARE_ARGS) --eco $(REV2_TOP)/final.def --rerouted $(REV2_TOP)/check/rerouted.txt \
		> $(REV2_TOP)/check/compare.txt.new || { cat $(REV2_TOP)/check/compare.txt.new; exit 1; }
	mv $(REV2_TOP)/check/compare.txt.new $(REV2_TOP)/check/compare.txt
	@cat $(REV2_TOP)/check/compare.txt

# Each bad copy must be refused on its own rule; the target fails if the comparison lets one pass.
rev2-check-bad: $(REV2_TOP)/check/rerouted.txt
	$(PYTHON) checks/rev2_def_bad.py --def $(REV2_TOP)/final.def --out $(REV2_TOP)/check/bad \
		--skip $$(cat $(REV2_TOP)/check/rerouted.txt) > $(REV2_TOP)/check/bad_cases.txt
	@status=0; while read -r copy rule; do copy=$${copy%:}; \
		if $(PYTHON) checks/rev2_def_compare.py $(COMPARE_ARGS) --eco $$copy > $$copy.log 2>&1; then \
			echo "passed a bad DEF: $$copy"; status=1; \
		elif grep -q "^FAIL $$rule:" $$copy.log; then echo "refused $$copy on '$$rule'"; \
		else echo "refused $$copy, but not on '$$rule'"; grep "^FAIL" $$copy.log; status=1; fi; \
	done < $(REV2_TOP)/check/bad_cases.txt; exit $$status

# TIMING
# Both clocks' constraints, each corner in a session of its own, with parasitics extracted from the ECO'd DEF: the
# worst setup and hold of the paths through the new nets and through the rerouted ones.
rev2-timing: $(REV2_TOP)/timing/summary.txt

TIMING_RUNS := 150mhz_slow 150mhz_fast 136mhz_slow 136mhz_fast

$(REV2_TOP)/stamps/timing: FORCE $(REV2_TOP)/final.def $(REV2_TOP)/check/rerouted.txt flow/scripts/rev2_timing.tcl \
		constraints/rdc_top_150mhz_func.sdc constraints/rdc_top_func.sdc constraints/rdc_150mhz.sdc $(GRADE_SDC) \
		$(LANE_SLOW) $(LANE_FAST)
	$(call content_stamp,$(TIMING_RUNS))

# $(call time_def,DEF,FOLDER,REROUTED_LIST)
define time_def
	mkdir -p $(2)
	for run in $(TIMING_RUNS); do \
		case $$run in 150mhz*) sdc=constraints/rdc_top_150mhz_func.sdc;; *) sdc=constraints/rdc_top_func.sdc;; esac; \
		case $$run in *slow) libs='$(SLOW_CELLS) $(LANE_SLOW)';; *) libs='$(FAST_CELLS) $(LANE_FAST)';; esac; \
		TIMING_CORNER=$${run#*_} TIMING_LIBS="$$libs" TIMING_LEFS='$(CELL_LEF) $(LANE_LEF)' TIMING_DEF=$(1) \
		TIMING_SDC=$$sdc TIMING_OUT=$(2)/$$run.txt TIMING_NEW_NETS='rev2_*' TIMING_REROUTED=$(3) \
		$(call pnr_script,flow/scripts/rev2_timing.tcl,$(2)/$$run.log) || exit 1; \
	done
	for run in $(TIMING_RUNS); do echo "$$run"; sed -n '2,5p' $(2)/$$run.txt; done > $(2)/summary.txt
	@cat $(2)/summary.txt
endef

$(REV2_TOP)/timing/summary.txt: $(REV2_TOP)/stamps/timing
	$(call time_def,$(REV2_TOP)/final.def,$(REV2_TOP)/timing,$(REV2_TOP)/check/rerouted.txt)

# The base's final DEF under the same script, clocks and corners, for a comparison like for like; it has no new or
# rerouted nets, so only its whole-top figures and violations count.
rev2-timing-base: $(REV2)/base_timing/summary.txt

$(REV2)/stamps/base_timing: FORCE $(BASE_DEF) flow/scripts/rev2_timing.tcl constraints/rdc_top_150mhz_func.sdc \
		constraints/rdc_top_func.sdc constraints/rdc_150mhz.sdc $(GRADE_SDC) $(LANE_SLOW) $(LANE_FAST)
	$(call content_stamp,$(TIMING_RUNS))

$(REV2)/base_timing/summary.txt: $(REV2)/stamps/base_timing
	mkdir -p $(REV2)/base_timing && : > $(REV2)/base_timing/rerouted.txt
	$(call time_def,$(BASE_DEF),$(REV2)/base_timing,$(REV2)/base_timing/rerouted.txt)

# GDS
# The stock flow's stream-out of the ECO'd DEF with the cells' and the base lane's GDS, in a work folder of its own,
# since the technology file finds its LEFs beside the DEF. Every layer is then compared with the base's GDS, and
# the stage fails if a layer other than Metal1 to Metal3 and their vias differs.
rev2-gds: $(REV2_TOP)/gds/layers.txt

REV2_ORFS    := $(REV2_TOP)/gds/orfs
REV2_RESULTS := $(REV2_ORFS)/results/ihp-sg13g2/rdc_top/base

$(REV2_TOP)/stamps/gds: FORCE $(REV2_TOP)/final.def $(LANE_GDS) $(BASE_TOP)/final.gds flow/rdc_top_base/config.mk \
		checks/rev2_gds_layers.py
	$(call content_stamp,gds)

$(REV2_TOP)/final.gds $(REV2_TOP)/gds/layers.txt &: $(REV2_TOP)/stamps/gds
	rm -rf $(REV2_ORFS) && mkdir -p $(REV2_RESULTS) $(REV2_ORFS)/logs/ihp-sg13g2/rdc_top/base
	cp $(REV2_TOP)/final.def $(REV2_RESULTS)/6_final.def
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/flow/rdc_top_base/config.mk WORK_HOME=$(CURDIR)/$(REV2_ORFS) NUM_CORES=$(THREADS) \
		$(ORFS_TOOL_VARS) LANE_DIR=$(CURDIR)/$(BASE_LANE) do-gds > $(REV2_TOP)/gds/gds.log 2>&1 \
		|| { tail -20 $(REV2_TOP)/gds/gds.log; exit 1; }
	cp $(REV2_RESULTS)/6_final.gds $(REV2_TOP)/final.gds
	$(PYTHON) checks/rev2_gds_layers.py --base $(BASE_TOP)/final.gds --eco $(REV2_TOP)/final.gds --threads $(THREADS) \
		--report $(REV2_TOP)/gds/layers.txt.new || { cat $(REV2_TOP)/gds/layers.txt.new; exit 1; }
	mv $(REV2_TOP)/gds/layers.txt.new $(REV2_TOP)/gds/layers.txt

# EVERY STAGE
rev2-all: $(REV2_TOP)/check/compare.txt rev2-check-bad $(REV2_TOP)/final.v $(REV2_TOP)/timing/summary.txt \
	$(REV2_TOP)/gds/layers.txt

# A copy of the ECO'd GDS with one Metal4 shape added must be refused by the layer comparison.
rev2-gds-bad: $(REV2_TOP)/gds/layers.txt
	$(PYTHON) checks/rev2_gds_bad.py --gds $(REV2_TOP)/final.gds --out $(REV2_TOP)/gds/bad_metal4.gds
	@if $(PYTHON) checks/rev2_gds_layers.py --base $(BASE_TOP)/final.gds --eco $(REV2_TOP)/gds/bad_metal4.gds \
		--threads $(THREADS) --report $(REV2_TOP)/gds/bad_metal4.txt > /dev/null; then \
		echo "layer comparison passed a GDS with a Metal4 shape added"; exit 1; fi
	@grep "^50/0 " $(REV2_TOP)/gds/bad_metal4.txt
	@echo "layer comparison refused the GDS with a Metal4 shape added, as it should"

# RECORD OF THE SPARES USED
# The list of spares used and the patch with its diodes, copied into eco/rev2 for the spare check of the ECO'd DEF
# (checks/rev2_spares.mk), which fails while the copies differ from the build's. Run after an ECO whose result is
# kept, and commit the copies with it.
rev2-spares-record: $(REV2_TOP)/spares/spares.txt $(REV2_TOP)/spares/patch.v
	mkdir -p eco/rev2
	cp $(REV2_TOP)/spares/spares.txt eco/rev2/spares_used.txt
	cp $(REV2_TOP)/spares/patch.v eco/rev2/spares_patch.v

# PICTURE
# The ECO'd top with its spare groups, and the spares that the committed list names as used marked green over them.
.PHONY: rev2-pictures
rev2-pictures: doc/images/rdc_top_rev2_spares.png

doc/images/rdc_top_rev2_spares.png: $(REV2_TOP)/final.def eco/rev2/spares_used.txt $(LANE_LEF) checks/spare_picture.py
	$(PYTHON) checks/spare_picture.py --def $< --lef $(LANE_LEF) --used eco/rev2/spares_used.txt --width 460 --png $@
