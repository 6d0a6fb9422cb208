.DEFAULT_GOAL := all

include flow/flow.mk
include eco/eco.mk
include eco/units.mk
include eco/bench.mk
include eco/equiv.mk
include checks/checks.mk
include flow/handoff.mk
include tests/formal/bridge_mutant/rules.mk

PYTHON ?= python3
SIGNOFF_OUT := build/signoff

.PHONY: all ci bench bench-150mhz units cases function-lane function-top function-lane-eco function-top-eco early-lane early-top \
	signoff-lane signoff-top signoff-lane-eco signoff-top-eco signoff signoff-release-1.0 signoff-release-1.5 worst-paths

# EVERY RESULT
# Both levels of release 1.0 to GDS with the lane's views, the 150 MHz grade from synthesis (release 1.2.1), the
# production base from synthesis (release 1.3) and revision 4 from synthesis. The hand-off sets count from sign-off's
# parasitics, so make signoff writes them. The layouts that revision 4 no longer needs, ECO 1 on release 1.0.1's
# databases (make eco-all), revision 2's metal-only change on the base (make rev2-all) and revision 3 from synthesis
# (make rev3-all), stay out of it, and the release targets that read them build them.
all: lane-final lane-abstract lane-equiv top-final grade150-all base-all rev4-all

# MODEL AND BENCH
cases:
	$(PYTHON) model/gen_cases.py

bench:
	tests/run_bench.sh

# The grade's bench, every run at 6.66 ns, from the patched copy.
bench-150mhz: eco-src
	cd $(ECO_SRC) && PERIOD_NS=6.66 BENCH_BUILD=$(CURDIR)/build/bench_150mhz tests/run_bench.sh

# Every unit suite runs even after one fails, and the target fails if any did.
UNIT_BUILD ?= build/units

units:
	@status=0; \
	$(PYTHON) tests/unit/front/run.py --build $(UNIT_BUILD)/front --jobs 4 || status=1; \
	$(PYTHON) tests/unit/front/loop_latency.py --build $(UNIT_BUILD)/front_latency --jobs 4 || status=1; \
	$(PYTHON) tests/unit/lane/run.py --build $(UNIT_BUILD)/lane --jobs 4 || status=1; \
	$(PYTHON) tests/unit/top/run.py --build $(UNIT_BUILD)/top || status=1; \
	tests/unit/control/run.sh --build $(UNIT_BUILD)/control || status=1; \
	[ $$status = 0 ] || echo "units: at least one unit suite failed"; \
	exit $$status

# SIGN-OFF BY GROUP
function-lane:
	signoff run signoff/rdc_lane.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_lane

function-top:
	signoff run signoff/rdc_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_top

function-lane-eco: $(ECO_SRC)/patched
	signoff run signoff/rdc_lane_eco.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_lane_eco

function-top-eco: $(ECO_SRC)/patched
	signoff run signoff/rdc_top_eco.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_top_eco

early-lane: $(LANE)/placed.def
	signoff run signoff/rdc_lane.toml --early $(LANE)/placed.def --out $(SIGNOFF_OUT)/early_lane

early-top: $(TOP)/box/synth.v
	signoff run signoff/rdc_top.toml --early $(TOP)/box/synth.v --out $(SIGNOFF_OUT)/early_top

# RTL EQUIVALENCE
# Modules recoded after the RTL freeze, each proved equal to its frozen text. Both texts are proved register by register
# against one netlist of the recoded text, so the two proofs together pair the registers of the texts. Any exit but 0
# of either proof, an undecided one included, fails the target.
RTL_FREEZE  := 4d74f24
RTL_RECODED := rdc_canceller rdc_merge
RTL_EQUIV   ?= build/rtl_equiv

# $(call prove_recoded,MODULE,RECODED_FILE,FOLDER)
prove_recoded = mkdir -p $(3) && folder=$$(realpath $(3)) && rm -rf $$folder/* && mkdir -p $$folder/in && \
	git show $(RTL_FREEZE):rtl/$(1).v > $$folder/frozen.v && \
	{ $(call synthesize_unit,$(1),$(2),$(SLOW_CELLS),$$folder/in) > $$folder/synth.log 2>&1 || \
		{ tail -20 $$folder/synth.log; exit 1; }; } && \
	status=0 && for text in frozen recoded; do \
		source=$$folder/frozen.v; [ $$text = recoded ] && source=$(2); \
		$(call equiv_reference,$(1),$$source,$(SLOW_CELLS),$$folder/in/$$text.v) > $$folder/$$text.reference.log 2>&1 || \
			{ tail -20 $$folder/$$text.reference.log; exit 1; }; \
		sed -e "s|@TEXT@|$$text|g" -e 's|@TOP@|$(1)|' -e 's|@SLOW_CELLS@|$(SLOW_CELLS)|' -e 's|@THREADS@|$(THREADS)|' \
			tools/equiv_rtl.yaml > $$folder/$$text.yaml; \
		( $(call equiv_check,$$folder,$$text.yaml) ) > $$folder/$$text.run.log 2>&1; code=$$?; \
		echo "$(1), $$text text against the recoded netlist: exit $$code"; tail -1 $$folder/$$text.run.log; \
		[ $$code = 0 ] || status=1; \
	done; exit $$status

.PHONY: rtl-equiv rtl-equiv-bad

rtl-equiv: $(addprefix rtl-equiv-,$(RTL_RECODED))

rtl-equiv-%: FORCE
	@$(call prove_recoded,$*,rtl/$*.v,$(RTL_EQUIV)/$*)

# A canceller that fills its buffer from the top entry down. Its own text must prove equal to its netlist, and the
# frozen text must be refused as not equal (exit 1).
rtl-equiv-bad: FORCE
	@mkdir -p $(RTL_EQUIV)
	@if ( $(call prove_recoded,rdc_canceller,tests/cases/rtl_equiv_bad/rdc_canceller.v,$(RTL_EQUIV)/bad) ) \
		> $(RTL_EQUIV)/bad.log 2>&1; then cat $(RTL_EQUIV)/bad.log; echo "rtl-equiv passed an altered canceller"; exit 1; fi
	@cat $(RTL_EQUIV)/bad.log
	@grep -q "frozen text against the recoded netlist: exit 1$$" $(RTL_EQUIV)/bad.log && \
		grep -q "recoded text against the recoded netlist: exit 0$$" $(RTL_EQUIV)/bad.log || \
		{ echo "rtl-equiv failed on the altered canceller for another reason than a difference"; exit 1; }
	@echo "rtl-equiv-bad: refused the altered canceller as not equal, as expected"

# WHOLE SIGN-OFF
# Revision 3: every level from the committed files to GDS, then the sign-off command on revision 3's lane and top at
# 6.66 and 7.35 ns, the lane before the top at each clock, one after the other, with the project's own checks on
# revision 3's layouts beside them, then the checks that read each clock's sign-off runs, the worst paths, the hand-off
# set of each clock and the pictures. A configuration that fails does not stop the others, and
# the target fails if any did. SIGNOFF_FLAGS passes --record or --release on.
SIGNOFF_FLAGS ?=
HANDOFF_TARGETS := handoff handoff-check handoff-check-liberty-bad handoff-compare handoff-trace
BASE_CHECKS = --no-print-directory -f checks/rdc_base.mk

signoff-lane: lane-final lane-abstract
	signoff run signoff/rdc_lane.toml $(SIGNOFF_FLAGS)

signoff-top: top-final power-sources
	signoff run signoff/rdc_top.toml $(SIGNOFF_FLAGS)

signoff-lane-eco: eco-all
	signoff run signoff/rdc_lane_eco.toml $(SIGNOFF_FLAGS)

signoff-top-eco: eco-all
	signoff run signoff/rdc_top_eco.toml $(SIGNOFF_FLAGS)

signoff: all
	@mkdir -p build/checks
	status=0; \
	$(MAKE) rev4-checks-on-layout > build/checks/rev4_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/rdc_lane_150mhz_rev4.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/rdc_top_150mhz_rev4.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/rdc_lane_rev4.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/rdc_top_rev4.toml $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	cat build/checks/rev4_checks.log; \
	$(MAKE) -k rev4-checks-on-signoff || status=1; \
	$(MAKE) worst-paths WORST_LEVELS='rdc_lane_150mhz-rev4 rdc_top_150mhz-rev4 rdc_lane-rev4 rdc_top-rev4' || status=1; \
	$(MAKE) rev4-handoff || status=1; \
	$(MAKE) rev4-pictures || status=1; \
	exit $$status

# RELEASE 1.5
# Revision 3's configurations on revision 3's layouts, with its own checks as they ran for it.
signoff-release-1.5: all rev3-all
	@mkdir -p build/checks
	status=0; \
	$(MAKE) rev3-checks-on-layout > build/checks/rev3_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/rdc_lane_150mhz_rev3.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/rdc_top_150mhz_rev3.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/rdc_lane_rev3.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/rdc_top_rev3.toml $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	cat build/checks/rev3_checks.log; \
	$(MAKE) -k rev3-checks-on-signoff || status=1; \
	$(MAKE) worst-paths WORST_LEVELS='rdc_lane_150mhz-rev3 rdc_top_150mhz-rev3 rdc_lane-rev3 rdc_top-rev3' || status=1; \
	$(MAKE) rev3-handoff || status=1; \
	$(MAKE) rev3-pictures || status=1; \
	exit $$status

# RELEASE 1.4
# Revision 2's configurations on the base's lanes and revision 2's top, with its own checks as they ran for it.
signoff-release-1.4: all rev2-all
	@mkdir -p build/checks
	status=0; \
	$(MAKE) rev2-checks-on-layout > build/checks/rev2_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/rdc_lane_150mhz_base.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/rdc_top_150mhz_rev2.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/rdc_lane_base.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/rdc_top_rev2.toml $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	cat build/checks/rev2_checks.log; \
	$(MAKE) -k rev2-checks-on-signoff || status=1; \
	$(MAKE) worst-paths WORST_LEVELS='rdc_lane_150mhz-base rdc_top_150mhz-rev2 rdc_lane-base rdc_top-rev2' || status=1; \
	$(MAKE) rev2-handoff || status=1; \
	$(MAKE) rev2-pictures || status=1; \
	exit $$status

# RELEASE 1.3
# The production base's four configurations on the layouts that make rebuilds, with its own checks as they ran for it.
signoff-release-1.3: all
	@mkdir -p build/checks
	status=0; \
	$(MAKE) base-checks-on-layout > build/checks/base_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/rdc_lane_150mhz_base.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/rdc_top_150mhz_base.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/rdc_lane_base.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/rdc_top_base.toml $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	cat build/checks/base_checks.log; \
	$(MAKE) -k base-checks-on-signoff || status=1; \
	$(MAKE) worst-paths WORST_LEVELS='rdc_lane_150mhz-base rdc_top_150mhz-base rdc_lane-base rdc_top-base' || status=1; \
	$(MAKE) base-handoff || status=1; \
	$(MAKE) base-reports || status=1; \
	$(MAKE) base-pictures || status=1; \
	exit $$status

# HAND-OFF SETS OF EVERY RELEASE
# Release 1.1's set, release 1.2.1's and the base's at both clocks, each with its checks, its bad cases, the models
# written without the settings and the trace of apb_enable and apb_sel. A set counts from sign-off's extraction of its
# layout. Where the build folder holds no whole sign-off run of a configuration, only the groups that the set reads are
# run, into that run's folder, the lane first, because the top's power counts the lane's run.
HANDOFF_RUN_CONFIGS := rdc_lane-eco1:rdc_lane_eco rdc_top-eco1:rdc_top_eco rdc_lane_150mhz:rdc_lane_150mhz \
	rdc_top_150mhz:rdc_top_150mhz rdc_lane_150mhz-base:rdc_lane_150mhz_base rdc_top_150mhz-base:rdc_top_150mhz_base \
	rdc_lane-base:rdc_lane_base rdc_top-base:rdc_top_base
HANDOFF_RUN_GROUPS  := parasitics,slack,power,ir

.PHONY: handoff-runs handoff-releases lane-settings-compare

handoff-runs: all eco-all
	@for entry in $(HANDOFF_RUN_CONFIGS); do name=$${entry%%:*}; config=signoff/$${entry#*:}.toml; \
		verdict=$$($(PYTHON) -c 'import json,sys; print(json.load(open(sys.argv[1]))["verdict"])' \
			$(SIGNOFF_OUT)/$$name/report.json 2>/dev/null); \
		case "$$verdict" in PASS|OPEN|FAIL) echo "handoff-runs: $$name has a whole sign-off run ($$verdict)"; continue;; esac; \
		signoff run $$config --only $(HANDOFF_RUN_GROUPS) --out $(SIGNOFF_OUT)/$$name || exit 1; \
	done

handoff-releases: handoff-runs
	status=0; \
	$(MAKE) eco-signoff-runs && $(MAKE) -f eco/checks.mk $(HANDOFF_TARGETS) || status=1; \
	$(MAKE) grade150-handoff || status=1; \
	$(MAKE) base-handoff || status=1; \
	exit $$status

# The lanes' views written with the hand-off model settings, beside their own, to show whether the lanes carry the
# same difference; a lane whose views differ is listed, and its own views are left as they are.
LANE_SETTINGS := build/checks/lane_settings

lane-settings-compare: all eco-all
	@rm -rf $(LANE_SETTINGS) && mkdir -p $(LANE_SETTINGS)
	@for entry in build/rdc_lane:build/rdc_lane build/eco/rdc_lane:build/rdc_lane build/150mhz/rdc_lane:build/150mhz/rdc_lane \
			build/base/rdc_lane:build/base/rdc_lane; do lane=$${entry%%:*}; sdc=$${entry#*:}/abstract.sdc; \
		out=$(LANE_SETTINGS)/$$(echo $$lane | tr / _); mkdir -p $$out; \
		for corner in slow typical fast; do \
			ABSTRACT_ODB=$$lane/final.odb ABSTRACT_SDC=$$sdc ABSTRACT_CORNER=$$corner GRADE_ROLE=$$corner \
			ABSTRACT_STEM=$$out/rdc_lane ABSTRACT_MODEL_TCL=tools/handoff_model.tcl \
			$(call pnr_script,flow/scripts/handoff_abstract.tcl,$$out/abstract_$$corner.log) || exit 1; \
			if cmp -s $$out/rdc_lane_$$corner.lib $$lane/rdc_lane_$$corner.lib; then \
				echo "same     $$lane rdc_lane_$$corner.lib"; else echo "DIFFERS  $$lane rdc_lane_$$corner.lib"; fi; \
		done; \
	done | tee $(LANE_SETTINGS)/summary.txt
	@test $$(grep -c . $(LANE_SETTINGS)/summary.txt) -eq 12

# REVISION 2
# The revision's source tree, the metal-only change on the base's routed top (flow/rev2.mk), its own checks on the
# layout and on each clock's sign-off runs, and its hand-off set at each clock. Revision 2's top is signed off over the
# base's lane, whose runs the top's configurations name.
REV2_CHECKS = --no-print-directory -f checks/rev2_checks.mk
REV2_CLOCKS := 150mhz:rdc_lane_150mhz-base:rdc_top_150mhz-rev2 136mhz:rdc_lane-base:rdc_top-rev2

.PHONY: rev2-all rev2-signoff-runs rev2-checks-on-layout rev2-checks-on-signoff rev2-handoff rev2-pictures

rev2-all: base-all
	$(MAKE) --no-print-directory -f eco/rev2/rev2.mk rev2-src
	$(MAKE) --no-print-directory -f flow/rev2.mk rev2-all rev2-gds

rev2-pictures: rev2-all
	$(MAKE) --no-print-directory -f flow/rev2.mk rev2-pictures

rev2-signoff-runs:
	@for entry in $(REV2_CLOCKS); do clock=$${entry%%:*}; runs=$${entry#*:}; \
		mkdir -p $(SIGNOFF_OUT)/rev2_$$clock; \
		ln -sfn ../$${runs%%:*} $(SIGNOFF_OUT)/rev2_$$clock/rdc_lane; \
		ln -sfn ../$${runs#*:} $(SIGNOFF_OUT)/rev2_$$clock/rdc_top; \
	done

# The base lane's layout checks ran for release 1.3 and its layout is unchanged, so these read the revised top over it.
rev2-checks-on-layout:
	status=0; \
	$(MAKE) $(REV2_CHECKS) -k trunk-report latency-check antenna-strict rev2-checks rev2-checks-bad || status=1; \
	$(MAKE) --no-print-directory -f checks/rev2_equiv.mk rev2-equiv rev2-equiv-uncut rev2-equiv-bad || status=1; \
	$(MAKE) --no-print-directory -f flow/rev2.mk rev2-check-bad rev2-gds-bad || status=1; \
	exit $$status

rev2-checks-on-signoff: rev2-signoff-runs
	@status=0; for entry in $(REV2_CLOCKS); do clock=$${entry%%:*}; \
		$(MAKE) $(REV2_CHECKS) REV2_CLOCK=$$clock -k $(CHECKS_ON_SIGNOFF) || status=1; \
	done; exit $$status

rev2-handoff: rev2-signoff-runs
	@status=0; for entry in $(REV2_CLOCKS); do clock=$${entry%%:*}; \
		$(MAKE) $(REV2_CHECKS) REV2_CLOCK=$$clock -k $(HANDOFF_TARGETS) || status=1; \
	done; exit $$status

# REVISION 3
# The revision's source tree (eco/rev3/rev3.mk) and both levels closed again from synthesis on it, with the base's
# floorplan, stages and spare cells, in build/rev3. Each stage of flow/flow.mk runs there under the same name: make
# rev3-lane-place, rev3-top-final and so on.
REV3 = --no-print-directory -f flow/rdc_rev3.mk

.PHONY: rev3-src rev3-all

rev3-src:
	$(MAKE) --no-print-directory -f eco/rev3/rev3.mk rev3-src

rev3-all: rev3-src grade
	$(MAKE) $(REV3) lane-final lane-abstract top-final power-sources

rev3-%: rev3-src grade FORCE
	$(MAKE) $(REV3) $*

# The project's own checks on revision 3's layouts and on each clock's sign-off runs, and its hand-off set at each
# clock. Each target expects its layouts and runs to be there already and builds none of them.
REV3_CHECKS = --no-print-directory -f checks/rdc_rev3.mk
REV3_CLOCKS := 150mhz:rdc_lane_150mhz-rev3:rdc_top_150mhz-rev3 136mhz:rdc_lane-rev3:rdc_top-rev3

.PHONY: rev3-signoff-runs rev3-checks-on-layout rev3-checks-on-signoff rev3-handoff rev3-pictures

rev3-signoff-runs:
	@for entry in $(REV3_CLOCKS); do clock=$${entry%%:*}; runs=$${entry#*:}; \
		mkdir -p $(SIGNOFF_OUT)/rev3_$$clock; \
		ln -sfn ../$${runs%%:*} $(SIGNOFF_OUT)/rev3_$$clock/rdc_lane; \
		ln -sfn ../$${runs#*:} $(SIGNOFF_OUT)/rev3_$$clock/rdc_top; \
	done

rev3-checks-on-layout:
	$(MAKE) $(REV3_CHECKS) -k $(CHECKS_ON_LAYOUT) reset-sim-final spare-check spare-check-bad-lane spare-check-bad-top

rev3-checks-on-signoff: rev3-signoff-runs
	@status=0; for entry in $(REV3_CLOCKS); do clock=$${entry%%:*}; \
		$(MAKE) $(REV3_CHECKS) REV3_CLOCK=$$clock -k $(CHECKS_ON_SIGNOFF) || status=1; \
	done; exit $$status

rev3-handoff: rev3-signoff-runs
	@status=0; for entry in $(REV3_CLOCKS); do clock=$${entry%%:*}; \
		$(MAKE) $(REV3_CHECKS) REV3_CLOCK=$$clock -k $(HANDOFF_TARGETS) || status=1; \
	done; exit $$status

rev3-pictures: rev3-src grade
	$(MAKE) $(REV3) pictures

# REVISION 4
# The revision's source tree (eco/rev4/rev4.mk) and both levels closed again from synthesis on it, with the base's
# floorplan, stages and spare cells, in build/rev4. Each stage of flow/flow.mk runs there under the same name: make
# rev4-lane-place, rev4-top-final and so on.
REV4 = --no-print-directory -f flow/rdc_rev4.mk

.PHONY: rev4-src rev4-all

rev4-src:
	$(MAKE) --no-print-directory -f eco/rev4/rev4.mk rev4-src

rev4-all: rev4-src grade
	$(MAKE) $(REV4) lane-final lane-abstract top-final power-sources

rev4-%: rev4-src grade FORCE
	$(MAKE) $(REV4) $*

# The project's own checks on revision 4's layouts and on each clock's sign-off runs, and its hand-off set at each
# clock. Each target expects its layouts and runs to be there already and builds none of them.
REV4_CHECKS = --no-print-directory -f checks/rdc_rev4.mk
REV4_CLOCKS := 150mhz:rdc_lane_150mhz-rev4:rdc_top_150mhz-rev4 136mhz:rdc_lane-rev4:rdc_top-rev4

.PHONY: rev4-signoff-runs rev4-checks-on-layout rev4-checks-on-signoff rev4-handoff rev4-pictures

rev4-signoff-runs:
	@for entry in $(REV4_CLOCKS); do clock=$${entry%%:*}; runs=$${entry#*:}; \
		mkdir -p $(SIGNOFF_OUT)/rev4_$$clock; \
		ln -sfn ../$${runs%%:*} $(SIGNOFF_OUT)/rev4_$$clock/rdc_lane; \
		ln -sfn ../$${runs#*:} $(SIGNOFF_OUT)/rev4_$$clock/rdc_top; \
	done

rev4-checks-on-layout:
	$(MAKE) $(REV4_CHECKS) -k $(CHECKS_ON_LAYOUT) reset-sim-final spare-check spare-check-bad-lane spare-check-bad-top

rev4-checks-on-signoff: rev4-signoff-runs
	@status=0; for entry in $(REV4_CLOCKS); do clock=$${entry%%:*}; \
		$(MAKE) $(REV4_CHECKS) REV4_CLOCK=$$clock -k $(CHECKS_ON_SIGNOFF) || status=1; \
	done; exit $$status

rev4-handoff: rev4-signoff-runs
	@status=0; for entry in $(REV4_CLOCKS); do clock=$${entry%%:*}; \
		$(MAKE) $(REV4_CHECKS) REV4_CLOCK=$$clock -k $(HANDOFF_TARGETS) || status=1; \
	done; exit $$status

rev4-pictures: rev4-src grade
	$(MAKE) $(REV4) pictures

# RELEASE 1.3.1
# The hand-off sets of every release, the lanes' views with the hand-off settings, and the base lane's clock tree and
# add-compare-select paths against release 1.2.1's.
.PHONY: release-1.3.1 build-compare

release-1.3.1: handoff-releases
	$(MAKE) lane-settings-compare
	$(MAKE) -f checks/tree_trace.mk tree-trace

# Every level's final DEF and netlist and every lane's LEF and Liberty against another build folder, byte for byte.
COMPARE_BUILD ?=
BUILD_LEVELS  := rdc_lane rdc_top eco/rdc_lane eco/rdc_top 150mhz/rdc_lane 150mhz/rdc_top base/rdc_lane base/rdc_top
BUILD_LANES   := rdc_lane eco/rdc_lane 150mhz/rdc_lane base/rdc_lane
BUILD_VIEWS   := $(foreach level,$(BUILD_LEVELS),$(level)/final.def $(level)/final.v) \
	$(foreach lane,$(BUILD_LANES),$(lane)/rdc_lane.lef $(foreach corner,slow typical fast,$(lane)/rdc_lane_$(corner).lib))

# The same views against a committed list of their sums, so that a rebuild on another machine can be held against
# the release it should equal without that release's build folder. make build-sums writes the list from the build
# folder (run it only on a release's build, and commit the list with the release's record); build-sums-check holds
# the build folder against it, and build-sums-check-bad must see it refuse a list with one sum changed.
BUILD_SUMS     ?= runs/build-views.sha256
BUILD_SUM_VIEWS = $(BUILD_VIEWS) rev2/rdc_top/final.def rev2/rdc_top/final.v

.PHONY: build-sums build-sums-check build-sums-check-bad
build-sums:
	@{ echo "# sha256 of every level's final DEF and netlist and every lane's LEF and Liberty; generated by make build-sums"; \
		cd build && sha256sum $(BUILD_SUM_VIEWS); } > $(BUILD_SUMS)
	@echo "build-sums: $$(grep -vc '^#' $(BUILD_SUMS)) views written to $(BUILD_SUMS)"

build-sums-check:
	@test -s $(BUILD_SUMS) || { echo "build-sums-check: no list $(BUILD_SUMS)"; exit 1; }
	@listed=$$(grep -v '^#' $(BUILD_SUMS) | awk '{print $$2}' | sort | tr '\n' ' '); \
	wanted=$$(echo $(BUILD_SUM_VIEWS) | tr ' ' '\n' | sort | tr '\n' ' '); \
	[ "$$listed" = "$$wanted" ] || { echo "build-sums-check: $(BUILD_SUMS) does not list exactly the views"; exit 1; }
	@cd build && grep -v '^#' $(CURDIR)/$(BUILD_SUMS) | sha256sum --check --strict

build-sums-check-bad:
	@mkdir -p build/checks/build_sums_bad
	@grep -v '^#' $(BUILD_SUMS) | awk 'NR == 1 { $$1 = "0000000000000000000000000000000000000000000000000000000000000000" } \
		{ print $$1 "  " $$2 }' > build/checks/build_sums_bad/list.sha256
	@if $(MAKE) --no-print-directory build-sums-check BUILD_SUMS=build/checks/build_sums_bad/list.sha256 \
		> build/checks/build_sums_bad/check.log 2>&1; then cat build/checks/build_sums_bad/check.log; \
		echo "build-sums-check passed a list with one sum changed"; exit 1; fi
	@grep "FAILED" build/checks/build_sums_bad/check.log
	@echo "build-sums-check refused the list with one sum changed, as expected"

build-compare:
	@test -n "$(COMPARE_BUILD)" || { echo "build-compare: set COMPARE_BUILD to the other build folder"; exit 1; }
	@status=0; for view in $(BUILD_VIEWS); do \
		if [ ! -s build/$$view ] || [ ! -s $(COMPARE_BUILD)/$$view ]; then echo "MISSING  $$view"; status=1; \
		elif cmp -s build/$$view $(COMPARE_BUILD)/$$view; then \
			echo "equal    $$view $$(sha256sum < build/$$view | cut -c1-16)"; \
		else echo "DIFFERS  $$view"; status=1; fi; \
	done; exit $$status

# RELEASES 1.1 AND 1.2.1
# Each earlier release's configurations on its rebuilt databases, with the project's own checks as they ran for it:
# release 1.1 (ECO 1 on release 1.0's routed layouts) and release 1.2.1 (the 150 MHz grade).
.PHONY: signoff-release-1.1 signoff-release-1.2.1

signoff-release-1.1: lane-final lane-abstract top-final eco-all
	@mkdir -p build/checks
	status=0; \
	$(MAKE) -k eco-checks-on-layout eco-units-long > build/checks/eco1_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/rdc_lane_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/rdc_top_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	cat build/checks/eco1_checks.log; \
	$(MAKE) -k eco-checks-on-signoff || status=1; \
	$(MAKE) worst-paths WORST_LEVELS='rdc_lane-eco1 rdc_top-eco1' || status=1; \
	$(MAKE) -f eco/checks.mk $(HANDOFF_TARGETS) || status=1; \
	$(MAKE) eco-equiv-release eco-equiv-release-bad || status=1; \
	$(MAKE) eco-pictures || status=1; \
	exit $$status

signoff-release-1.2.1: grade150-all
	@mkdir -p build/checks
	status=0; \
	$(MAKE) -k grade150-checks-on-layout eco-stall-trace > build/checks/grade150_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/rdc_lane_150mhz.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/rdc_top_150mhz.toml $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	cat build/checks/grade150_checks.log; \
	$(MAKE) -k grade150-checks-on-signoff || status=1; \
	$(MAKE) worst-paths WORST_LEVELS='rdc_lane_150mhz rdc_top_150mhz' || status=1; \
	$(MAKE) grade150-handoff || status=1; \
	$(MAKE) grade150-reports || status=1; \
	$(MAKE) grade150-pictures || status=1; \
	exit $$status

# RELEASE 1.0
# The frozen design's own configurations on its rebuilt databases, one after the other, with the project's own checks
# as they ran for release 1.0.
CHECKS_ON_LAYOUT  = trunk-report scan-shift reset-sim latency-check antenna-strict
CHECKS_ON_SIGNOFF = current-density flat-timing port-latency

signoff-release-1.0: lane-final lane-abstract top-final power-sources
	@mkdir -p build/checks
	status=0; \
	$(MAKE) -k $(CHECKS_ON_LAYOUT) > build/checks/checks.log 2>&1 & checks=$$!; \
	signoff run signoff/rdc_lane.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/rdc_top.toml $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	cat build/checks/checks.log; \
	$(MAKE) -k $(CHECKS_ON_SIGNOFF) || status=1; \
	$(MAKE) worst-paths || status=1; \
	exit $$status

# WORST PATHS
# The worst late and early path of each mode and corner in the last whole sign-off of each level, for the run records.
WORST_LEVELS ?= rdc_lane rdc_top

worst-paths:
	@mkdir -p build/checks
	@for level in $(WORST_LEVELS); do \
		$(PYTHON) checks/worst_paths.py $(SIGNOFF_OUT)/$$level > build/checks/worst_paths_$$level.txt || exit 1; \
		cat build/checks/worst_paths_$$level.txt; \
	done

# 150 MHZ GRADE
# Revision 1 closed again at a 6.66 ns clk, from synthesis, in build/150mhz. Each stage of flow/flow.mk runs there
# under the same name: make grade150-lane-place, grade150-top-final and so on.
GRADE150 = --no-print-directory -f flow/rdc_150mhz.mk

.PHONY: grade150-all
grade150-all: eco-src grade
	$(MAKE) $(GRADE150) lane-final lane-abstract top-final power-sources

grade150-%: eco-src grade FORCE
	$(MAKE) $(GRADE150) $*

# PRODUCTION BASE
# Revision 1 closed again from synthesis at a 6.66 ns clk with spare cells at both levels, in build/base. Each stage of
# flow/flow.mk runs there under the same name: make base-lane-place, base-top-final and so on.
BASE = --no-print-directory -f flow/rdc_base.mk

.PHONY: base-all
base-all: eco-src grade
	$(MAKE) $(BASE) lane-final lane-abstract top-final power-sources

base-%: eco-src grade FORCE
	$(MAKE) $(BASE) $*

# The base's function at 6.66 ns (lock, design and bench in CI; the whole sign-off runs the rest at both clocks), its
# constraints before routing on the lane's placed DEF and on the top synthesized without lane views, and its lane's
# floorplan and spares after placement.
BASE_LANE := build/base/rdc_lane
BASE_TOP  := build/base/rdc_top

.PHONY: function-lane-base function-top-base early-lane-base early-top-base floorplan-check-base spare-check-base \
	spare-check-bad-base
function-lane-base: eco-src
	signoff run signoff/rdc_lane_150mhz_base.toml --only lock,design,bench --out $(SIGNOFF_OUT)/function_lane_base

function-top-base: eco-src
	signoff run signoff/rdc_top_150mhz_base.toml --only lock,design,bench --out $(SIGNOFF_OUT)/function_top_base

early-lane-base: base-lane-place
	signoff run signoff/rdc_lane_150mhz_base.toml --early $(BASE_LANE)/placed.def --out $(SIGNOFF_OUT)/early_lane_base

early-top-base: base-top-synth-box
	signoff run signoff/rdc_top_150mhz_base.toml --early $(BASE_TOP)/box/synth.v --out $(SIGNOFF_OUT)/early_top_base

floorplan-check-base: base-lane-place
	$(PYTHON) checks/floorplan_check.py --lane-def $(BASE_LANE)/placed.def --lane-synth $(BASE_LANE)/synth.v \
		--lane-config flow/rdc_lane/config.mk

spare-check-base: base-lane-place
	$(MAKE) $(BASE_CHECKS) spare-check-lane-placed

spare-check-bad-base: base-lane-place
	$(MAKE) $(BASE_CHECKS) spare-check-bad-lane

# The grade's function at 6.66 ns (lock, design and bench in CI; coverage and mutants in the whole sign-off), and its
# constraints before routing, on the lane's placed DEF and on the top synthesized without lane views.
GRADE150_LANE := build/150mhz/rdc_lane
GRADE150_TOP  := build/150mhz/rdc_top

.PHONY: function-lane-150mhz function-top-150mhz early-lane-150mhz early-top-150mhz floorplan-check-150mhz
function-lane-150mhz: eco-src
	signoff run signoff/rdc_lane_150mhz.toml --only lock,design,bench --out $(SIGNOFF_OUT)/function_lane_150mhz

function-top-150mhz: eco-src
	signoff run signoff/rdc_top_150mhz.toml --only lock,design,bench --out $(SIGNOFF_OUT)/function_top_150mhz

early-lane-150mhz: grade150-lane-place
	signoff run signoff/rdc_lane_150mhz.toml --early $(GRADE150_LANE)/placed.def --out $(SIGNOFF_OUT)/early_lane_150mhz

floorplan-check-150mhz: grade150-lane-place
	$(PYTHON) checks/floorplan_check.py --lane-def $(GRADE150_LANE)/placed.def --lane-synth $(GRADE150_LANE)/synth.v \
		--lane-config flow/rdc_lane/config.mk

early-top-150mhz: grade150-top-synth-box
	signoff run signoff/rdc_top_150mhz.toml --early $(GRADE150_TOP)/box/synth.v --out $(SIGNOFF_OUT)/early_top_150mhz

# The named endpoints at synthesis, placement and sign-off, and the SRAMs' clock against their output registers,
# from the grade's sign-off parasitics at both corners.
GRADE150_LANE_RUN := $(SIGNOFF_OUT)/rdc_lane_150mhz
GRADE150_TOP_RUN  := $(SIGNOFF_OUT)/rdc_top_150mhz
GRADE150_REPORTS  := build/checks/150mhz

.PHONY: grade150-reports
grade150-reports: eco-src grade
	$(MAKE) $(GRADE150) lane-named top-named
	@mkdir -p $(GRADE150_REPORTS)
	NAMED_LEVEL=rdc_lane NAMED_REPORT=$(GRADE150_REPORTS)/named_lane_signoff.txt NAMED_SDC=constraints/rdc_lane_150mhz_func.sdc \
		NAMED_ODB=$(GRADE150_LANE)/final.odb NAMED_PARASITICS=extracted \
		NAMED_SPEF=$(GRADE150_LANE_RUN)/parasitics/slow_1p08V_125C.spef \
		$(call pnr_script,flow/scripts/named_endpoints.tcl,$(GRADE150_REPORTS)/named_lane_signoff.log)
	NAMED_LEVEL=rdc_top NAMED_REPORT=$(GRADE150_REPORTS)/named_top_signoff.txt NAMED_SDC=constraints/rdc_top_150mhz_func.sdc \
		NAMED_ODB=$(GRADE150_TOP)/final.odb NAMED_PARASITICS=extracted NAMED_BLOCK_LIB=$(GRADE150_LANE)/rdc_lane_slow.lib \
		NAMED_SPEF=$(GRADE150_TOP_RUN)/parasitics/slow_1p08V_125C.spef \
		$(call pnr_script,flow/scripts/named_endpoints.tcl,$(GRADE150_REPORTS)/named_top_signoff.log)
	for entry in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do corner=$${entry%%:*}; spef=$${entry#*:}; \
		SKEW_REPORT=$(GRADE150_REPORTS)/sram_skew_$$corner.txt SKEW_CORNER=$$corner SKEW_ODB=$(GRADE150_LANE)/final.odb \
		SKEW_SDC=constraints/rdc_lane_150mhz_func.sdc SKEW_PARASITICS=extracted SKEW_SPEF=$(GRADE150_LANE_RUN)/parasitics/$$spef.spef \
		$(call pnr_script,flow/scripts/sram_skew.tcl,$(GRADE150_REPORTS)/sram_skew_$$corner.log) || exit 1; \
	done
	@cat $(GRADE150_LANE)/named_synth.txt $(GRADE150_LANE)/named_placed.txt $(GRADE150_REPORTS)/named_lane_signoff.txt
	@cat $(GRADE150_TOP)/named_synth.txt $(GRADE150_TOP)/named_placed.txt $(GRADE150_REPORTS)/named_top_signoff.txt
	@cat $(GRADE150_REPORTS)/sram_skew_slow.txt $(GRADE150_REPORTS)/sram_skew_fast.txt

# CONTINUOUS INTEGRATION
# Function at both levels (testbench, coverage and mutants), the recoded RTL against its frozen text, the lane through
# global placement with its floorplan check and equivalence, and the constraints of both levels before routing; then
# ECO 1's function at both levels, its unit suites, and its unit and bench checks seen to fail on release 1.0's RTL;
# then the production base's lane through placement with its floorplan and spare checks and the spare check's bad
# inputs, and the base's constraints and bench at 6.66 ns. The 150 MHz grade runs the same stages and bench, so its own
# placement is left to the whole sign-off. Revision 4's patches, the register bus suite, the overflow count cases at
# 6.66 ns, the model's cases, the unit cases and bench runs of revisions 3 and 4, revision 4's repairs seen to fail
# with revision 3's rules, and its lock, design and bench checks at 6.66 ns run in a chain of their own.
CI_STEPS = function-lane function-top units rtl-equiv mutant92-proof lane-place floorplan-check-placed floorplan-check-bad checks-bad equiv-placed \
	early-lane early-top function-lane-eco function-top-eco eco-units eco-units-bad eco-mutant-answers eco-bench-bad eco-stall-case eco-stall-bad \
	base-lane-place floorplan-check-base spare-check-base spare-check-bad-base early-lane-base function-lane-base \
	function-top-base early-top-base function-lane-rev4 function-top-rev4 rev4-ci

# The steps run in six chains side by side, each chain in order, after the inputs that several of them share.
CI_FIRST  = grade eco-src
CI_CHAINS = function-lane function-lane-eco | function-top function-top-eco eco-stall-case eco-stall-bad | \
	units eco-units eco-units-bad eco-mutant-answers eco-bench-bad rtl-equiv mutant92-proof | \
	lane-place floorplan-check-placed floorplan-check-bad checks-bad equiv-placed early-lane early-top | \
	base-lane-place floorplan-check-base spare-check-base spare-check-bad-base early-lane-base function-lane-base \
	function-top-base early-top-base | rev4-ci function-lane-rev4 function-top-rev4

.PHONY: ci ci-steps ci-first ci-chains rev2-ci rev3-ci rev4-ci function-lane-rev3 function-top-rev3 function-lane-rev4 \
	function-top-rev4 floorplan-check-placed \
	equiv-placed

rev2-ci:
	$(MAKE) -f eco/rev2/rev2.mk rev2-ci

rev3-ci:
	$(MAKE) -f eco/rev3/rev3.mk rev3-ci

function-lane-rev3: rev3-src
	signoff run signoff/rdc_lane_150mhz_rev3.toml --only lock,design,bench --out $(SIGNOFF_OUT)/function_lane_rev3

function-top-rev3: rev3-src
	signoff run signoff/rdc_top_150mhz_rev3.toml --only lock,design,bench --out $(SIGNOFF_OUT)/function_top_rev3

rev4-ci:
	$(MAKE) -f eco/rev4/rev4.mk rev4-ci

function-lane-rev4: rev4-src
	signoff run signoff/rdc_lane_150mhz_rev4.toml --only lock,design,bench --out $(SIGNOFF_OUT)/function_lane_rev4

function-top-rev4: rev4-src
	signoff run signoff/rdc_top_150mhz_rev4.toml --only lock,design,bench --out $(SIGNOFF_OUT)/function_top_rev4

ci-steps:
	@echo $(CI_STEPS)

ci-first:
	@echo $(CI_FIRST)

ci-chains:
	@echo '$(CI_CHAINS)'

ci:
	@bash .ci/chains

floorplan-check-placed: $(LANE)/placed.def
	$(PYTHON) checks/floorplan_check.py --lane-def $(LANE)/placed.def --lane-synth $(LANE)/synth.v \
		--lane-config flow/rdc_lane/config.mk

equiv-placed:
	$(MAKE) lane-equiv EQ_STAGE=global_place

# ECO BEFORE AND AFTER
# Release 1.0's and ECO 1's last whole sign-off runs of each level side by side: figures, worst paths, and every
# endpoint outside the changed registers whose slack moved by more than 20 ps.
.PHONY: eco-compare
eco-compare:
	@mkdir -p build/checks
	@status=0; for level in rdc_lane rdc_top; do \
		$(PYTHON) checks/eco_compare.py --before $(SIGNOFF_OUT)/$$level --after $(SIGNOFF_OUT)/$$level-eco1 \
			--patch $(ECO)/$$level/patch.tcl --cones eco/$$level.cones.txt --report build/checks/eco_compare_$$level.txt \
			|| status=1; \
	done; exit $$status

# PRODUCTION BASE CHECKS
# The project's own checks, the spare check, the hand-off sets and the reports on the base's layouts and sign-off
# runs. The layout checks take no clock period and run once; the rest run for each clock against its own sign-off runs.
# Each target expects its layouts and runs to be there already and builds none of them.
BASE_CLOCKS := 150mhz:rdc_lane_150mhz-base:rdc_top_150mhz-base 136mhz:rdc_lane-base:rdc_top-base

.PHONY: base-signoff-runs base-checks-on-layout base-checks-on-signoff base-handoff base-reports base-pictures

base-signoff-runs:
	@for entry in $(BASE_CLOCKS); do clock=$${entry%%:*}; runs=$${entry#*:}; \
		mkdir -p $(SIGNOFF_OUT)/base_$$clock; \
		ln -sfn ../$${runs%%:*} $(SIGNOFF_OUT)/base_$$clock/rdc_lane; \
		ln -sfn ../$${runs#*:} $(SIGNOFF_OUT)/base_$$clock/rdc_top; \
	done

base-checks-on-layout:
	$(MAKE) $(BASE_CHECKS) -k $(CHECKS_ON_LAYOUT) reset-sim-final spare-check spare-check-bad-lane spare-check-bad-top

base-checks-on-signoff: base-signoff-runs
	@status=0; for entry in $(BASE_CLOCKS); do clock=$${entry%%:*}; \
		$(MAKE) $(BASE_CHECKS) BASE_CLOCK=$$clock -k $(CHECKS_ON_SIGNOFF) || status=1; \
	done; exit $$status

base-handoff: base-signoff-runs
	@status=0; for entry in $(BASE_CLOCKS); do clock=$${entry%%:*}; \
		$(MAKE) $(BASE_CHECKS) BASE_CLOCK=$$clock -k $(HANDOFF_TARGETS) || status=1; \
	done; exit $$status

# The named endpoints at synthesis, placement and sign-off, and the SRAMs' clock against their output registers, from
# each clock's sign-off parasitics at both corners.
BASE_REPORTS := build/checks/base

base-reports: eco-src grade
	$(MAKE) $(BASE) lane-named top-named
	@mkdir -p $(BASE_REPORTS)
	@for entry in 150mhz:rdc_lane_150mhz-base:rdc_top_150mhz-base:_150mhz 136mhz:rdc_lane-base:rdc_top-base:; do \
		clock=$${entry%%:*}; rest=$${entry#*:}; lane_run=$${rest%%:*}; rest=$${rest#*:}; top_run=$${rest%%:*}; grade=$${rest#*:}; \
		NAMED_LEVEL=rdc_lane NAMED_REPORT=$(BASE_REPORTS)/named_lane_signoff_$$clock.txt \
			NAMED_SDC=constraints/rdc_lane$${grade}_func.sdc NAMED_ODB=$(BASE_LANE)/final.odb NAMED_PARASITICS=extracted \
			NAMED_SPEF=$(SIGNOFF_OUT)/$$lane_run/parasitics/slow_1p08V_125C.spef \
			$(call pnr_script,flow/scripts/named_endpoints.tcl,$(BASE_REPORTS)/named_lane_signoff_$$clock.log) || exit 1; \
		NAMED_LEVEL=rdc_top NAMED_REPORT=$(BASE_REPORTS)/named_top_signoff_$$clock.txt \
			NAMED_SDC=constraints/rdc_top$${grade}_func.sdc NAMED_ODB=$(BASE_TOP)/final.odb NAMED_PARASITICS=extracted \
			NAMED_BLOCK_LIB=$(BASE_LANE)/rdc_lane_slow.lib NAMED_SPEF=$(SIGNOFF_OUT)/$$top_run/parasitics/slow_1p08V_125C.spef \
			$(call pnr_script,flow/scripts/named_endpoints.tcl,$(BASE_REPORTS)/named_top_signoff_$$clock.log) || exit 1; \
		for corner_entry in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do corner=$${corner_entry%%:*}; spef=$${corner_entry#*:}; \
			SKEW_REPORT=$(BASE_REPORTS)/sram_skew_$${corner}_$$clock.txt SKEW_CORNER=$$corner SKEW_ODB=$(BASE_LANE)/final.odb \
			SKEW_SDC=constraints/rdc_lane$${grade}_func.sdc SKEW_PARASITICS=extracted \
			SKEW_SPEF=$(SIGNOFF_OUT)/$$lane_run/parasitics/$$spef.spef \
			$(call pnr_script,flow/scripts/sram_skew.tcl,$(BASE_REPORTS)/sram_skew_$${corner}_$$clock.log) || exit 1; \
		done; \
	done
	@cat $(BASE_LANE)/named_synth.txt $(BASE_LANE)/named_placed.txt $(BASE_REPORTS)/named_lane_signoff_*.txt
	@cat $(BASE_TOP)/named_synth.txt $(BASE_TOP)/named_placed.txt $(BASE_REPORTS)/named_top_signoff_*.txt
	@cat $(BASE_REPORTS)/sram_skew_*.txt

# The base against release 1.2.1, level by level, from both releases' sign-off runs and own checks: release 1.2.1's
# come from make signoff-release-1.2.1, or from the folders that COMPARE_* name.
COMPARE_RUNS    ?= $(SIGNOFF_OUT)
COMPARE_CHECKS  ?= build/checks/150mhz
COMPARE_LAYOUTS ?= build/150mhz

.PHONY: base-compare
base-compare:
	$(PYTHON) checks/base_compare.py --before $(COMPARE_RUNS) --before-checks $(COMPARE_CHECKS) \
		--before-layouts $(COMPARE_LAYOUTS) --report $(BASE_REPORTS)/compare.txt

base-pictures: eco-src grade
	$(MAKE) $(BASE) pictures

# 150 MHZ GRADE CHECKS
# The project's own checks and the hand-off set on the grade's layouts and sign-off runs, as the ECO's are run. Each
# target expects its layouts and runs to be there already and builds none of them.
.PHONY: grade150-signoff-runs grade150-checks-on-layout grade150-checks-on-signoff grade150-handoff

grade150-signoff-runs:
	mkdir -p $(SIGNOFF_OUT)/150mhz
	ln -sfn ../rdc_lane_150mhz $(SIGNOFF_OUT)/150mhz/rdc_lane
	ln -sfn ../rdc_top_150mhz $(SIGNOFF_OUT)/150mhz/rdc_top

grade150-checks-on-layout:
	$(MAKE) -f checks/rdc_150mhz.mk -k $(CHECKS_ON_LAYOUT)

grade150-checks-on-signoff: grade150-signoff-runs
	$(MAKE) -f checks/rdc_150mhz.mk -k $(CHECKS_ON_SIGNOFF)

grade150-handoff: grade150-signoff-runs
	$(MAKE) -f checks/rdc_150mhz.mk $(HANDOFF_TARGETS)
