# ECO 1 UNIT SUITES
# The release suites and the register bus suite, run from the patched copy against its RTL and model. Every suite
# runs even after one fails, and the target fails if any did.
ECO_UNIT_BUILD ?= $(ECO)/units
ECO_BAD_RTL    ?= rtl

.PHONY: eco-units eco-units-bad

eco-units: $(ECO_SRC)/patched
	@status=0; \
	$(PYTHON) $(ECO_SRC)/tests/unit/front/run.py --build $(ECO_UNIT_BUILD)/front --jobs 4 || status=1; \
	$(PYTHON) $(ECO_SRC)/tests/unit/front/loop_latency.py --build $(ECO_UNIT_BUILD)/front_latency --jobs 4 || status=1; \
	$(PYTHON) $(ECO_SRC)/tests/unit/lane/run.py --build $(ECO_UNIT_BUILD)/lane --jobs 4 || status=1; \
	$(PYTHON) $(ECO_SRC)/tests/unit/regbus/run.py --build $(ECO_UNIT_BUILD)/regbus --jobs 4 || status=1; \
	$(PYTHON) $(ECO_SRC)/tests/unit/top/run.py --build $(ECO_UNIT_BUILD)/top || status=1; \
	$(ECO_SRC)/tests/unit/control/run.sh --build $(ECO_UNIT_BUILD)/control || status=1; \
	[ $$status = 0 ] || echo "eco-units: at least one unit suite failed"; \
	exit $$status

# The patched lane register and register bus suites against release 1.0's RTL, which has neither the aliases nor
# REVISION. Each must fail on its read data alone. A pass, a build failure or a difference at any other output fails
# the target.
eco-units-bad: $(ECO_SRC)/patched
	@mkdir -p $(ECO_UNIT_BUILD)/bad
	@status=0; \
	for suite in lane:lane_regs_9:rb_rdata regbus:registers:bus_rdata; do \
		name=$${suite%%:*}; test=$${suite#*:}; test=$${test%%:*}; data=$${suite##*:}; \
		log=$(ECO_UNIT_BUILD)/bad/$$name.log; \
		$(PYTHON) $(ECO_SRC)/tests/unit/$$name/run.py --rtl $(ECO_BAD_RTL) --build $(ECO_UNIT_BUILD)/bad/$$name $$test \
			> $$log 2>&1; code=$$?; \
		cat $$log; \
		if [ $$code = 0 ]; then \
			echo "eco-units-bad: the $$name suite passed on release 1.0's RTL"; status=1; \
		elif grep -q "^FAIL $$test: [0-9]* mismatches$$" $$log && \
			grep -q "outputs that differ from the model: $$data$$" $$log && \
			grep -q "alias.*: $$data is" $$log; then \
			echo "eco-units-bad: the $$name suite failed on release 1.0's RTL at $$data, as expected"; \
		else \
			echo "eco-units-bad: the $$name suite failed on release 1.0's RTL for another reason"; status=1; \
		fi; \
	done; \
	exit $$status

# The alias reads of DET_COUNT and WORD_COUNT at saturation, which each take 2^32 events and so stay out of
# eco-units.
.PHONY: eco-units-long

eco-units-long: $(ECO_SRC)/patched
	@status=0; \
	$(PYTHON) $(ECO_SRC)/tests/unit/lane/run.py --build $(ECO_UNIT_BUILD)/long_lane --jobs 4 det_count || status=1; \
	$(PYTHON) $(ECO_SRC)/tests/unit/regbus/run.py --build $(ECO_UNIT_BUILD)/long_regbus --jobs 4 word_count || status=1; \
	exit $$status

# SURVIVING MUTANTS
# Each mutant that survived the sign-off's mutant check on revision 1 (release 1.1 and the 150 MHz grade) is written
# into a copy of the patched RTL and must fail the unit case that answers it, which must pass on the unchanged RTL.
# Top mutant 92 is settled by its proof instead (make mutant92-proof).
.PHONY: eco-mutant-answers

eco-mutant-answers: $(ECO_SRC)/patched
	cd $(ECO_SRC) && $(PYTHON) tests/mutant_answers/run.py --build $(CURDIR)/$(ECO_UNIT_BUILD)/mutant_answers --jobs 4
