# CLOCK TREE AND ACS TRACE
# The production base's lane against release 1.2.1's, from their final DEFs, the tree builder's logs and the sign-off
# parasitics at the slow corner. The ACS paths are timed in OpenROAD from DEF, as the named endpoints are at sign-off.
TRACE_BASE_LANE      ?= build/base/rdc_lane
TRACE_BASE_SIGNOFF   ?= build/signoff/rdc_lane_150mhz-base
TRACE_BEFORE_LANE    ?= build/150mhz/rdc_lane
TRACE_BEFORE_SIGNOFF ?= build/signoff/rdc_lane_150mhz
TRACE_OUT            ?= build/checks/tree_trace
TRACE_SDC            ?= constraints/rdc_lane_150mhz_func.sdc
PYTHON               ?= python3
OPENROAD             ?= openroad
TRACE_THREADS        ?= 4

# The two slowest single-drive gates of the base's worst ACS path, tried one size up in the timer alone.
TRACE_SIZING ?= _28257_ sg13g2_nor2_2 _28246_ sg13g2_nand2_2

CTS_LOG = orfs/logs/ihp-sg13g2/rdc_lane/base/4_1_cts.log
SPEF    = parasitics/slow_1p08V_125C.spef

TRACE_INPUTS = $(TRACE_BASE_LANE)/final.def $(TRACE_BASE_LANE)/$(CTS_LOG) $(TRACE_BASE_SIGNOFF)/$(SPEF) \
	$(TRACE_BEFORE_LANE)/final.def $(TRACE_BEFORE_LANE)/$(CTS_LOG) $(TRACE_BEFORE_SIGNOFF)/$(SPEF) $(TRACE_SDC)

# $(call acs_run,LABEL,LANE,SIGNOFF,REPORT,PAIR_REPORT,SIZING)
define acs_run
	TRACE_LABEL='$(1)' TRACE_DEF=$(2)/final.def TRACE_SPEF=$(3)/$(SPEF) TRACE_SDC=$(TRACE_SDC) TRACE_REPORT=$(4) \
		TRACE_PAIR_REPORT=$(5) TRACE_SIZING='$(6)' \
		$(OPENROAD) -no_splash -no_init -threads $(TRACE_THREADS) -exit flow/scripts/acs_trace.tcl \
		> $(basename $(4)).log 2>&1; status=$$?; tail -1 $(basename $(4)).log; \
		if [ $$status -ne 0 ] || ! grep -q '^PASS acs trace' $(basename $(4)).log; then exit 1; fi
endef

.PHONY: tree-trace tree-trace-inputs

tree-trace-inputs:
	@status=0; for path in $(TRACE_INPUTS); do \
		if [ ! -s $$path ]; then echo "FAIL tree trace: missing or empty $$path"; status=1; fi; \
	done; exit $$status

tree-trace: tree-trace-inputs
	@mkdir -p $(TRACE_OUT)
	$(PYTHON) checks/tree_report.py --def $(TRACE_BASE_LANE)/final.def --cts-log $(TRACE_BASE_LANE)/$(CTS_LOG) \
		--label base --report $(TRACE_OUT)/tree_base.txt --json $(TRACE_OUT)/tree_base.json
	$(PYTHON) checks/tree_report.py --def $(TRACE_BEFORE_LANE)/final.def --cts-log $(TRACE_BEFORE_LANE)/$(CTS_LOG) \
		--label 'release 1.2.1' --report $(TRACE_OUT)/tree_121.txt --json $(TRACE_OUT)/tree_121.json
	@$(call acs_run,base,$(TRACE_BASE_LANE),$(TRACE_BASE_SIGNOFF),$(TRACE_OUT)/acs_base_own.txt,,)
	@$(call acs_run,release 1.2.1,$(TRACE_BEFORE_LANE),$(TRACE_BEFORE_SIGNOFF),$(TRACE_OUT)/acs_121_own.txt,,)
	@$(call acs_run,base,$(TRACE_BASE_LANE),$(TRACE_BASE_SIGNOFF),$(TRACE_OUT)/acs_base.txt,$(TRACE_OUT)/acs_121_own.txt,$(TRACE_SIZING))
	@$(call acs_run,release 1.2.1,$(TRACE_BEFORE_LANE),$(TRACE_BEFORE_SIGNOFF),$(TRACE_OUT)/acs_121.txt,$(TRACE_OUT)/acs_base_own.txt,)
	$(PYTHON) checks/tree_compare.py --base-tree $(TRACE_OUT)/tree_base.json --before-tree $(TRACE_OUT)/tree_121.json \
		--base-acs $(TRACE_OUT)/acs_base.txt --before-acs $(TRACE_OUT)/acs_121.txt --report $(TRACE_OUT)/compare.txt
	@cat $(TRACE_OUT)/compare.txt
