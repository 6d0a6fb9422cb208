# Run from the project's root as make -f eco/rev4/rev4.mk TARGET.
.DEFAULT_GOAL := rev4-ci

PYTHON  ?= python3
THREADS ?= 4

include tools/tools.mk

# PATCHED SOURCES
# Revision 1's patches, then revision 2's, 3's and 4's, on a copy under build/rev4/src. The model of revision 4
# gives other channel cases than the tree's own, so the copy's cases are written again by their generators, the
# stall_long expectation included.
REV4         := build/rev4
REV4_SRC     := $(REV4)/src
REV1_PATCHES := $(addprefix eco/,rtl.patch model.patch tests.patch tb.patch)
REV2_PATCHES := $(addprefix eco/rev2/,rtl.patch model.patch tb.patch tests.patch)
REV3_PATCHES := $(addprefix eco/rev3/,rtl.patch model.patch tb.patch tests.patch)
REV4_PATCHES := $(addprefix eco/rev4/,rtl.patch model.patch tb.patch tests.patch)
REV4_COPIED  := rtl model tb tests
REV4_ORIGINAL := $(shell find $(REV4_COPIED) -type f ! -path '*/__pycache__/*' 2>/dev/null | sort)

.PHONY: rev4-src

rev4-src: $(REV4_SRC)/patched

$(REV4_SRC)/patched: $(REV4_ORIGINAL) $(REV1_PATCHES) $(REV2_PATCHES) $(REV3_PATCHES) $(REV4_PATCHES) eco/rev4/rev4.mk
	rm -rf $(REV4_SRC) && mkdir -p $(REV4_SRC)
	cp -r $(REV4_COPIED) $(REV4_SRC)/
	find $(REV4_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(REV1_PATCHES) $(REV2_PATCHES) $(REV3_PATCHES) $(REV4_PATCHES); do \
		patch -p1 -s -d $(REV4_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(REV4_SRC) && $(PYTHON) model/gen_cases.py --jobs $(THREADS) > ../cases.log 2>&1 || { tail -20 ../cases.log; exit 1; }
	cd $(REV4_SRC) && $(PYTHON) model/stall_case.py --case stall_long --output tests/cases/stall_long/expect.hex \
		>> ../cases.log 2>&1 || { tail -20 ../cases.log; exit 1; }
	cd $(REV4_SRC) && $(PYTHON) model/stall_case.py --case stall_queued >> ../cases.log 2>&1 || { tail -20 ../cases.log; exit 1; }
	find $(REV4_SRC) -name __pycache__ -prune -exec rm -rf {} +
	touch $@

# UNIT SUITES
# Every unit suite from the revision 4 tree, with the overflow count cases at both clocks. Every suite runs even after
# one fails, and the target fails if any did.
REV4_UNITS  ?= $(REV4)/units
REV4_GRADES ?= 7.35,6.66

.PHONY: rev4-units

rev4-units: $(REV4_SRC)/patched
	@status=0; \
	$(PYTHON) $(REV4_SRC)/tests/unit/front/run.py --build $(REV4_UNITS)/front --jobs 4 || status=1; \
	$(PYTHON) $(REV4_SRC)/tests/unit/front/loop_latency.py --build $(REV4_UNITS)/front_latency --jobs 4 || status=1; \
	$(PYTHON) $(REV4_SRC)/tests/unit/lane/run.py --build $(REV4_UNITS)/lane --jobs 4 || status=1; \
	$(PYTHON) $(REV4_SRC)/tests/unit/regbus/run.py --build $(REV4_UNITS)/regbus --jobs 4 || status=1; \
	$(PYTHON) $(REV4_SRC)/tests/unit/top/run.py --build $(REV4_UNITS)/top || status=1; \
	$(REV4_SRC)/tests/unit/control/run.sh --build $(REV4_UNITS)/control || status=1; \
	$(PYTHON) $(REV4_SRC)/tests/unit/top/overflow_count.py run --grades $(REV4_GRADES) \
		--build $(CURDIR)/$(REV4_UNITS)/overflow_count || status=1; \
	[ $$status = 0 ] || echo "rev4-units: at least one unit suite failed"; \
	exit $$status

# BENCH
# The whole bench list from the revision 4 tree at REV4_PERIOD_NS, or the runs that REV4_BENCH_RUNS names.
REV4_PERIOD_NS  ?= 6.66
REV4_BENCH_RUNS ?=

.PHONY: rev4-bench

rev4-bench: $(REV4_SRC)/patched
	cd $(REV4_SRC) && BENCH_RUNS="$(REV4_BENCH_RUNS)" BENCH_BUILD=$(CURDIR)/$(REV4)/bench_$(REV4_PERIOD_NS) \
		PERIOD_NS=$(REV4_PERIOD_NS) tests/run_bench.sh

# EARLIER RULES PUT BACK
# Each repair's cases must fail on a copy of the revision 4 tree in which a patch puts the earlier rule back (revision
# 3's overflow rule and hang-up detector, for the lock at the envelope's corner the detector and loop filter of
# revision 4's first layout, and for the lock while pulling in and the slip at the spare sample's end the detector, loop
# filter and phase clamp of run 33's layout), each with its own message, and pass on the unchanged tree (rev4-units,
# rev4-bench). A copy that fails to build, or fails without the message, counts as not refused.
REV4_BAD := $(REV4)/bad

# rule:unit suite and its cases:message of the unit suite:bench run:message of the bench run, with + for spaces; a
# unit message holds no colon
REV4_BAD_LIST := \
	merge_rule:top/run.py+stall_queued:^stall_queued.+FAIL$$:stall_queued:OVERFLOW_COUNT+is+[0-9]*+after+lane \
	lock_rule:lane/run.py+lane_hover_518+lane_hover_470+lane_hover_531+lane_hover_still:^FAIL+lane_hover:lock_hover:sample+[0-9]*+lane+[0-9]:+AFE+codes \
	corner_rule:lane/run.py+lane_corner+lane_hover_470:^FAIL+lane_:lock_corner:sample+[0-9]*+lane+[0-9]:+AFE+codes \
	pull_rule:lane/run.py+lane_corner+lane_hangup+lane_hover_518:^FAIL+lane_:lock_pull:sample+[0-9]*+lane+[0-9]:+AFE+codes \
	slip_rule:lane/run.py+lane_slip:^FAIL+lane_slip:lock_slip:sample+[0-9]*+lane+[0-9]:+AFE+codes

.PHONY: rev4-bad

rev4-bad: $(REV4_SRC)/patched
	@status=0; for entry in $(REV4_BAD_LIST); do \
		name=$${entry%%:*}; rest=$${entry#*:}; unit=$$(echo $${rest%%:*} | tr + ' '); rest=$${rest#*:}; \
		unit_message=$$(echo $${rest%%:*} | tr + ' '); rest=$${rest#*:}; run=$${rest%%:*}; \
		run_message=$$(echo $${rest#*:} | tr + ' '); copy=$(REV4_BAD)/$$name; \
		rm -rf $$copy && mkdir -p $$copy && cp -r $(addprefix $(REV4_SRC)/,$(REV4_COPIED)) $$copy/ && \
		patch -p1 -s -d $$copy --no-backup-if-mismatch < $(REV4_SRC)/tests/cases/rev4_bad/$$name.patch || { \
			echo "$$name: its patch does not apply"; status=1; continue; }; \
		script=$${unit%% *}; cases=$${unit#* }; \
		$(PYTHON) $$copy/tests/unit/$$script --rtl $$copy/rtl --build $(CURDIR)/$$copy/unit $$cases > $$copy/unit.log 2>&1; code=$$?; \
		if [ $$code != 0 ] && grep -Eq "$$unit_message" $$copy/unit.log && \
				! grep -Eq "BUILD FAILED|build failed|Traceback|Error-" $$copy/unit.log; then \
			echo "$$name: unit cases refused it ($$(grep -Em1 "$$unit_message" $$copy/unit.log))"; \
		else \
			tail -20 $$copy/unit.log; echo "$$name: unit cases not refused"; status=1; \
		fi; \
		(cd $$copy && BENCH_RUNS=$$run BENCH_BUILD=$(CURDIR)/$$copy/bench PERIOD_NS=$(REV4_PERIOD_NS) tests/run_bench.sh) \
			> $$copy/bench.log 2>&1; code=$$?; log=$$copy/bench/test=$$run.log; \
		if [ $$code != 0 ] && [ -f $$log ] && grep -Eq "$$run_message" $$log && ! grep -q "BUILD FAILED" $$copy/bench.log; then \
			echo "$$name: bench run $$run refused it ($$(grep -Em1 "$$run_message" $$log | sed 's/^FAIL at [0-9.]* ns: //'))"; \
		else \
			tail -20 $$copy/bench.log; echo "$$name: bench run $$run not refused"; status=1; \
		fi; \
	done; exit $$status

# CI
# Revision 2's register bus suite, overflow count cases at 6.66 ns and model cases on the revision 4 tree, then the unit
# cases of revisions 3 and 4, their bench runs and the rules put back.
REV4_CI_RUNS := lost_lead_mark stall_long stall_queued lock_clean lock_hover lock_corner lock_pull lock_slip phase_wrap level_write \
	stall_over stall_clear apb_regs

.PHONY: rev4-ci rev4-model-cases

rev4-model-cases: $(REV4_SRC)/patched
	@mkdir -p $(REV4)/model
	$(PYTHON) $(REV4_SRC)/model/stall_case.py --output $(REV4)/model/expect.hex
	cmp $(REV4)/model/expect.hex $(REV4_SRC)/tests/cases/stall_over/expect.hex
	$(PYTHON) $(REV4_SRC)/tests/unit/top/overflow_count.py model

rev4-ci: $(REV4_SRC)/patched
	@status=0; \
	$(PYTHON) $(REV4_SRC)/tests/unit/regbus/run.py --build $(REV4)/ci/regbus --jobs 4 || status=1; \
	$(PYTHON) $(REV4_SRC)/tests/unit/top/overflow_count.py run --grades 6.66 --build $(CURDIR)/$(REV4)/ci/overflow_count \
		|| status=1; \
	$(MAKE) -f eco/rev4/rev4.mk rev4-model-cases || status=1; \
	$(PYTHON) $(REV4_SRC)/tests/unit/top/run.py --build $(CURDIR)/$(REV4)/ci/top --jobs 4 \
		lost_lead fast_lane sector_sweep stall_long stall_longer stall_drop stall_queued || status=1; \
	$(PYTHON) $(REV4_SRC)/tests/unit/front/run.py --build $(CURDIR)/$(REV4)/ci/front --jobs 4 || status=1; \
	$(PYTHON) $(REV4_SRC)/tests/unit/lane/run.py --build $(CURDIR)/$(REV4)/ci/lane --jobs 4 lane_hangup lane_hover_518 lane_hover_470 lane_hover_531 lane_hover_still lane_corner lane_slip \
		|| status=1; \
	$(MAKE) -f eco/rev4/rev4.mk rev4-bench REV4_BENCH_RUNS="$(REV4_CI_RUNS)" || status=1; \
	$(MAKE) -f eco/rev4/rev4.mk rev4-bad || status=1; \
	exit $$status

# SURVIVING MUTANTS
# Each mutant that survives a sign-off's benches is written into a copy of the revision 4 tree and must fail the unit
# case that answers it, which must pass on the unchanged tree.
.PHONY: rev4-mutant-answers

rev4-mutant-answers: $(REV4_SRC)/patched
	cd $(REV4_SRC) && $(PYTHON) tests/mutant_answers/run.py --build $(CURDIR)/$(REV4)/mutant_answers --jobs 4
