# OWN CHECKS OF REVISION 4
# The project's own checks, the spare check and the hand-off set on revision 4's layouts. The checks that read the layout
# alone (trunks, scan shift, reset simulation, loop and link counts, antennas, spares) take no clock period, so they run
# once; those that read a sign-off run or the functional constraints run for each clock, REV4_CLOCK=150mhz (6.66 ns)
# or REV4_CLOCK=136mhz (7.35 ns). Called from the Makefile with make -f, so that no stage can be made from here.
PYTHON       ?= python3
THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
GRADE        := build/grade
LANE         := build/rev4/rdc_lane
TOP          := build/rev4/rdc_top
REV4_CLOCK   ?=
SIGNOFF_RUNS := build/signoff/rev4_$(REV4_CLOCK)
CHECKS       := build/checks/rev4$(if $(REV4_CLOCK),_$(REV4_CLOCK))
TOP_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rdc_top_150mhz_rev4.json"))["files"]))')

# CONSTRAINTS
# The shift mode runs at 40 ns at either clock.
ifeq ($(REV4_CLOCK),136mhz)
LANE_FUNC_SDC := constraints/rdc_lane_func.sdc
TOP_FUNC_SDC  := constraints/rdc_top_func.sdc
else
LANE_FUNC_SDC := constraints/rdc_lane_150mhz_func.sdc
TOP_FUNC_SDC  := constraints/rdc_top_150mhz_func.sdc
endif
TOP_SHIFT_SDC := constraints/rdc_top_shift.sdc

# HAND-OFF
HANDOFF        := build/rev4/handoff_$(REV4_CLOCK)
HANDOFF_CHECKS := build/checks/rev4_$(REV4_CLOCK)/handoff

include tools/tools.mk
include checks/checks.mk
include flow/handoff.mk
include checks/spares.mk

# FOUR-STATE RESET OF THE FINAL NETLISTS
# The spare flops exist only after placement, so the final netlists are also simulated from X through reset.
RESET_FINAL_FILES = $(LANE)/final.v $(TOP)/final.v $(SRAM_MODELS) $(CELL_MODELS) checks/reset_bench.sv

.PHONY: reset-sim-final
reset-sim-final: $(LANE)/final.v $(TOP)/final.v
	$(call reset_run,final,$(RESET_FINAL_FILES))
