# PATCHED BENCH ON BAD RTL
# The patched bench runs through the bench script in two copies of the patched tree, one with release 1.0's RTL and
# one with a WORD_COUNT alias that restarts at zero and so loses the word of its clearing cycle. The target passes
# only if every listed run fails with its listed message. A copy whose bench does not build fails the target.
ECO_BAD      := $(ECO)/bench_bad
ECO_BAD_DROP := tests/cases/eco_bad/drop_event.patch

# Each entry is a run and the start of the failure message that it must print.
ECO_BAD_RELEASE_FAILURES := \
	"test=workload|WORD_COUNT alias reads 0, so its reads took 0, outside" \
	"test=workload|SECTOR_COUNT alias reads 0, so its reads took 0, outside" \
	"test=workload|lane 0 DET_COUNT alias reads 0 after a plain read" \
	"test=workload|lane 0 DET_COUNT reads [0-9]* after its alias" \
	"test=missing_mark|MISSING_COUNT alias reads 0, so its reads took 0, outside" \
	"test=stall_over|OVERFLOW_COUNT alias reads 0, so its reads took 0, outside" \
	"test=apb_regs|REVISION (034) reads 00000000, expected 00000001" \
	"test=apb_regs|lane 3 XT_SLIPS_RC at its maximum (774) reads 00000000"

ECO_BAD_DROP_FAILURES := \
	"test=workload|WORD_COUNT alias reads and the final read sum to" \
	"test=missing_mark|WORD_COUNT alias reads and the final read sum to" \
	"test=stall_over|WORD_COUNT alias reads and the final read sum to"

# $(call eco_bad_copy,COPY,RTL_FOLDER,PATCH)
eco_bad_copy = rm -rf $(ECO_BAD)/$(1) && mkdir -p $(ECO_BAD)/$(1) && \
	cp -r $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_BAD)/$(1)/ && cp -r $(2) $(ECO_BAD)/$(1)/rtl && \
	$(if $(3),patch -p1 -s -d $(ECO_BAD)/$(1) --no-backup-if-mismatch < $(3) &&) \
	{ (cd $(ECO_BAD)/$(1) && BENCH_BUILD=build tests/run_bench.sh) > $(ECO_BAD)/$(1).log 2>&1; \
	grep -q '^build [0-9]* ms$$' $(ECO_BAD)/$(1).log || { tail -30 $(ECO_BAD)/$(1).log; echo "$(1): the bench did not build"; exit 1; }; }

# $(call eco_bad_expect,COPY,FAILURES_VARIABLE)
eco_bad_expect = status=0; \
	for expected in $($(2)); do \
		run=$$(echo "$$expected" | cut -d'|' -f1); message=$$(echo "$$expected" | cut -d'|' -f2-); \
		if line=$$(grep -m1 "^FAIL at [0-9.]* ns: $$message" "$(ECO_BAD)/$(1)/build/$$run.log" 2>/dev/null); then \
			echo "$(1) $$run: $$line"; \
		else \
			echo "$(1) $$run: no failure \"$$message\""; status=1; \
		fi; \
	done; \
	exit $$status

.PHONY: eco-bench-bad eco-bench-bad-release eco-bench-bad-drop

eco-bench-bad: eco-bench-bad-release eco-bench-bad-drop

eco-bench-bad-release: $(ECO_SRC)/patched
	@$(call eco_bad_copy,release,rtl,)
	@$(call eco_bad_expect,release,ECO_BAD_RELEASE_FAILURES)

# The dropped word must fail the word count's sum and nothing else.
eco-bench-bad-drop: $(ECO_SRC)/patched $(ECO_BAD_DROP)
	@$(call eco_bad_copy,drop,$(ECO_SRC)/rtl,$(ECO_BAD_DROP))
	@$(call eco_bad_expect,drop,ECO_BAD_DROP_FAILURES)
	@others=$$(cd $(ECO_BAD)/drop/build && grep -H '^FAIL at' test=workload.log test=missing_mark.log test=stall_over.log \
		| grep -v ': WORD_COUNT alias reads'); \
	if [ -n "$$others" ]; then echo "$$others"; echo "drop: failures beside the word count's"; exit 1; fi

# STALL_OVER AND THE REFERENCE MODEL
# The model's expectation for the stall_over run is made again from the case and must equal the file in the patched
# copy. The trace runs stall_over with probes on release 1.0's bench and on revision 1's, and compares every detected
# bit, port word, fmt_ready change and overflow event with the model. The bad inputs are the model's count plus one
# and two mutants of the overflow rule, each of which must fail stall_over on the count at both periods.
ECO_STALL := $(ECO)/stall

.PHONY: eco-stall-case eco-stall-trace eco-stall-bad

eco-stall-case: $(ECO_SRC)/patched
	@mkdir -p $(ECO_STALL)
	$(PYTHON) $(ECO_SRC)/model/stall_case.py --output $(ECO_STALL)/expect.hex
	cmp $(ECO_STALL)/expect.hex $(ECO_SRC)/tests/cases/stall_over/expect.hex

eco-stall-trace: $(ECO_SRC)/patched
	$(PYTHON) $(ECO_SRC)/tests/stall_trace/run.py trace --build $(ECO_STALL)/trace --release-bench tb/rdc_tb.sv \
		--release-rtl rtl

eco-stall-bad: $(ECO_SRC)/patched
	$(PYTHON) $(ECO_SRC)/tests/stall_trace/run.py bad --build $(ECO_STALL)/bad
