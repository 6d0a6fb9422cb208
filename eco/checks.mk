# OWN CHECKS ON THE ECO'D LAYOUTS
# The project's own checks, run as for the release but on the ECO's folders and sign-off runs. Called from the
# Makefile with make -f, so that no release stage can be made from here.
PYTHON       ?= python3
THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
GRADE        := build/grade
LANE         := build/eco/rdc_lane
TOP          := build/eco/rdc_top
SIGNOFF_RUNS := build/signoff/eco1
TOP_FILES    := $(addprefix build/eco/src/,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rdc_top.json"))["files"]))'))

include tools/tools.mk
include checks/checks.mk
include flow/handoff.mk

CHECKS := build/checks/eco1
