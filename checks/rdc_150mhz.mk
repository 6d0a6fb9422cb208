# OWN CHECKS OF THE 150 MHZ GRADE
# The project's own checks and the hand-off set, run as for the release but on the grade's folders, sign-off runs and
# constraints. Called from the Makefile with make -f, so that no stage of a release or of the grade is made from here.
PYTHON       ?= python3
THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
GRADE        := build/grade
LANE         := build/150mhz/rdc_lane
TOP          := build/150mhz/rdc_top
SIGNOFF_RUNS := build/signoff/150mhz
CHECKS       := build/checks/150mhz
TOP_FILES    := $(addprefix build/eco/src/,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rdc_top.json"))["files"]))'))

# CONSTRAINTS
# The shift mode runs at 40 ns in every grade, so its constraints are the release's.
LANE_FUNC_SDC := constraints/rdc_lane_150mhz_func.sdc
TOP_FUNC_SDC  := constraints/rdc_top_150mhz_func.sdc
TOP_SHIFT_SDC := constraints/rdc_top_shift.sdc

# HAND-OFF
HANDOFF        := build/150mhz/handoff
HANDOFF_CHECKS := build/checks/150mhz/handoff

include tools/tools.mk
include checks/checks.mk
include flow/handoff.mk
