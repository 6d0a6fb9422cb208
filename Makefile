.DEFAULT_GOAL := all

include flow/flow.mk
include checks/checks.mk
include flow/handoff.mk

PYTHON ?= python3
SIGNOFF_OUT := build/signoff

.PHONY: all ci bench units cases function-lane function-top early-lane early-top mutants-kept signoff-lane signoff-top \
	signoff worst-paths

# EVERY RESULT
all: lane-final lane-abstract lane-equiv top-final handoff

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

# WORST PATHS
# The worst late and early path of each mode and corner in the last whole sign-off of each level, for the run records.
worst-paths:
	@mkdir -p build/checks
	@for level in rdc_lane rdc_top; do \
		$(PYTHON) checks/worst_paths.py $(SIGNOFF_OUT)/$$level > build/checks/worst_paths_$$level.txt || exit 1; \
		cat build/checks/worst_paths_$$level.txt; \
	done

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
