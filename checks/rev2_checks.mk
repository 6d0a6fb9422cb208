# OWN CHECKS OF REVISION 2
# On the ECO'd top over the base's lane, with the spare check of checks/rev2_spares.mk. Run with
# make -f checks/rev2_checks.mk TARGET; nothing here makes a stage of the ECO.
PYTHON       ?= python3
THREADS      := 4
FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
GRADE        := build/grade
LANE         := build/base/rdc_lane
TOP          := build/rev2/rdc_top
REV2_CLOCK   ?=
SIGNOFF_RUNS := build/signoff/rev2_$(REV2_CLOCK)
CHECKS       := build/checks/rev2$(if $(REV2_CLOCK),_$(REV2_CLOCK))
REV2_SRC     ?= build/rev2/src
TOP_FILES    := $(addprefix $(REV2_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/rdc_top.json"))["files"]))'))

# CONSTRAINTS
# As for the base: the checks that read a sign-off run or the functional constraints run for each clock,
# REV2_CLOCK=150mhz (6.66 ns) or REV2_CLOCK=136mhz (7.35 ns); the shift mode runs at 40 ns at either.
ifeq ($(REV2_CLOCK),136mhz)
LANE_FUNC_SDC := constraints/rdc_lane_func.sdc
TOP_FUNC_SDC  := constraints/rdc_top_func.sdc
else
LANE_FUNC_SDC := constraints/rdc_lane_150mhz_func.sdc
TOP_FUNC_SDC  := constraints/rdc_top_150mhz_func.sdc
endif
TOP_SHIFT_SDC := constraints/rdc_top_shift.sdc

# HAND-OFF
HANDOFF        := build/rev2/handoff_$(REV2_CLOCK)
HANDOFF_CHECKS := build/checks/rev2_$(REV2_CLOCK)/handoff

include tools/tools.mk
include checks/checks.mk
include checks/rev2_spares.mk
include flow/handoff.mk

.PHONY: rev2-checks rev2-checks-bad rev2-scan-shift rev2-scan-shift-bad rev2-reset-sim rev2-reset-sim-final def-same-bad \
	rev2-new-paths

rev2-checks: rev2-spare-check rev2-net-target rev2-scan-shift rev2-reset-sim rev2-reset-sim-final

rev2-checks-bad: rev2-spare-check-bad rev2-net-target-bad rev2-scan-shift-bad scan-shift-bad reset-sim-bad def-same-bad

# SCAN SHIFT
# Every chain of the base's lane and the ECO'd top shifted from scan_in to scan_out, with the spare flops that the
# patch uses marked in the top's table.
rev2-scan-shift: rev2-spares-current $(LANE)/final.v $(TOP)/final.v
	@mkdir -p $(CHECKS)
	$(PYTHON) checks/scan_shift.py --lane-netlist $(LANE)/final.v --top-netlist $(TOP)/final.v --used $(REV2_USED) \
		--out $(CHECKS)/scan --report $(CHECKS)/scan_shift.rpt

# A list that names a spare flop the top does not have must fail the check.
rev2-scan-shift-bad: $(LANE)/final.v $(TOP)/final.v
	@mkdir -p $(CHECKS)/scan_used_bad
	@{ cat $(REV2_USED); echo "g99 spare_g99_sdfrbp_1_a u_regbus.missing_flag"; } > $(CHECKS)/scan_used_bad/spares_used.txt
	@if $(PYTHON) checks/scan_shift.py --lane-netlist $(LANE)/final.v --top-netlist $(TOP)/final.v \
		--used $(CHECKS)/scan_used_bad/spares_used.txt --out $(CHECKS)/scan_used_bad --report $(CHECKS)/scan_used_bad.rpt \
		> $(CHECKS)/scan_used_bad.log 2>&1; then cat $(CHECKS)/scan_used_bad.log; \
		echo "scan shift passed a list of spares used that names a missing flop"; exit 1; fi
	$(call refused,$(CHECKS)/scan_used_bad.log,scan_shift: .*spare_g99_sdfrbp_1_a is not in the top netlist)

# FOUR-STATE RESET
# The revision's RTL and synthesis, and the ECO'd netlist, from X through reset over the base's lane.
REV2_RESET_RTL_FILES   = $(TOP_FILES) $(SRAM_MODELS) $(CELL_MODELS) checks/reset_bench.sv
REV2_RESET_SYNTH_FILES = $(LANE)/synth.v $(TOP)/synth/synth.v $(SRAM_MODELS) $(CELL_MODELS) checks/reset_bench.sv
REV2_RESET_FINAL_FILES = $(LANE)/final.v $(TOP)/final.v $(SRAM_MODELS) $(CELL_MODELS) checks/reset_bench.sv

rev2-reset-sim: $(TOP_FILES) $(LANE)/synth.v $(TOP)/synth/synth.v
	$(call reset_run,rtl,$(REV2_RESET_RTL_FILES))
	$(call reset_run,synth,$(REV2_RESET_SYNTH_FILES))

rev2-reset-sim-final: $(LANE)/final.v $(TOP)/final.v
	$(call reset_run,final,$(REV2_RESET_FINAL_FILES))

# DEF COMPARISON
# The hand-off's comparison of sign-off's DEF with the ECO'd top's (checks/def_same.py) must take a copy with its nets
# and their paths in another order as the same, and refuse that copy with one point of a new net moved.
def-same-bad: $(TOP)/final.def checks/def_same.py checks/def_same_bad.py
	@mkdir -p $(CHECKS)/def_same_bad
	$(PYTHON) checks/def_same_bad.py --def $(TOP)/final.def --net rev2_cut8 \
		--reordered $(CHECKS)/def_same_bad/reordered.def --moved $(CHECKS)/def_same_bad/moved.def
	$(PYTHON) checks/def_same.py $(TOP)/final.def $(CHECKS)/def_same_bad/reordered.def
	@if $(PYTHON) checks/def_same.py $(TOP)/final.def $(CHECKS)/def_same_bad/moved.def > $(CHECKS)/def_same_bad/moved.log; \
		then cat $(CHECKS)/def_same_bad/moved.log; echo "DEF comparison passed a copy with a point of rev2_cut8 moved"; exit 1; fi
	@grep -q "^def_same: NETS: 1 entries only in the first, 1 only in the second" $(CHECKS)/def_same_bad/moved.log && \
		grep -q "only in $(CHECKS)/def_same_bad/moved.def: - rev2_cut8 " $(CHECKS)/def_same_bad/moved.log || \
		{ cat $(CHECKS)/def_same_bad/moved.log; echo "DEF comparison refused the moved copy for another reason"; exit 1; }
	@rm -f $(CHECKS)/def_same_bad/reordered.def $(CHECKS)/def_same_bad/moved.def
	@echo "def-same-bad: the reordered copy compared the same and the moved one was refused at rev2_cut8, as expected"

# NEW PATHS ON SIGN-OFF'S PARASITICS
# The worst setup and hold through the new nets and through the rerouted ones, in the functional mode at the slow and
# fast corners, timed by the ECO's timing script with sign-off's extraction of the top in place of its own.
NEW_PATH_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(LANE)/rdc_lane_slow.lib
NEW_PATH_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(LANE)/rdc_lane_fast.lib

rev2-new-paths: $(TOP)/final.def $(TOP)/check/rerouted.txt flow/scripts/rev2_timing.tcl $(GRADE)/grade.sdc
	@mkdir -p $(CHECKS)/new_paths
	@for entry in $(FLAT_CORNERS); do corner=$${entry%%:*}; spef=$${entry#*:}; \
		libs="$$([ $$corner = slow ] && echo '$(NEW_PATH_LIBS_slow)' || echo '$(NEW_PATH_LIBS_fast)')"; \
		test -s $(SIGNOFF_RUNS)/rdc_top/parasitics/$$spef.spef || \
			{ echo "rev2-new-paths: no sign-off parasitics $(SIGNOFF_RUNS)/rdc_top/parasitics/$$spef.spef"; exit 1; }; \
		TIMING_CORNER=$$corner TIMING_LIBS="$$libs" \
		TIMING_LEFS='$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(LANE)/rdc_lane.lef' TIMING_DEF=$(TOP)/final.def \
		TIMING_SDC=$(TOP_FUNC_SDC) TIMING_SPEF=$(SIGNOFF_RUNS)/rdc_top/parasitics/$$spef.spef \
		TIMING_OUT=$(CHECKS)/new_paths/$$corner.txt TIMING_NEW_NETS='rev2_*' TIMING_REROUTED=$(TOP)/check/rerouted.txt \
		$(call pnr_script,flow/scripts/rev2_timing.tcl,$(CHECKS)/new_paths/$$corner.log) || exit 1; \
		grep -q "^new nets [1-9]" $(CHECKS)/new_paths/$$corner.txt || \
			{ echo "rev2-new-paths: no new net timed at the $$corner corner"; exit 1; }; \
		echo "$(REV2_CLOCK) $$corner"; sed -n '1,5p' $(CHECKS)/new_paths/$$corner.txt; \
	done
