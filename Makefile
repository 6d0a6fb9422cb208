.DEFAULT_GOAL := all

include flow/flow.mk
include checks/checks.mk

PYTHON ?= python3
SIGNOFF_OUT := build/signoff

.PHONY: all ci bench units cases function-lane function-top early-lane early-top mutants-kept signoff-lane signoff-top \
	signoff

# EVERY RESULT
all: lane-final lane-abstract lane-equiv top-final handoff

# HAND-OFF VIEWS
# The top as one hard macro for the chip: GDS with the lanes merged, LEF, Liberty for each corner (a session each,
# from constraints without the driving cell), netlists, parasitics and the constraints of both modes.
HANDOFF := build/handoff

.PHONY: handoff

handoff: $(HANDOFF)/rdc_top.lef

$(HANDOFF)/rdc_top.lef: $(TOP)/final.gds $(LANE)/rdc_lane.lef flow/scripts/abstract.tcl
	mkdir -p $(HANDOFF)
	grep -v set_driving_cell constraints/rdc_top_func.sdc > $(HANDOFF)/abstract.sdc
	for corner in slow typical fast; do \
		ABSTRACT_ODB=$(TOP)/final.odb ABSTRACT_SDC=$(HANDOFF)/abstract.sdc ABSTRACT_CORNER=$$corner GRADE_ROLE=$$corner \
		ABSTRACT_BLOCK_LIBS=$(LANE)/rdc_lane_CORNER.lib ABSTRACT_STEM=$(HANDOFF)/rdc_top \
		$(call pnr_script,flow/scripts/abstract.tcl,$(HANDOFF)/abstract_$$corner.log) || exit 1; \
	done
	cp $(TOP)/final.gds $(TOP)/final.v $(HANDOFF)/
	cp $(LANE)/final.v $(HANDOFF)/rdc_lane.v
	cp $(LANE)/rdc_lane.spef $(HANDOFF)/rdc_lane.spef
	cp constraints/rdc_top_func.sdc constraints/rdc_top_shift.sdc $(GRADE)/grade.sdc $(HANDOFF)/

# MODEL AND BENCH
cases:
	$(PYTHON) model/gen_cases.py

bench:
	tests/run_bench.sh

units:
	$(PYTHON) tests/unit/front/run.py
	$(PYTHON) tests/unit/front/loop_latency.py
	$(PYTHON) tests/unit/lane/run.py
	$(PYTHON) tests/unit/top/run.py

# SIGN-OFF BY GROUP
function-lane:
	signoff run signoff/rdc_lane.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function_lane

function-top:
	signoff run signoff/rdc_top.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function_top

early-lane: $(LANE)/placed.def
	signoff run signoff/rdc_lane.toml --early $(LANE)/placed.def --out $(SIGNOFF_OUT)/early_lane

early-top: $(TOP)/box/synth.v
	signoff run signoff/rdc_top.toml --early $(TOP)/box/synth.v --out $(SIGNOFF_OUT)/early_top

# The mutant check's reference run stops on a simulator fault in two modules (see signoff/pending). This stand-in
# runs the same draw with those modules simulated as written.
MUTANT_LEVELS = rdc_lane rdc_top

mutants-kept:
	@mkdir -p $(SIGNOFF_OUT)/kept
	@for level in $(MUTANT_LEVELS); do \
		{ echo "name = \"$${level}_kept\""; cat signoff/$$level.toml signoff/$$level.mutants_kept.toml; } \
			> $(SIGNOFF_OUT)/kept/$$level.toml || exit 1; \
		signoff run $(SIGNOFF_OUT)/kept/$$level.toml --only coverage,mutants --out $(SIGNOFF_OUT)/kept_$$level || exit 1; \
	done

# WHOLE SIGN-OFF
# Every level from the committed files to GDS, then the sign-off command at each level and the project's own checks.
# A level that fails does not stop the others, and the target fails if any did.
signoff-lane: lane-final lane-abstract
	signoff run signoff/rdc_lane.toml

signoff-top: top-final
	signoff run signoff/rdc_top.toml

signoff: lane-final lane-abstract top-final
	status=0; \
	signoff run signoff/rdc_lane.toml || status=1; \
	signoff run signoff/rdc_top.toml || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Function at both levels, the lane through global placement with its floorplan check and equivalence, and the
# constraints of both levels before routing.
CI_STEPS = function-lane function-top mutants-kept lane-place floorplan-check-placed floorplan-check-bad checks-bad equiv-placed \
	early-lane early-top

.PHONY: ci ci-steps floorplan-check-placed equiv-placed

ci-steps:
	@echo $(CI_STEPS)

ci: $(CI_STEPS)

floorplan-check-placed: $(LANE)/placed.def
	$(PYTHON) checks/floorplan_check.py --lane-def $(LANE)/placed.def --lane-synth $(LANE)/synth.v \
		--lane-config flow/rdc_lane/config.mk

equiv-placed:
	$(MAKE) lane-equiv EQ_STAGE=global_place
