# Run from the project's root as make -f eco/rev2/rev2.mk TARGET.
.DEFAULT_GOAL := rev2-ci

PYTHON  ?= python3
THREADS ?= 4

include tools/tools.mk

# PATCHED SOURCES
# Revision 1's patches in the order of its own make file, then revision 2's, on a copy under build/rev2/src.
REV2         := build/rev2
REV2_SRC     := $(REV2)/src
REV1_PATCHES := $(addprefix eco/,rtl.patch model.patch tests.patch tb.patch)
REV2_PATCHES := $(addprefix eco/rev2/,rtl.patch model.patch tb.patch tests.patch)
REV2_COPIED  := rtl model tb tests
REV2_ORIGINAL := $(shell find $(REV2_COPIED) -type f ! -path '*/__pycache__/*' 2>/dev/null | sort)

.PHONY: rev2-src

rev2-src: $(REV2_SRC)/patched

$(REV2_SRC)/patched: $(REV2_ORIGINAL) $(REV1_PATCHES) $(REV2_PATCHES) eco/rev2/rev2.mk
	rm -rf $(REV2_SRC) && mkdir -p $(REV2_SRC)
	cp -r $(REV2_COPIED) $(REV2_SRC)/
	find $(REV2_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(REV1_PATCHES) $(REV2_PATCHES); do \
		patch -p1 -s -d $(REV2_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# UNIT SUITES
# Revision 1's suites from the revision 2 tree, and the overflow count cases at both clocks. Every suite runs even
# after one fails, and the target fails if any did.
REV2_UNITS  ?= $(REV2)/units
REV2_GRADES ?= 7.35,6.66
OVERFLOW_COUNT = $(PYTHON) $(REV2_SRC)/tests/unit/top/overflow_count.py

.PHONY: rev2-units rev2-units-count

rev2-units: $(REV2_SRC)/patched
	@status=0; \
	$(PYTHON) $(REV2_SRC)/tests/unit/front/run.py --build $(REV2_UNITS)/front --jobs 4 || status=1; \
	$(PYTHON) $(REV2_SRC)/tests/unit/front/loop_latency.py --build $(REV2_UNITS)/front_latency --jobs 4 || status=1; \
	$(PYTHON) $(REV2_SRC)/tests/unit/lane/run.py --build $(REV2_UNITS)/lane --jobs 4 || status=1; \
	$(PYTHON) $(REV2_SRC)/tests/unit/regbus/run.py --build $(REV2_UNITS)/regbus --jobs 4 || status=1; \
	$(PYTHON) $(REV2_SRC)/tests/unit/top/run.py --build $(REV2_UNITS)/top || status=1; \
	$(REV2_SRC)/tests/unit/control/run.sh --build $(REV2_UNITS)/control || status=1; \
	$(OVERFLOW_COUNT) run --grades $(REV2_GRADES) --build $(CURDIR)/$(REV2_UNITS)/overflow_count || status=1; \
	[ $$status = 0 ] || echo "rev2-units: at least one unit suite failed"; \
	exit $$status

rev2-units-count: $(REV2_SRC)/patched
	$(OVERFLOW_COUNT) run --grades $(REV2_GRADES) --build $(CURDIR)/$(REV2_UNITS)/overflow_count

# MODEL CASES
# The model's expectation of stall_over and of every overflow count case, each made again from the model alone and
# compared with the files in the tree, with the counts that the faulty rules would give beside them. The case search
# takes several minutes and stays out of CI.
.PHONY: rev2-model-cases rev2-model-search

rev2-model-cases: $(REV2_SRC)/patched
	@mkdir -p $(REV2)/model
	$(PYTHON) $(REV2_SRC)/model/stall_case.py --output $(REV2)/model/expect.hex
	cmp $(REV2)/model/expect.hex $(REV2_SRC)/tests/cases/stall_over/expect.hex
	$(OVERFLOW_COUNT) model

rev2-model-search: $(REV2_SRC)/patched
	@mkdir -p $(REV2)/model
	$(OVERFLOW_COUNT) search --output $(CURDIR)/$(REV2)/model/cases.txt
	cmp $(REV2)/model/cases.txt $(REV2_SRC)/tests/cases/overflow_count/cases.txt

# FAULTY RULES
# Each faulty counting rule is written into a copy of the revision 2 RTL, and the overflow count cases run on it at
# each clock. A copy must fail at one of the register reads listed for it, with every run finished, and the
# unchanged copy must pass at the same clock. Revision 1's two mutants of the overflow rule itself are among them.
REV2_FAULTS := $(REV2)/faults
REV2_FAULT_PERIODS ?= 6.66 7.35

# fault:patch in the tree:register reads that must differ from the model, joined by +
REV2_FAULT_LIST := \
	flags_kept:tests/cases/overflow_rule_bad/flags_kept.patch:OVERFLOW_COUNT \
	load_event_lost:tests/cases/overflow_rule_bad/load_event_lost.patch:OVERFLOW_COUNT \
	sector_at_event:tests/cases/overflow_rule_bad/sector_at_event.patch:OVERFLOW_COUNT \
	once_per_stall:tests/cases/overflow_rule_bad/once_per_stall.patch:OVERFLOW_COUNT \
	err_counted:tests/cases/overflow_rule_bad/err_counted.patch:ERR \
	count_once:tests/cases/stall_bad/count_once.patch:OVERFLOW_COUNT+ERR \
	word_late:tests/cases/stall_bad/word_late.patch:OVERFLOW_COUNT+ERR

.PHONY: rev2-faults

rev2-faults: $(REV2_SRC)/patched
	@rm -rf $(REV2_FAULTS) && mkdir -p $(REV2_FAULTS)
	@status=0; \
	for period in $(REV2_FAULT_PERIODS); do \
		copy=$(REV2_FAULTS)/unchanged_$$period; mkdir -p $$copy; cp -r $(REV2_SRC)/rtl $$copy/rtl; \
		if $(OVERFLOW_COUNT) run --grades $$period --rtl $$copy/rtl --build $(CURDIR)/$$copy/build > $$copy.log 2>&1; then \
			echo "unchanged at $$period ns passes"; \
		else \
			tail -20 $$copy.log; echo "unchanged at $$period ns fails"; status=1; \
		fi; \
		for entry in $(REV2_FAULT_LIST); do \
			name=$${entry%%:*}; rest=$${entry#*:}; patch=$${rest%%:*}; reads=$$(echo $${rest#*:} | tr + ' '); \
			copy=$(REV2_FAULTS)/$${name}_$$period; log=$$copy.log; mkdir -p $$copy; cp -r $(REV2_SRC)/rtl $$copy/rtl; \
			(cd $$copy && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$(REV2_SRC)/$$patch) || { \
				echo "$$name: $$patch does not apply"; status=1; continue; }; \
			$(OVERFLOW_COUNT) run --grades $$period --rtl $$copy/rtl --build $(CURDIR)/$$copy/build > $$log 2>&1; code=$$?; \
			killed=""; \
			for read in $$reads; do \
				grep -q "^  $$read reads [0-9]* at the end, the model [0-9]*$$" $$log && killed="$$killed $$read"; \
			done; \
			other=$$(grep -E "build failed|simulation did not finish|WATCHDOG|Traceback|no timed access file|no final read" $$log | head -3); \
			cases=$$(awk '/^overflow_[a-z_]*_[0-9.]*: FAIL/ {name = $$1} /^  (OVERFLOW_COUNT|ERR) reads [0-9]* at the end/ {print name}' $$log \
				| sed 's/^overflow_//; s/_[0-9.]*:$$//' | sort -u | tr '\n' ' '); \
			if [ $$code = 0 ]; then \
				echo "$$name at $$period ns passes: not killed"; status=1; \
			elif [ -n "$$other" ]; then \
				echo "$$other"; echo "$$name at $$period ns fails for another reason: not killed"; status=1; \
			elif [ -z "$$killed" ]; then \
				grep "FAIL" $$log | head -5; echo "$$name at $$period ns fails, but not at$$(echo " $$reads")"; status=1; \
			else \
				echo "$$name at $$period ns killed at$$killed by $$cases"; \
			fi; \
		done; \
	done; \
	exit $$status

# RTL FORMS
# The merge, where the counted event is a register, against revision 2's first text, where it was combinational
# (the revision's merge with tests/cases/rev2_forms/combinational.patch); no other module's text differs. Three proofs
# share one netlist of the registered text: that text register by register; the first text register by register,
# with the counted event's port left out of both and its four registers cut from the netlist, so that every register
# of the first text is paired; and the first text from a reset with the registers free, which covers that port. All
# three must pass.
REV2_FORMS      := $(REV2)/forms
REV2_FIRST_TEXT := tests/cases/rev2_forms/combinational.patch
FLOW_HOME       ?= /opt/orfs/flow
SLOW_CELLS      := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
COUNTED         := overflow_counted

# $(call equiv_job,TEMPLATE,FOLDER,TEXT)
equiv_job = sed -e "s|@TEXT@|$(3)|g" -e 's|@TOP@|rdc_merge|' -e 's|@SLOW_CELLS@|$(SLOW_CELLS)|' -e 's|@RESET@|rst_n|' \
	-e 's|@THREADS@|$(THREADS)|' $(1) > $(2)/$(3).yaml

# $(call prove_forms,MERGE_TEXT,FOLDER)
prove_forms = mkdir -p $(2) && folder=$$(realpath $(2)) && rm -rf $$folder/* && \
	mkdir -p $$folder/first/rtl $$folder/registered/in $$folder/paired/in $$folder/reset/in && \
	cp $(REV2_SRC)/rtl/rdc_merge.v $$folder/first/rtl/ && \
	patch -p1 -s -d $$folder/first --no-backup-if-mismatch < $(REV2_FIRST_TEXT) && \
	{ $(call synthesize_unit,rdc_merge,$(1),$(SLOW_CELLS),$$folder/registered/in) > $$folder/synth.log 2>&1 || \
		{ tail -20 $$folder/synth.log; exit 1; }; } && \
	$(call equiv_reference,rdc_merge,$(1),$(SLOW_CELLS),$$folder/registered/in/registered.v) \
		> $$folder/registered.reference.log 2>&1 && \
	$(call equiv_reference,rdc_merge,$$folder/first/rtl/rdc_merge.v,$(SLOW_CELLS),$$folder/reset/in/first.v) \
		> $$folder/first.reference.log 2>&1 && \
	$(call equiv_reference,rdc_merge,$$folder/first/rtl/rdc_merge.v,$(SLOW_CELLS),$$folder/paired/in/uncut.v,$(COUNTED)) \
		> $$folder/uncut.reference.log 2>&1 || { tail -20 $$folder/*.reference.log; exit 1; }; \
	cp -r $$folder/registered/in/stages $$folder/registered/in/net.v $$folder/reset/in/ && \
	cp -r $$folder/registered/in/stages $$folder/paired/in/ && \
	cp $$folder/paired/in/uncut.v.boxes $$folder/paired/in/first.v.boxes && \
	$(PYTHON) eco/cut_registers.py --netlist $$folder/paired/in/uncut.v --out $$folder/paired/in/first.v --top rdc_merge \
		--liberty $(SLOW_CELLS) --registers --unpaired-registers '$(COUNTED)[3:0]' > $$folder/cut.log 2>&1 && \
	$(PYTHON) eco/cut_registers.py --netlist $$folder/registered/in/net.v --out $$folder/paired/in/net.v --top rdc_merge \
		--liberty $(SLOW_CELLS) --registers '$(COUNTED)[3:0]' --outputs $(COUNTED) >> $$folder/cut.log 2>&1 || \
		{ cat $$folder/cut.log; exit 1; }; \
	$(call equiv_job,tools/equiv_rtl.yaml,$$folder/registered,registered) && \
	$(call equiv_job,tools/equiv_rtl.yaml,$$folder/paired,first) && \
	$(call equiv_job,tools/equiv_reset.yaml,$$folder/reset,first) && \
	status=0 && for run in registered paired reset; do \
		text=first; [ $$run = registered ] && text=registered; \
		( $(call equiv_check,$$folder/$$run,$$text.yaml) ) > $$folder/$$run.log 2>&1; code=$$?; \
		echo "rdc_merge $$run: exit $$code"; tail -1 $$folder/$$run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'; \
		[ $$code = 0 ] || status=1; \
	done; exit $$status

.PHONY: rev2-forms-equiv rev2-forms-equiv-bad

rev2-forms-equiv: $(REV2_SRC)/patched $(REV2_FIRST_TEXT)
	@$(call prove_forms,$(REV2_SRC)/rtl/rdc_merge.v,$(REV2_FORMS)/revision)

# Two faulty registered texts, each refused by the proof that covers it with the named points among the differences:
# a counted event taken from the cycle's own values, a cycle late, at the port; a lane left open after its last word
# at open_lanes, register by register.
REV2_FORMS_BAD := counted_late:reset:$(COUNTED)[0] open_after_last:paired:open_lanes[0]

rev2-forms-equiv-bad: $(REV2_SRC)/patched $(REV2_FIRST_TEXT)
	@status=0; for entry in $(REV2_FORMS_BAD); do \
		name=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; point=$${rest#*:}; copy=$(REV2_FORMS)/$$name; \
		rm -rf $$copy && mkdir -p $$copy/rtl && cp $(REV2_SRC)/rtl/rdc_merge.v $$copy/rtl/ && \
		patch -p1 -s -d $$copy --no-backup-if-mismatch < tests/cases/rev2_bad/$$name.patch || { status=1; continue; }; \
		( $(call prove_forms,$$copy/rtl/rdc_merge.v,$$copy/proof) ) > $$copy/proof.log 2>&1; \
		if grep -q "^rdc_merge $$run: exit 1$$" $$copy/proof.log && grep -qF "$$point" $$copy/proof/$$run.log $$copy/proof/$$run/first.json; then \
			echo "$$name: refused by the $$run proof at $$point, as expected"; \
		else \
			cat $$copy/proof.log; echo "$$name: not refused by the $$run proof at $$point"; status=1; \
		fi; \
	done; exit $$status

# BENCH
# The bench runs that tell the counting rules apart, with stall_over and the register map, at REV2_PERIOD_NS.
REV2_PERIOD_NS ?= 6.66
REV2_BENCH_RUNS ?= stall_over stall_clear apb_regs

.PHONY: rev2-bench

rev2-bench: $(REV2_SRC)/patched
	cd $(REV2_SRC) && BENCH_RUNS="$(REV2_BENCH_RUNS)" BENCH_BUILD=$(CURDIR)/$(REV2)/bench_$(REV2_PERIOD_NS) \
		PERIOD_NS=$(REV2_PERIOD_NS) tests/run_bench.sh

# SURVIVING MUTANTS
# The mutants that survive revision 2's sign-off at either clock are revision 1's survivors (top 1, 8 or 10 by the
# clock's numbering, the same mutation of the APB slave, 15 and 98, and top 92, settled by make mutant92-proof) and the
# base lane's. Each is written into a copy of the revision 2 tree and must fail the unit case that answers it, which
# must pass on the unchanged tree.
.PHONY: rev2-mutant-answers

rev2-mutant-answers: $(REV2_SRC)/patched
	cd $(REV2_SRC) && $(PYTHON) tests/mutant_answers/run.py --build $(CURDIR)/$(REV2)/mutant_answers --jobs 4

# CI
# The patches, the register bus suite, the overflow count cases at 6.66 ns and the model's cases.
.PHONY: rev2-ci

rev2-ci: $(REV2_SRC)/patched
	@status=0; \
	$(PYTHON) $(REV2_SRC)/tests/unit/regbus/run.py --build $(REV2)/ci/regbus --jobs 4 || status=1; \
	$(OVERFLOW_COUNT) run --grades 6.66 --build $(CURDIR)/$(REV2)/ci/overflow_count || status=1; \
	$(MAKE) -f eco/rev2/rev2.mk rev2-model-cases || status=1; \
	exit $$status
