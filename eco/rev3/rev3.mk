# Run from the project's root as make -f eco/rev3/rev3.mk TARGET.
.DEFAULT_GOAL := rev3-ci

PYTHON  ?= python3
THREADS ?= 4

include tools/tools.mk

# PATCHED SOURCES
# Revision 1's patches, then revision 2's, then revision 3's, on a copy under build/rev3/src.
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
