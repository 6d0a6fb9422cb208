# Run from the project's root as make -f eco/rev3/rev3.mk TARGET.
.DEFAULT_GOAL := rev3-ci

PYTHON  ?= python3
THREADS ?= 4

include tools/tools.mk

# PATCHED SOURCES
# Revision 1's patches, then revision 2's, then revision 3's, on a copy under build/rev3/src. The model of revision 3
# gives other channel cases than the tree's own, so the copy's cases are written again by their generators, the
# stall_long expectation included.
REV3         := build/rev3
REV3_SRC     := $(REV3)/src
REV1_PATCHES := $(addprefix eco/,rtl.patch model.patch tests.patch tb.patch)
REV2_PATCHES := $(addprefix eco/rev2/,rtl.patch model.patch tb.patch tests.patch)
REV3_PATCHES := $(addprefix eco/rev3/,rtl.patch model.patch tb.patch tests.patch)
REV3_COPIED  := rtl model tb tests
REV3_ORIGINAL := $(shell find $(REV3_COPIED) -type f ! -path '*/__pycache__/*' 2>/dev/null | sort)

.PHONY: rev3-src

rev3-src: $(REV3_SRC)/patched

$(REV3_SRC)/patched: $(REV3_ORIGINAL) $(REV1_PATCHES) $(REV2_PATCHES) $(REV3_PATCHES) eco/rev3/rev3.mk
	rm -rf $(REV3_SRC) && mkdir -p $(REV3_SRC)
	cp -r $(REV3_COPIED) $(REV3_SRC)/
	find $(REV3_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(REV1_PATCHES) $(REV2_PATCHES) $(REV3_PATCHES); do \
		patch -p1 -s -d $(REV3_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(REV3_SRC) && $(PYTHON) model/gen_cases.py --jobs $(THREADS) > ../cases.log 2>&1 || { tail -20 ../cases.log; exit 1; }
	cd $(REV3_SRC) && $(PYTHON) model/stall_case.py --case stall_long --output tests/cases/stall_long/expect.hex \
		>> ../cases.log 2>&1 || { tail -20 ../cases.log; exit 1; }
	find $(REV3_SRC) -name __pycache__ -prune -exec rm -rf {} +
	touch $@

# UNIT SUITES
# Every unit suite from the revision 3 tree, with the overflow count cases at both clocks. Every suite runs even after
# one fails, and the target fails if any did.
REV3_UNITS  ?= $(REV3)/units
REV3_GRADES ?= 7.35,6.66

.PHONY: rev3-units

rev3-units: $(REV3_SRC)/patched
	@status=0; \
	$(PYTHON) $(REV3_SRC)/tests/unit/front/run.py --build $(REV3_UNITS)/front --jobs 4 || status=1; \
	$(PYTHON) $(REV3_SRC)/tests/unit/front/loop_latency.py --build $(REV3_UNITS)/front_latency --jobs 4 || status=1; \
	$(PYTHON) $(REV3_SRC)/tests/unit/lane/run.py --build $(REV3_UNITS)/lane --jobs 4 || status=1; \
	$(PYTHON) $(REV3_SRC)/tests/unit/regbus/run.py --build $(REV3_UNITS)/regbus --jobs 4 || status=1; \
	$(PYTHON) $(REV3_SRC)/tests/unit/top/run.py --build $(REV3_UNITS)/top || status=1; \
	$(REV3_SRC)/tests/unit/control/run.sh --build $(REV3_UNITS)/control || status=1; \
	$(PYTHON) $(REV3_SRC)/tests/unit/top/overflow_count.py run --grades $(REV3_GRADES) \
		--build $(CURDIR)/$(REV3_UNITS)/overflow_count || status=1; \
	[ $$status = 0 ] || echo "rev3-units: at least one unit suite failed"; \
	exit $$status

# BENCH
# The whole bench list from the revision 3 tree at REV3_PERIOD_NS, or the runs that REV3_BENCH_RUNS names.
REV3_PERIOD_NS  ?= 6.66
REV3_BENCH_RUNS ?=

.PHONY: rev3-bench

rev3-bench: $(REV3_SRC)/patched
	cd $(REV3_SRC) && BENCH_RUNS="$(REV3_BENCH_RUNS)" BENCH_BUILD=$(CURDIR)/$(REV3)/bench_$(REV3_PERIOD_NS) \
		PERIOD_NS=$(REV3_PERIOD_NS) tests/run_bench.sh

# REVISION 2'S RULES PUT BACK
# Each repair's cases must fail on a copy of the revision 3 tree in which a patch puts revision 2's rule back, each
# with its own message, and pass on the unchanged tree (rev3-units, rev3-bench). A copy that fails to build, or fails
# without the message, counts as not refused.
REV3_BAD := $(REV3)/bad

# rule:unit suite and its cases:message of the unit suite:bench run:message of the bench run, with + for spaces; a
# unit message holds no colon
REV3_BAD_LIST := \
	sector_rule:top/run.py+lost_lead+fast_lane:^fast_lane_alone.+FAIL$$:lost_lead_mark:word+[0-9]*:+lane+[0-9],+expected+lane \
	merge_rule:top/run.py+stall_long+stall_drop:^stall_drop.+FAIL$$:stall_long:word+[0-9]*+lane+[0-9]:+data+[0-9a-f]*,+expected \
	level_rule:front/run.py+--scenario+level:^0+passed,+1+failed$$:level_write:codes+match+the+model+at+no+landing \
	lock_rule:lane/run.py+lane_hangup:^FAIL+lane_hangup:lock_clean:word+[0-9]*:+lane+[0-9],+expected+lane

.PHONY: rev3-bad

rev3-bad: $(REV3_SRC)/patched
	@status=0; for entry in $(REV3_BAD_LIST); do \
		name=$${entry%%:*}; rest=$${entry#*:}; unit=$$(echo $${rest%%:*} | tr + ' '); rest=$${rest#*:}; \
		unit_message=$$(echo $${rest%%:*} | tr + ' '); rest=$${rest#*:}; run=$${rest%%:*}; \
		run_message=$$(echo $${rest#*:} | tr + ' '); copy=$(REV3_BAD)/$$name; \
		rm -rf $$copy && mkdir -p $$copy && cp -r $(addprefix $(REV3_SRC)/,$(REV3_COPIED)) $$copy/ && \
		patch -p1 -s -d $$copy --no-backup-if-mismatch < $(REV3_SRC)/tests/cases/rev3_bad/$$name.patch || { \
			echo "$$name: its patch does not apply"; status=1; continue; }; \
		script=$${unit%% *}; cases=$${unit#* }; \
		$(PYTHON) $$copy/tests/unit/$$script --rtl $$copy/rtl --build $(CURDIR)/$$copy/unit $$cases > $$copy/unit.log 2>&1; code=$$?; \
		if [ $$code != 0 ] && grep -Eq "$$unit_message" $$copy/unit.log && \
				! grep -Eq "BUILD FAILED|build failed|Traceback|Error-" $$copy/unit.log; then \
			echo "$$name: unit cases refused it ($$(grep -Em1 "$$unit_message" $$copy/unit.log))"; \
		else \
			tail -20 $$copy/unit.log; echo "$$name: unit cases not refused"; status=1; \
		fi; \
		(cd $$copy && BENCH_RUNS=$$run BENCH_BUILD=$(CURDIR)/$$copy/bench PERIOD_NS=$(REV3_PERIOD_NS) tests/run_bench.sh) \
			> $$copy/bench.log 2>&1; code=$$?; log=$$copy/bench/test=$$run.log; \
		if [ $$code != 0 ] && [ -f $$log ] && grep -Eq "$$run_message" $$log && ! grep -q "BUILD FAILED" $$copy/bench.log; then \
			echo "$$name: bench run $$run refused it ($$(grep -Em1 "$$run_message" $$log | sed 's/^FAIL at [0-9.]* ns: //'))"; \
		else \
			tail -20 $$copy/bench.log; echo "$$name: bench run $$run not refused"; status=1; \
		fi; \
	done; exit $$status

# CI
# Revision 2's register bus suite, overflow count cases at 6.66 ns and model cases on the revision 3 tree, then the new
# unit cases, the bench runs of revision 3 and the rules put back.
REV3_CI_RUNS := lost_lead_mark stall_long lock_clean level_write stall_over stall_clear apb_regs

.PHONY: rev3-ci rev3-model-cases

rev3-model-cases: $(REV3_SRC)/patched
	@mkdir -p $(REV3)/model
	$(PYTHON) $(REV3_SRC)/model/stall_case.py --output $(REV3)/model/expect.hex
	cmp $(REV3)/model/expect.hex $(REV3_SRC)/tests/cases/stall_over/expect.hex
	$(PYTHON) $(REV3_SRC)/tests/unit/top/overflow_count.py model

rev3-ci: $(REV3_SRC)/patched
	@status=0; \
	$(PYTHON) $(REV3_SRC)/tests/unit/regbus/run.py --build $(REV3)/ci/regbus --jobs 4 || status=1; \
	$(PYTHON) $(REV3_SRC)/tests/unit/top/overflow_count.py run --grades 6.66 --build $(CURDIR)/$(REV3)/ci/overflow_count \
		|| status=1; \
	$(MAKE) -f eco/rev3/rev3.mk rev3-model-cases || status=1; \
	$(PYTHON) $(REV3_SRC)/tests/unit/top/run.py --build $(CURDIR)/$(REV3)/ci/top --jobs 4 \
		lost_lead fast_lane sector_sweep stall_long stall_longer stall_drop || status=1; \
	$(PYTHON) $(REV3_SRC)/tests/unit/front/run.py --build $(CURDIR)/$(REV3)/ci/front --jobs 4 || status=1; \
	$(PYTHON) $(REV3_SRC)/tests/unit/lane/run.py --build $(CURDIR)/$(REV3)/ci/lane --jobs 4 lane_hangup || status=1; \
	$(MAKE) -f eco/rev3/rev3.mk rev3-bench REV3_BENCH_RUNS="$(REV3_CI_RUNS)" || status=1; \
	$(MAKE) -f eco/rev3/rev3.mk rev3-bad || status=1; \
	exit $$status

# SURVIVING MUTANTS
# Each mutant that survives a sign-off's benches is written into a copy of the revision 3 tree and must fail the unit
# case that answers it, which must pass on the unchanged tree.
.PHONY: rev3-mutant-answers

rev3-mutant-answers: $(REV3_SRC)/patched
	cd $(REV3_SRC) && $(PYTHON) tests/mutant_answers/run.py --build $(CURDIR)/$(REV3)/mutant_answers --jobs 4
