# SETTINGS
CHECKS        ?= build/checks
CHECK_THREADS := 4
SIGNOFF_RUNS  ?= build/signoff
SRAM_MODELS    = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v)
CELL_MODELS    = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)

# The scan and latency checks read the final netlists, or the placed top with CHECK_TOP_STAGE=placed before it is routed.
CHECK_LANE_STAGE ?= final
CHECK_TOP_STAGE  ?= final
CHECK_LANE_NETLIST = $(LANE)/$(CHECK_LANE_STAGE).v
CHECK_TOP_NETLIST  = $(TOP)/$(CHECK_TOP_STAGE).v

# Constraints of each level and mode; a speed grade's make file sets its own.
LANE_FUNC_SDC ?= constraints/rdc_lane_func.sdc
TOP_FUNC_SDC  ?= constraints/rdc_top_func.sdc
TOP_SHIFT_SDC ?= constraints/rdc_top_shift.sdc

.PHONY: checks checks-bad trunk-report trunk-report-lane trunk-report-top trunk-report-bad current-density \
	current-density-lane current-density-top current-density-bad flat-timing flat-timing-bad scan-shift scan-shift-bad \
	reset-sim reset-sim-bad latency-check latency-check-bad port-latency port-latency-bad port-latency-bad-150mhz antenna-strict \
	antenna-strict-bad

checks: trunk-report current-density flat-timing port-latency scan-shift reset-sim latency-check antenna-strict

checks-bad: trunk-report-bad current-density-bad flat-timing-bad port-latency-bad port-latency-bad-150mhz scan-shift-bad \
	reset-sim-bad latency-check-bad antenna-strict-bad rtl-equiv-bad handoff-check-bad mutant92-proof-bad

# $(call refused,LOG,RULES): passes only if the check failed and its log names every rule
define refused
	@missing=0; rules='$(2)'; IFS='|'; for rule in $$rules; do \
		grep -q "^FAIL $$rule" $(1) || { echo "not refused: $$rule"; missing=1; }; \
	done; grep "^FAIL" $(1); \
	if [ $$missing = 1 ]; then exit 1; fi; \
	echo "$(notdir $(basename $(1))): refused the bad input on every fault, as expected"
endef

# CLOCK TRUNKS
trunk-report: trunk-report-lane trunk-report-top

trunk-report-lane: $(LANE)/final.def $(GRADE)/grade.sdc
	$(PYTHON) checks/trunk_report.py --def $< --rule $(GRADE)/trunk_rule.tcl --report $(CHECKS)/trunk_lane.rpt

# At the top the lanes' clock pins count as tree loads, since each feeds its lane's root buffer.
trunk-report-top: $(TOP)/final.def $(GRADE)/grade.sdc $(LANE)/rdc_lane.lef
	$(PYTHON) checks/trunk_report.py --def $< --rule $(GRADE)/trunk_rule.tcl --lef $(LANE)/rdc_lane.lef \
		--block rdc_lane --clock clk --clock pclk --report $(CHECKS)/trunk_top.rpt

TRUNK_BAD_RULES = rule clk|width clk|layer n0|access n0|spacing n0
# One taper piece sticks out of its wide wire far from a pin; another lies inside the wide wire's end and is no fault.
TRUNK_TAPER_BAD_RULES = access n0: 1 wires

trunk-report-bad: $(GRADE)/grade.sdc
	@mkdir -p $(CHECKS)
	@if $(PYTHON) checks/trunk_report.py --def tests/cases/trunk_bad.def --rule $(GRADE)/trunk_rule.tcl \
		--report $(CHECKS)/trunk_bad.rpt > $(CHECKS)/trunk_bad.log 2>&1; then \
		cat $(CHECKS)/trunk_bad.log; echo "trunk report passed a bad layout"; exit 1; fi
	$(call refused,$(CHECKS)/trunk_bad.log,$(TRUNK_BAD_RULES))
	@if $(PYTHON) checks/trunk_report.py --def tests/cases/trunk_taper_bad.def --rule $(GRADE)/trunk_rule.tcl \
		--report $(CHECKS)/trunk_taper_bad.rpt > $(CHECKS)/trunk_taper_bad.log 2>&1; then \
		cat $(CHECKS)/trunk_taper_bad.log; echo "trunk report passed a bad layout"; exit 1; fi
	$(call refused,$(CHECKS)/trunk_taper_bad.log,$(TRUNK_TAPER_BAD_RULES))

# CURRENT DENSITY
# From the ir folders of the sign-off runs, which hold the DEF that they measured.
current-density: current-density-lane current-density-top

current-density-lane: $(GRADE)/grade.sdc
	$(PYTHON) checks/current_density.py --ir $(SIGNOFF_RUNS)/rdc_lane/ir --limits $(GRADE)/current_limits.csv \
		--report $(CHECKS)/current_lane.rpt

current-density-top: $(GRADE)/grade.sdc $(LANE)/rdc_lane.lef
	$(PYTHON) checks/current_density.py --ir $(SIGNOFF_RUNS)/rdc_top/ir --limits $(GRADE)/current_limits.csv \
		--lef $(LANE)/rdc_lane.lef \
		--report $(CHECKS)/current_top.rpt

CURRENT_BAD_RULES = VDD Metal1:|VDD Via1:|VDD: 1 of 5 items could not be measured

current-density-bad: $(GRADE)/grade.sdc
	@mkdir -p $(CHECKS)
	@if $(PYTHON) checks/current_density.py --ir tests/cases/current_bad/over --def tests/cases/current_bad/grid.def \
		--limits $(GRADE)/current_limits.csv --report $(CHECKS)/current_bad.rpt > $(CHECKS)/current_bad.log 2>&1; then \
		cat $(CHECKS)/current_bad.log; echo "current density check passed a bad grid"; exit 1; fi
	@if $(PYTHON) checks/current_density.py --ir tests/cases/current_bad/garbled --def tests/cases/current_bad/grid.def \
		--limits $(GRADE)/current_limits.csv --report $(CHECKS)/current_garbled.rpt >> $(CHECKS)/current_bad.log 2>&1; then \
		cat $(CHECKS)/current_bad.log; echo "current density check passed a garbled file"; exit 1; fi
	$(call refused,$(CHECKS)/current_bad.log,$(CURRENT_BAD_RULES)|current_density: could not read the inputs)

# FLAT TIMING
# The sign-off runs' netlists and parasitics, each corner in a session of its own.
FLAT_INPUTS ?= FLAT_TOP_NETLIST=$(SIGNOFF_RUNS)/rdc_top/layout/final.v \
	FLAT_LANE_NETLIST=$(SIGNOFF_RUNS)/rdc_lane/layout/final.v
FLAT_CORNERS = slow:slow_1p08V_125C fast:fast_1p32V_m40C
FLAT_MODES = func:$(TOP_FUNC_SDC) shift:$(TOP_SHIFT_SDC)

# Every mode at every corner, each in a session of its own.
flat-timing: THREADS = $(CHECK_THREADS)
flat-timing: $(GRADE)/grade.sdc
	@mkdir -p $(CHECKS)
	@status=0; for setting in $(FLAT_MODES); do mode=$${setting%%:*}; sdc=$${setting#*:}; \
		for entry in $(FLAT_CORNERS); do corner=$${entry%%:*}; spef=$${entry#*:}; \
		env $(FLAT_INPUTS) FLAT_SDC=$$sdc FLAT_TOP_SPEF=$(SIGNOFF_RUNS)/rdc_top/parasitics/$$spef.spef \
		FLAT_LANE_SPEF=$(SIGNOFF_RUNS)/rdc_lane/parasitics/$$spef.spef FLAT_CORNER=$$corner FLAT_MODE=$$mode \
		FLAT_REPORT=$(CHECKS)/flat_$${mode}_$$corner.rpt \
		$(call pnr_run,checks/flat_timing.tcl,$(CHECKS)/flat_$${mode}_$$corner.log) || status=1; \
		grep -h "^PASS\|^FAIL" $(CHECKS)/flat_$${mode}_$$corner.log || { tail -20 $(CHECKS)/flat_$${mode}_$$corner.log; status=1; }; \
	done; done; exit $$status

FLAT_BAD_RULES = setup WNS|[0-9]* drivers without parasitics

flat-timing-bad: THREADS = $(CHECK_THREADS)
flat-timing-bad: $(GRADE)/grade.sdc
	@mkdir -p $(CHECKS)
	@if env FLAT_TOP_NETLIST=tests/cases/flat_bad/rdc_top.v FLAT_LANE_NETLIST=tests/cases/flat_bad/rdc_lane.v \
		FLAT_TOP_SPEF=tests/cases/flat_bad/rdc_top.spef FLAT_LANE_SPEF=tests/cases/flat_bad/rdc_lane.spef \
		FLAT_SDC=constraints/rdc_top_func.sdc FLAT_CORNER=slow FLAT_MODE=func FLAT_REPORT=$(CHECKS)/flat_bad.rpt \
		$(call pnr_run,checks/flat_timing.tcl,$(CHECKS)/flat_bad.log); then \
		grep "^PASS\|^FAIL" $(CHECKS)/flat_bad.log; echo "flat timing passed a bad design"; exit 1; fi
	$(call refused,$(CHECKS)/flat_bad.log,$(FLAT_BAD_RULES))

# PORT REGISTER LATENCY
# Each level's port registers against its mean clock arrival, and the top's AFE registers against the AFE budget, on
# the final layouts with sign-off's parasitics, in the functional mode at both corners.
port-latency: THREADS = $(CHECK_THREADS)
port-latency: $(GRADE)/grade.sdc
	@mkdir -p $(CHECKS)
	@status=0; for entry in $(FLAT_CORNERS); do corner=$${entry%%:*}; spef=$${entry#*:}; \
		for level in rdc_lane rdc_top; do \
		block=$$([ $$level = rdc_top ] && echo $(LANE)/rdc_lane_$$corner.lib); \
		sdc=$$([ $$level = rdc_top ] && echo $(TOP_FUNC_SDC) || echo $(LANE_FUNC_SDC)); \
		dir=$$([ $$level = rdc_top ] && echo $(TOP) || echo $(LANE)); \
		env LATENCY_LEVEL=$$level LATENCY_CORNER=$$corner LATENCY_ODB=$$dir/final.odb \
		LATENCY_SPEF=$(SIGNOFF_RUNS)/$$level/parasitics/$$spef.spef LATENCY_SDC=$$sdc \
		LATENCY_BLOCK_LIB=$$block LATENCY_REPORT=$(CHECKS)/port_latency_$${level}_$$corner.rpt \
		$(call pnr_run,checks/port_latency.tcl,$(CHECKS)/port_latency_$${level}_$$corner.log) || status=1; \
		grep -h "^PASS\|^FAIL" $(CHECKS)/port_latency_$${level}_$$corner.log || \
			{ tail -20 $(CHECKS)/port_latency_$${level}_$$corner.log; status=1; }; \
	done; done; exit $$status

PORT_LATENCY_BAD_RULES = u_afe0.capture/CLK on clk is|AFE register u_afe0.capture/CLK

port-latency-bad: THREADS = $(CHECK_THREADS)
port-latency-bad: $(GRADE)/grade.sdc
	@mkdir -p $(CHECKS)
	@if env LATENCY_LEVEL=rdc_top LATENCY_CORNER=slow LATENCY_NETLIST=tests/cases/port_latency_bad/rdc_top.v \
		LATENCY_SDC=tests/cases/port_latency_bad/rdc_top.sdc LATENCY_REPORT=$(CHECKS)/port_latency_bad.rpt \
		$(call pnr_run,checks/port_latency.tcl,$(CHECKS)/port_latency_bad.log); then \
		grep "^PASS\|^FAIL" $(CHECKS)/port_latency_bad.log; echo "port latency passed a bad design"; exit 1; fi
	$(call refused,$(CHECKS)/port_latency_bad.log,$(PORT_LATENCY_BAD_RULES))

# One netlist at both periods. Every register hangs on the same delayed clock, so the spread rule holds, and the AFE
# registers' latency lies between the limits that the two periods leave: it passes at 7.35 ns and fails at 6.66 ns,
# on the AFE limit alone.
PORT_LATENCY_BAD_150MHZ       = tests/cases/port_latency_bad_150mhz
PORT_LATENCY_BAD_150MHZ_RULES = AFE register u_afe0.capture/CLK|AFE register u_afe0.gain/CLK|AFE register u_afe0.offset/CLK|port_latency rdc_top slow: .*(limit 1.310 ns

# $(call port_latency_bad_150mhz,SDC,LOG)
port_latency_bad_150mhz = env LATENCY_LEVEL=rdc_top LATENCY_CORNER=slow LATENCY_NETLIST=$(PORT_LATENCY_BAD_150MHZ)/rdc_top.v \
	LATENCY_SDC=$(PORT_LATENCY_BAD_150MHZ)/$(1) LATENCY_REPORT=$(basename $(2)).rpt $(call pnr_run,checks/port_latency.tcl,$(2))

port-latency-bad-150mhz: THREADS = $(CHECK_THREADS)
port-latency-bad-150mhz:
	@mkdir -p $(CHECKS)
	@$(call port_latency_bad_150mhz,rdc_top_release.sdc,$(CHECKS)/port_latency_bad_150mhz_release.log); status=$$?; \
		grep "^PASS\|^FAIL" $(CHECKS)/port_latency_bad_150mhz_release.log; \
		[ $$status = 0 ] && grep -q "^PASS .*(limit 1.550 ns" $(CHECKS)/port_latency_bad_150mhz_release.log || \
		{ echo "port latency did not pass the grade's bad input at 7.35 ns under a 1.55 ns AFE limit"; exit 1; }
	@if $(call port_latency_bad_150mhz,rdc_top.sdc,$(CHECKS)/port_latency_bad_150mhz.log); then \
		grep "^PASS\|^FAIL" $(CHECKS)/port_latency_bad_150mhz.log; echo "port latency passed a bad design at 6.66 ns"; exit 1; fi
	@if grep "^FAIL" $(CHECKS)/port_latency_bad_150mhz.log | grep -v "^FAIL AFE register \|^FAIL port_latency "; then \
		echo "port latency refused the grade's bad input for more than its AFE limit"; exit 1; fi
	$(call refused,$(CHECKS)/port_latency_bad_150mhz.log,$(PORT_LATENCY_BAD_150MHZ_RULES))

# STRICT ANTENNAS
# The top's GDS, lanes included, against the kit's antenna deck with each diode counted only where the metals up to a
# level join it to the gate. The whole top takes about half an hour.
antenna-strict: $(TOP)/final.gds
	$(PYTHON) checks/antenna_strict.py --gds $< --top rdc_top --work $(CHECKS)/antenna_strict \
		--report $(CHECKS)/antenna_strict_top.rpt

# One gate on a 400 um Metal1 wire without a diode, drawn by the case's own script.
ANTENNA_BAD_RULES = Ant.b_Metal1

antenna-strict-bad:
	@mkdir -p $(CHECKS)/antenna_bad
	$(PYTHON) tests/cases/antenna_bad/make_gds.py --out $(CHECKS)/antenna_bad/antenna_bad.gds
	@if $(PYTHON) checks/antenna_strict.py --gds $(CHECKS)/antenna_bad/antenna_bad.gds --top antenna_bad \
		--work $(CHECKS)/antenna_bad --report $(CHECKS)/antenna_bad.rpt > $(CHECKS)/antenna_bad.log 2>&1; then \
		cat $(CHECKS)/antenna_bad.log; echo "strict antenna check passed a bad layout"; exit 1; fi
	$(call refused,$(CHECKS)/antenna_bad.log,$(ANTENNA_BAD_RULES))

# SCAN SHIFT
scan-shift: $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)
	$(PYTHON) checks/scan_shift.py --lane-netlist $(CHECK_LANE_NETLIST) --top-netlist $(CHECK_TOP_NETLIST) \
		--out $(CHECKS)/scan --report $(CHECKS)/scan_shift.rpt

SCAN_BAD_RULES = lane chain 3: inverted|lane chain 5: broken|lane chain 3 passes an odd number of inverters|top chain 8 ends on the first stage of a synchronizer, p_sync

scan-shift-bad:
	@mkdir -p $(CHECKS)
	@if $(PYTHON) checks/scan_shift.py --lane-netlist tests/cases/scan_bad/rdc_lane.v \
		--top-netlist tests/cases/scan_bad/rdc_top.v --out $(CHECKS)/scan_bad \
		--report $(CHECKS)/scan_bad.rpt > $(CHECKS)/scan_bad.log 2>&1; then \
		cat $(CHECKS)/scan_bad.log; echo "scan shift passed bad chains"; exit 1; fi
	$(call refused,$(CHECKS)/scan_bad.log,$(SCAN_BAD_RULES))

# FOUR-STATE RESET
# The top's RTL and its synthesized netlists from X through reset; no control output may be X or Z after it.
RESET_RTL_FILES   = $(TOP_FILES) $(SRAM_MODELS) $(CELL_MODELS) checks/reset_bench.sv
RESET_SYNTH_FILES = $(LANE)/synth.v $(TOP)/synth.v $(SRAM_MODELS) $(CELL_MODELS) checks/reset_bench.sv

# $(call reset_run,NAME,FILES)
define reset_run
	@mkdir -p $(CHECKS)/reset
	@printf '%s\n' $(2) > $(CHECKS)/reset/$(1).f
	@$(call sim_bench,$(CHECKS)/reset/$(1).f,reset_bench,$(CHECKS)/reset/$(1).log); status=$$?; \
		grep "RESET FAULT\|RESET BENCH" $(CHECKS)/reset/$(1).log; \
		if [ $$status = 0 ] && grep -q "^RESET BENCH PASS" $(CHECKS)/reset/$(1).log; then echo "PASS reset-sim $(1)"; \
		else echo "FAIL reset-sim $(1): status $$status, log $(CHECKS)/reset/$(1).log"; exit 1; fi
endef

reset-sim: $(LANE)/synth.v $(TOP)/synth.v
	$(call reset_run,rtl,$(RESET_RTL_FILES))
	$(call reset_run,synth,$(RESET_SYNTH_FILES))

reset-sim-bad:
	@mkdir -p $(CHECKS)/reset
	@printf '%s\n' tests/cases/reset_bad/rdc_top.v checks/reset_bench.sv > $(CHECKS)/reset/bad.f
	@if $(call sim_bench,$(CHECKS)/reset/bad.f,reset_bench,$(CHECKS)/reset/bad.log); then \
		cat $(CHECKS)/reset/bad.log; echo "reset simulation passed a bad top"; exit 1; fi
	@for name in fmt_valid apb_slverr; do grep -q "RESET FAULT $$name is X or Z" $(CHECKS)/reset/bad.log || \
		{ echo "not refused: $$name"; exit 1; }; done; grep "RESET" $(CHECKS)/reset/bad.log; \
		echo "reset simulation refused the bad top on both outputs, as expected"

# LATENCY
latency-check: $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)
	$(PYTHON) checks/latency_check.py --lane-netlist $(CHECK_LANE_NETLIST) --top-netlist $(CHECK_TOP_NETLIST) \
		--report $(CHECKS)/latency.rpt

LATENCY_BAD_LANE  = xts_stb_in reaches register pins other than D|decision link of 5 registers
LATENCY_BAD_TOP   = u_lane1/xts_dec_out\[0\] reaches|u_lane3/xts_dec_in\[1\] is not tied low
LATENCY_BAD_LOOP  = timing loop of 15 registers on its shortest path,
LATENCY_BAD_RULES = $(LATENCY_BAD_LANE)|$(LATENCY_BAD_TOP)|$(LATENCY_BAD_LOOP)

latency-check-bad:
	@mkdir -p $(CHECKS)
	@if $(PYTHON) checks/latency_check.py --lane-netlist tests/cases/latency_bad/rdc_lane.v \
		--top-netlist tests/cases/latency_bad/rdc_top.v --report $(CHECKS)/latency_bad.rpt \
		> $(CHECKS)/latency_bad.log 2>&1; then \
		cat $(CHECKS)/latency_bad.log; echo "latency check passed a bad netlist"; exit 1; fi
	$(call refused,$(CHECKS)/latency_bad.log,$(LATENCY_BAD_RULES))
