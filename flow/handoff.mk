# HAND-OFF VIEWS
# The top as one hard macro for the chip, written from the routed databases and from sign-off's parasitics of the
# same layout. Liberty is written in a session for each corner, from constraints without the driving cell, with the
# model settings of HANDOFF_MODEL_TCL.
HANDOFF         ?= build/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_CHECKS  ?= build/checks/handoff
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_TIMER   := openroad -no_splash -no_init -threads $(CHECK_THREADS) -exit
TOP_FUNC_SDC    ?= constraints/rdc_top_func.sdc
TOP_SHIFT_SDC   ?= constraints/rdc_top_shift.sdc

# The timer settings that the top's models are written with, so that they time as the reference session does (see the
# file). The levels' own views are written without them.
HANDOFF_MODEL_TCL := tools/handoff_model.tcl

# Each mode's own constraints, for the loops below; the set names them rdc_top_MODE.sdc whatever their source.
HANDOFF_MODE_SDCS = func:$(TOP_FUNC_SDC) shift:$(TOP_SHIFT_SDC)

# Every file of the set, by name; the check refuses a set that lacks one.
HANDOFF_VIEWS = rdc_top.gds rdc_top.lef rdc_top.v rdc_lane.v rdc_lane.lef \
	$(foreach corner,slow typical fast,rdc_top_$(corner).lib rdc_top_shift_$(corner).lib rdc_top_$(corner).spef \
		rdc_lane_$(corner).lib rdc_lane_$(corner).spef) \
	rdc_top_func.sdc rdc_top_shift.sdc \
	reports/trunk_lane.rpt reports/trunk_top.rpt reports/current_lane.rpt reports/current_top.rpt \
	grade/grade.sdc grade/trunk_rule.tcl grade/current_limits.csv grade/stamp

.PHONY: handoff handoff-check handoff-check-netlist handoff-check-liberty handoff-check-liberty-bad handoff-check-bad \
	handoff-compare handoff-trace

# The hand-off counts from sign-off's extraction, which must be of the layout that is handed on: sign-off's DEF equals
# the level's byte for byte, or holds the same statements in another order (checks/def_same.py), as where sign-off
# writes the DEF of a layout spliced outside a database from its own database.
handoff: $(TOP)/final.gds $(TOP)/final.def $(TOP)/final.v $(LANE)/final.def $(LANE)/final.v $(LANE)/rdc_lane.lef \
		$(LANE)/rdc_lane_slow.lib $(GRADE)/grade.sdc flow/scripts/abstract.tcl flow/scripts/handoff_abstract.tcl \
		flow/scripts/handoff_arrivals.tcl flow/scripts/handoff_sdc.tcl $(HANDOFF_MODEL_TCL) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) \
		trunk-report current-density
	@for level in rdc_top rdc_lane; do dir=$$([ $$level = rdc_top ] && echo $(TOP) || echo $(LANE)); \
		cmp -s $(SIGNOFF_RUNS)/$$level/layout/final.def $$dir/final.def || \
		$(PYTHON) checks/def_same.py $$dir/final.def $(SIGNOFF_RUNS)/$$level/layout/final.def || \
			{ echo "handoff: sign-off's parasitics of $$level are not of $$dir/final.def; run its sign-off first"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK) $(HANDOFF)/reports $(HANDOFF)/grade

# parasitics
	for entry in $(HANDOFF_CORNERS); do corner=$${entry%%:*}; name=$${entry#*:}; \
		cp $(SIGNOFF_RUNS)/rdc_top/parasitics/$$name.spef $(HANDOFF)/rdc_top_$$corner.spef || exit 1; \
		cp $(SIGNOFF_RUNS)/rdc_lane/parasitics/$$name.spef $(HANDOFF)/rdc_lane_$$corner.spef || exit 1; \
	done

# abstract and liberty: the functional mode's views keep the plain names, and the shift mode's Liberty is written
# the same way beside them, its library named apart
	for setting in $(HANDOFF_MODE_SDCS); do mode=$${setting%%:*}; sdc=$${setting#*:}; \
		grep -v set_driving_cell $$sdc > $(HANDOFF_WORK)/abstract_$$mode.sdc; \
		mkdir -p $(HANDOFF_WORK)/$$mode; \
		for corner in slow typical fast; do \
			ABSTRACT_ODB=$(TOP)/final.odb ABSTRACT_SDC=$(HANDOFF_WORK)/abstract_$$mode.sdc ABSTRACT_CORNER=$$corner \
			GRADE_ROLE=$$corner ABSTRACT_BLOCK_LIBS=$(LANE)/rdc_lane_CORNER.lib ABSTRACT_SPEF=$(HANDOFF)/rdc_top_CORNER.spef \
			ABSTRACT_STEM=$(HANDOFF_WORK)/$$mode/rdc_top ABSTRACT_MODEL_TCL=$(HANDOFF_MODEL_TCL) \
			$(call pnr_script,flow/scripts/handoff_abstract.tcl,$(HANDOFF_WORK)/$$mode/abstract_$$corner.log) || exit 1; \
		done; \
	done
	cp $(HANDOFF_WORK)/func/rdc_top.lef $(HANDOFF)/rdc_top.lef
	for corner in slow typical fast; do \
		cp $(HANDOFF_WORK)/func/rdc_top_$$corner.lib $(HANDOFF)/rdc_top_$$corner.lib; \
		sed 's/^library (rdc_top_'$$corner')/library (rdc_top_shift_'$$corner')/' $(HANDOFF_WORK)/shift/rdc_top_$$corner.lib \
			> $(HANDOFF)/rdc_top_shift_$$corner.lib; \
		grep -q '^library (rdc_top_shift_'$$corner')' $(HANDOFF)/rdc_top_shift_$$corner.lib || exit 1; \
	done

# constraints: the reference registers' clock arrivals, measured in each mode at each corner as sign-off reads the
# constraints, are written into stand-alone SDC
	for setting in $(HANDOFF_MODE_SDCS); do mode=$${setting%%:*}; sdc=$${setting#*:}; for corner in slow typical fast; do \
		env ARRIVAL_CORNER=$$corner ARRIVAL_NETLIST=$(TOP)/final.v ARRIVAL_LEFS=$(LANE)/rdc_lane.lef \
		ARRIVAL_BLOCK_LIB=$(LANE)/rdc_lane_$$corner.lib ARRIVAL_SPEF=$(HANDOFF)/rdc_top_$$corner.spef \
		ARRIVAL_SDC=$$sdc ARRIVAL_OUT=$(HANDOFF_WORK)/arrival_$${mode}_$$corner.tcl \
		$(HANDOFF_TIMER) flow/scripts/handoff_arrivals.tcl > $(HANDOFF_WORK)/arrival_$${mode}_$$corner.log 2>&1 || \
			{ tail -20 $(HANDOFF_WORK)/arrival_$${mode}_$$corner.log; exit 1; }; \
	done; \
	tclsh flow/scripts/handoff_sdc.tcl $$sdc $(HANDOFF)/rdc_top_$$mode.sdc \
		$(foreach corner,slow typical fast,$(corner)=$(HANDOFF_WORK)/arrival_$${mode}_$(corner).tcl) || exit 1; \
	done

# layout, netlists and the lane's views
	cp $(TOP)/final.gds $(HANDOFF)/rdc_top.gds
	cp $(TOP)/final.v $(HANDOFF)/rdc_top.v
	cp $(LANE)/final.v $(HANDOFF)/rdc_lane.v
	cp $(LANE)/rdc_lane.lef $(LANE)/rdc_lane_slow.lib $(LANE)/rdc_lane_typical.lib $(LANE)/rdc_lane_fast.lib $(HANDOFF)/

# reports and grade
	cp $(CHECKS)/trunk_lane.rpt $(CHECKS)/trunk_top.rpt $(CHECKS)/current_lane.rpt $(CHECKS)/current_top.rpt $(HANDOFF)/reports/
	cp $(GRADE)/grade.sdc $(GRADE)/trunk_rule.tcl $(GRADE)/current_limits.csv $(GRADE)/stamp $(HANDOFF)/grade/
	cd $(HANDOFF) && sha256sum $(HANDOFF_VIEWS) > manifest.sha256

# HAND-OFF CHECK
# The set is read alone, each mode at each corner, and its port slacks are held against a reference session of the
# routed netlist with sign-off's parasitics and constraints. The reference is held against sign-off's own figures.
HANDOFF_TOLERANCE := 0.002

# $(call handoff_views,FOLDER,REPORT): presence and form of every view
handoff_views = $(PYTHON) checks/handoff_check.py views --handoff $(1) --views '$(HANDOFF_VIEWS)' --report $(2)

# The set passes when both its netlist and its own Liberty agree with the reference.
handoff-check: handoff-check-netlist handoff-check-liberty

handoff-check-netlist: THREADS = $(CHECK_THREADS)
handoff-check-netlist:
	@mkdir -p $(HANDOFF_CHECKS)
	@$(call handoff_views,$(HANDOFF),$(HANDOFF_CHECKS)/views.rpt)
	@for setting in $(HANDOFF_MODE_SDCS); do mode=$${setting%%:*}; sdc=$${setting#*:}; \
		for entry in $(HANDOFF_CORNERS); do corner=$${entry%%:*}; name=$${entry#*:}; \
		env TIMING_CORNER=$$corner TIMING_ROOT=$(HANDOFF) TIMING_NETLIST=$(HANDOFF)/rdc_top.v TIMING_LEFS=$(HANDOFF)/rdc_lane.lef \
		TIMING_BLOCK_LIB=$(HANDOFF)/rdc_lane_$$corner.lib TIMING_SPEF=$(HANDOFF)/rdc_top_$$corner.spef \
		TIMING_SDC=$(HANDOFF)/rdc_top_$$mode.sdc TIMING_OUT=$(HANDOFF_CHECKS)/handoff_$${mode}_$$corner.tsv \
		$(HANDOFF_TIMER) checks/handoff_timing.tcl > $(HANDOFF_CHECKS)/handoff_$${mode}_$$corner.log 2>&1 || \
			{ grep FAIL $(HANDOFF_CHECKS)/handoff_$${mode}_$$corner.log || tail -20 $(HANDOFF_CHECKS)/handoff_$${mode}_$$corner.log; exit 1; }; \
		env TIMING_CORNER=$$corner TIMING_SIGNOFF=1 TIMING_NETLIST=$(TOP)/final.v TIMING_LEFS=$(LANE)/rdc_lane.lef \
		TIMING_BLOCK_LIB=$(LANE)/rdc_lane_$$corner.lib \
		TIMING_SPEF=$(SIGNOFF_RUNS)/rdc_top/parasitics/$$name.spef \
		TIMING_SDC=$$sdc TIMING_OUT=$(HANDOFF_CHECKS)/reference_$${mode}_$$corner.tsv \
		$(HANDOFF_TIMER) checks/handoff_timing.tcl > $(HANDOFF_CHECKS)/reference_$${mode}_$$corner.log 2>&1 || \
			{ grep FAIL $(HANDOFF_CHECKS)/reference_$${mode}_$$corner.log || tail -20 $(HANDOFF_CHECKS)/reference_$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(PYTHON) checks/handoff_check.py timing --results $(HANDOFF_CHECKS) --signoff $(SIGNOFF_RUNS)/rdc_top/timing \
		--modes '$(HANDOFF_MODES)' --corners '$(HANDOFF_CORNERS)' --tolerance $(HANDOFF_TOLERANCE) \
		--report $(HANDOFF_CHECKS)/timing.rpt

# LIBERTY CHECK
# The top's own Liberty in a wrapper, with the hand-off SDC, against the reference sessions of the netlist check. A
# model may be a little pessimistic: it holds underated arcs, which take the cell derate for the block's wires too.
HANDOFF_MODEL_OPTIMISM   := 0.004
HANDOFF_MODEL_PESSIMISM  := 0.025

handoff-check-liberty: THREADS = $(CHECK_THREADS)
handoff-check-liberty: handoff-check-netlist
	@mkdir -p $(HANDOFF_CHECKS)
	@$(call handoff_views,$(HANDOFF),$(HANDOFF_CHECKS)/views.rpt)
	@for mode in $(HANDOFF_MODES); do for corner in slow typical fast; do \
		library=$(HANDOFF)/rdc_top_$$([ $$mode = func ] || echo shift_)$$corner.lib; \
		env TIMING_CORNER=$$corner TIMING_ROOT=$(HANDOFF) TIMING_LEFS=$(HANDOFF)/rdc_top.lef TIMING_BLOCK_LIB=$$library \
		TIMING_SDC=$(HANDOFF)/rdc_top_$$mode.sdc TIMING_OUT=$(HANDOFF_CHECKS)/liberty_$${mode}_$$corner.tsv \
		$(HANDOFF_TIMER) checks/handoff_timing.tcl > $(HANDOFF_CHECKS)/liberty_$${mode}_$$corner.log 2>&1 || \
			{ grep FAIL $(HANDOFF_CHECKS)/liberty_$${mode}_$$corner.log || tail -20 $(HANDOFF_CHECKS)/liberty_$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(PYTHON) checks/handoff_check.py timing --set liberty --results $(HANDOFF_CHECKS) \
		--modes '$(HANDOFF_MODES)' --corners '$(HANDOFF_CORNERS)' --tolerance $(HANDOFF_MODEL_OPTIMISM) \
		--pessimism $(HANDOFF_MODEL_PESSIMISM) --report $(HANDOFF_CHECKS)/liberty.rpt

# A stand-in set in form, with the functional constraints from the generator, withholds the fast Liberty and carries
# the sign-off constraints of the shift mode in place of stand-alone ones.
HANDOFF_BAD       = $(HANDOFF_CHECKS)_bad
HANDOFF_BAD_RULES = missing view rdc_top_fast.lib|rdc_top_shift.sdc does not name its generator|rdc_top_shift.sdc sources build/grade/grade.sdc|rdc_top_shift.sdc sources /opt/signoff/sdc.tcl

handoff-check-bad: $(GRADE)/grade.sdc
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@$(PYTHON) tests/cases/handoff_bad/make_set.py --out $(HANDOFF_BAD)/set
	@tclsh flow/scripts/handoff_sdc.tcl $(TOP_FUNC_SDC) $(HANDOFF_BAD)/set/rdc_top_func.sdc \
		$(foreach corner,slow typical fast,$(corner)=tests/cases/handoff_bad/arrival.tcl) > $(HANDOFF_BAD)/generate.log 2>&1 || \
		{ cat $(HANDOFF_BAD)/generate.log; exit 1; }
	@cp $(TOP_SHIFT_SDC) $(HANDOFF_BAD)/set/rdc_top_shift.sdc
	@rm $(HANDOFF_BAD)/set/rdc_top_fast.lib
	@if $(call handoff_views,$(HANDOFF_BAD)/set,$(HANDOFF_BAD)/views.rpt) > $(HANDOFF_BAD).log 2>&1; then \
		cat $(HANDOFF_BAD).log; echo "hand-off check passed a set without a view"; exit 1; fi
	$(call refused,$(HANDOFF_BAD).log,$(HANDOFF_BAD_RULES))

# A copy of the set whose slow functional Liberty gives rst_n's release 0.2 ns less setup time than the block needs
# must be refused at that port, against the reference session of the netlist check.
HANDOFF_LIBERTY_BAD = $(HANDOFF_CHECKS)_liberty_bad

handoff-check-liberty-bad: THREADS = $(CHECK_THREADS)
handoff-check-liberty-bad: handoff-check-netlist
	@rm -rf $(HANDOFF_LIBERTY_BAD) && mkdir -p $(HANDOFF_LIBERTY_BAD)/set
	@cp $(HANDOFF)/rdc_top.lef $(HANDOFF)/rdc_top_func.sdc $(HANDOFF_LIBERTY_BAD)/set/
	@$(PYTHON) tests/cases/handoff_bad/wrong_arc.py --lib $(HANDOFF)/rdc_top_slow.lib \
		--out $(HANDOFF_LIBERTY_BAD)/set/rdc_top_slow.lib --pin rst_n --type setup_rising --shift -0.2
	@cp $(HANDOFF_CHECKS)/reference_func_slow.tsv $(HANDOFF_LIBERTY_BAD)/
	@env TIMING_CORNER=slow TIMING_ROOT=$(HANDOFF_LIBERTY_BAD)/set TIMING_LEFS=$(HANDOFF_LIBERTY_BAD)/set/rdc_top.lef \
		TIMING_BLOCK_LIB=$(HANDOFF_LIBERTY_BAD)/set/rdc_top_slow.lib TIMING_SDC=$(HANDOFF_LIBERTY_BAD)/set/rdc_top_func.sdc \
		TIMING_OUT=$(HANDOFF_LIBERTY_BAD)/liberty_func_slow.tsv \
		$(HANDOFF_TIMER) checks/handoff_timing.tcl > $(HANDOFF_LIBERTY_BAD)/liberty_func_slow.log 2>&1 || \
		{ tail -20 $(HANDOFF_LIBERTY_BAD)/liberty_func_slow.log; exit 1; }
	@if $(PYTHON) checks/handoff_check.py timing --set liberty --results $(HANDOFF_LIBERTY_BAD) --modes func \
		--corners 'slow:slow_1p08V_125C' --tolerance $(HANDOFF_MODEL_OPTIMISM) --pessimism $(HANDOFF_MODEL_PESSIMISM) \
		--report $(HANDOFF_LIBERTY_BAD)/liberty.rpt > $(HANDOFF_LIBERTY_BAD).log 2>&1; then \
		cat $(HANDOFF_LIBERTY_BAD).log; echo "Liberty check passed a wrong rst_n arc"; exit 1; fi
	$(call refused,$(HANDOFF_LIBERTY_BAD).log,func slow setup rst_n: Liberty)

# MODELS WITHOUT THE SETTINGS
# The top's models written again as releases up to 1.3 wrote them, with no settings file, each mode at each corner,
# and timed in the wrapper like the set's own. The table holds every port's slack in the reference session, in the
# set's model and in the unset model, with the differences. It reads the Liberty check's results, so it runs after it.
HANDOFF_UNSET = $(HANDOFF_CHECKS)_unset

handoff-compare: THREADS = $(CHECK_THREADS)
handoff-compare:
	@rm -rf $(HANDOFF_UNSET) && mkdir -p $(HANDOFF_UNSET)
	@for setting in $(HANDOFF_MODE_SDCS); do mode=$${setting%%:*}; \
		mkdir -p $(HANDOFF_UNSET)/$$mode; \
		for corner in slow typical fast; do \
			ABSTRACT_ODB=$(TOP)/final.odb ABSTRACT_SDC=$(HANDOFF_WORK)/abstract_$$mode.sdc ABSTRACT_CORNER=$$corner \
			GRADE_ROLE=$$corner ABSTRACT_BLOCK_LIBS=$(LANE)/rdc_lane_CORNER.lib ABSTRACT_SPEF=$(HANDOFF)/rdc_top_CORNER.spef \
			ABSTRACT_STEM=$(HANDOFF_UNSET)/$$mode/rdc_top \
			$(call pnr_script,flow/scripts/handoff_abstract.tcl,$(HANDOFF_UNSET)/$$mode/abstract_$$corner.log) || exit 1; \
			env TIMING_CORNER=$$corner TIMING_LEFS=$(HANDOFF)/rdc_top.lef TIMING_BLOCK_LIB=$(HANDOFF_UNSET)/$$mode/rdc_top_$$corner.lib \
			TIMING_SDC=$(HANDOFF)/rdc_top_$$mode.sdc TIMING_OUT=$(HANDOFF_UNSET)/liberty_$${mode}_$$corner.tsv \
			$(HANDOFF_TIMER) checks/handoff_timing.tcl > $(HANDOFF_UNSET)/liberty_$${mode}_$$corner.log 2>&1 || \
				{ tail -20 $(HANDOFF_UNSET)/liberty_$${mode}_$$corner.log; exit 1; }; \
		done; \
	done
	$(PYTHON) checks/handoff_compare.py --results $(HANDOFF_CHECKS) --unset $(HANDOFF_UNSET) --modes '$(HANDOFF_MODES)' \
		--corners 'slow typical fast' --report $(HANDOFF_UNSET)/compare.rpt --port-table $(HANDOFF_UNSET)/ports.txt

# TRACE
# The ports named in HANDOFF_TRACE_PORTS at the slow corner, in both modes, path by path: the routed netlist as
# sign-off reads it, the model's session with and without the settings, and each of those two models in the wrapper.
HANDOFF_TRACE       = $(HANDOFF_CHECKS)_trace
HANDOFF_TRACE_PORTS ?= apb_enable apb_sel

handoff-trace: THREADS = $(CHECK_THREADS)
handoff-trace:
	@rm -rf $(HANDOFF_TRACE) && mkdir -p $(HANDOFF_TRACE)
	@for setting in $(HANDOFF_MODE_SDCS); do mode=$${setting%%:*}; sdc=$${setting#*:}; \
		env TIMING_CORNER=slow TIMING_SIGNOFF=1 TIMING_NETLIST=$(TOP)/final.v TIMING_LEFS=$(LANE)/rdc_lane.lef \
		TIMING_BLOCK_LIB=$(LANE)/rdc_lane_slow.lib TIMING_SPEF=$(SIGNOFF_RUNS)/rdc_top/parasitics/slow_1p08V_125C.spef \
		TIMING_SDC=$$sdc TIMING_OUT=$(HANDOFF_TRACE)/reference_$$mode.tsv \
		TIMING_TRACE_PORTS='$(HANDOFF_TRACE_PORTS)' TIMING_TRACE_OUT=$(HANDOFF_TRACE)/reference_$$mode.txt \
		$(HANDOFF_TIMER) checks/handoff_timing.tcl > $(HANDOFF_TRACE)/reference_$$mode.log 2>&1 || \
			{ tail -20 $(HANDOFF_TRACE)/reference_$$mode.log; exit 1; }; \
		for entry in set:$(HANDOFF_MODEL_TCL) unset:; do name=$${entry%%:*}; settings=$${entry#*:}; \
			mkdir -p $(HANDOFF_TRACE)/$${name}_$$mode; \
			ABSTRACT_ODB=$(TOP)/final.odb ABSTRACT_SDC=$(HANDOFF_WORK)/abstract_$$mode.sdc ABSTRACT_CORNER=slow \
			GRADE_ROLE=slow ABSTRACT_BLOCK_LIBS=$(LANE)/rdc_lane_CORNER.lib ABSTRACT_SPEF=$(HANDOFF)/rdc_top_CORNER.spef \
			ABSTRACT_STEM=$(HANDOFF_TRACE)/$${name}_$$mode/rdc_top ABSTRACT_MODEL_TCL=$$settings \
			ABSTRACT_TRACE_PORTS='$(HANDOFF_TRACE_PORTS)' ABSTRACT_TRACE_OUT=$(HANDOFF_TRACE)/model_$${name}_$$mode.txt \
			$(call pnr_script,flow/scripts/handoff_abstract.tcl,$(HANDOFF_TRACE)/model_$${name}_$$mode.log) || exit 1; \
			env TIMING_CORNER=slow TIMING_LEFS=$(HANDOFF)/rdc_top.lef \
			TIMING_BLOCK_LIB=$(HANDOFF_TRACE)/$${name}_$$mode/rdc_top_slow.lib TIMING_SDC=$(HANDOFF)/rdc_top_$$mode.sdc \
			TIMING_OUT=$(HANDOFF_TRACE)/wrapper_$${name}_$$mode.tsv \
			TIMING_TRACE_PORTS='$(HANDOFF_TRACE_PORTS)' TIMING_TRACE_OUT=$(HANDOFF_TRACE)/wrapper_$${name}_$$mode.txt \
			$(HANDOFF_TIMER) checks/handoff_timing.tcl > $(HANDOFF_TRACE)/wrapper_$${name}_$$mode.log 2>&1 || \
				{ tail -20 $(HANDOFF_TRACE)/wrapper_$${name}_$$mode.log; exit 1; }; \
		done; \
	done
	@for file in $(HANDOFF_TRACE)/*.txt; do \
		grep -q '^Startpoint' $$file || { echo "handoff-trace: no path in $$file"; exit 1; }; \
	done
	@echo "handoff-trace: paths of $(HANDOFF_TRACE_PORTS) in $(HANDOFF_TRACE)"
