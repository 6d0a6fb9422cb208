# REVISION 2 SPARES
# The spare check of the ECO'd top with the spares that the patch took, read from the copies committed in eco/rev2,
# and the same check refusing a copy of the ECO'd DEF with one used spare's input back on its tie net. Run from the
# repository root with make -f checks/rev2_spares.mk TARGET.
PYTHON      ?= python3
BASE_LANE   := build/base/rdc_lane
REV2_TOP    := build/rev2/rdc_top
REV2_CHECKS ?= build/checks/rev2
REV2_USED       := eco/rev2/spares_used.txt
REV2_USED_PATCH := eco/rev2/spares_patch.v

# $(call rev2_spare_args,DEF,REPORT)
rev2_spare_args = --def $(1) --level top --stage final --lef $(BASE_LANE)/rdc_lane.lef --report $(2) \
	--used $(REV2_USED) --patch $(REV2_USED_PATCH)

.PHONY: rev2-spare-check rev2-spare-check-bad rev2-spares-current rev2-net-target rev2-net-target-bad

# The committed copies must be those of the build's ECO, or the check would judge the DEF against another patch.
rev2-spares-current: $(REV2_USED) $(REV2_USED_PATCH) $(REV2_TOP)/spares/spares.txt $(REV2_TOP)/spares/patch.v
	@cmp -s $(REV2_USED) $(REV2_TOP)/spares/spares.txt && cmp -s $(REV2_USED_PATCH) $(REV2_TOP)/spares/patch.v || \
		{ echo "$(REV2_USED) or $(REV2_USED_PATCH) differs from the build's ECO: make -f flow/rev2.mk rev2-spares-record"; \
		exit 1; }

rev2-spare-check: rev2-spares-current $(REV2_TOP)/final.def $(BASE_LANE)/rdc_lane.lef
	@mkdir -p $(REV2_CHECKS)
	@$(PYTHON) checks/spare_check.py $(call rev2_spare_args,$(REV2_TOP)/final.def,$(REV2_CHECKS)/spares_top_eco.rpt) \
		> $(REV2_CHECKS)/spares_top_eco.log 2>&1; status=$$?; cat $(REV2_CHECKS)/spares_top_eco.log; \
		sed -n '/^group  *used/,/^$$/p' $(REV2_CHECKS)/spares_top_eco.rpt; exit $$status

# BAD INPUT
REV2_SPARE_BAD = $(REV2_CHECKS)/spares_bad
REV2_SPARE_BAD_RULES = used: .* on its tie net spare_g|tie: .*other pins on it

rev2-spare-check-bad: rev2-spares-current $(REV2_TOP)/final.def $(BASE_LANE)/rdc_lane.lef
	@mkdir -p $(REV2_SPARE_BAD)
	@$(PYTHON) checks/spare_check.py $(call rev2_spare_args,$(REV2_TOP)/final.def,$(REV2_SPARE_BAD)/unchanged.rpt) \
		> $(REV2_SPARE_BAD)/unchanged.log 2>&1 || { cat $(REV2_SPARE_BAD)/unchanged.log; \
		echo "the unchanged ECO'd DEF fails the spare check, so a refused bad case proves nothing"; exit 1; }
	@echo "spares_eco_unchanged: the unchanged ECO'd DEF passes"
	@$(PYTHON) checks/spare_bad.py --def $(REV2_TOP)/final.def --case used_input_tied --lef $(BASE_LANE)/rdc_lane.lef \
		--used $(REV2_USED) --out $(REV2_SPARE_BAD)/used_input_tied.def
	@if $(PYTHON) checks/spare_check.py \
		$(call rev2_spare_args,$(REV2_SPARE_BAD)/used_input_tied.def,$(REV2_SPARE_BAD)/used_input_tied.rpt) \
		> $(REV2_SPARE_BAD)/used_input_tied.log 2>&1; then cat $(REV2_SPARE_BAD)/used_input_tied.log; \
		echo "spare check passed a used spare back on its tie net"; exit 1; fi
	@missing=0; rules='$(REV2_SPARE_BAD_RULES)'; IFS='|'; for rule in $$rules; do \
		grep -q "^FAIL $$rule" $(REV2_SPARE_BAD)/used_input_tied.log || { echo "not refused: $$rule"; missing=1; }; \
	done; grep "^FAIL" $(REV2_SPARE_BAD)/used_input_tied.log; [ $$missing = 0 ] || exit 1; \
	echo "spares_eco_used_input_tied: refused the bad input on every fault, as expected"

# RE-ROUTED NET TARGET
# The nets_rerouted goal of both configurations equals the count derived from the patch as placed and the base's
# final netlist; a copy of a configuration with the first count (142, which missed the 2 new read data nets and
# counted the flags' reset as read) is refused.
REV2_NET_TARGET = $(PYTHON) checks/rev2_net_target.py --patch $(REV2_USED_PATCH) --used $(REV2_USED) \
	--base build/base/rdc_top/final.v
REV2_CONFIGS = signoff/rdc_top_150mhz_rev2.toml signoff/rdc_top_rev2.toml

rev2-net-target: $(REV2_USED) $(REV2_USED_PATCH) build/base/rdc_top/final.v
	@mkdir -p $(REV2_CHECKS)
	@$(REV2_NET_TARGET) $(foreach config,$(REV2_CONFIGS),--config $(config)) | tee $(REV2_CHECKS)/net_target.txt; \
		exit $${PIPESTATUS[0]}

rev2-net-target-bad: SHELL := /bin/bash
rev2-net-target: SHELL := /bin/bash
rev2-net-target-bad: $(REV2_USED) $(REV2_USED_PATCH) build/base/rdc_top/final.v
	@mkdir -p $(REV2_CHECKS)/net_target_bad
	@sed 's/^\(max = \)143$$/\1142/' signoff/rdc_top_rev2.toml > $(REV2_CHECKS)/net_target_bad/rdc_top_rev2.toml
	@grep -q '^max = 142$$' $(REV2_CHECKS)/net_target_bad/rdc_top_rev2.toml || \
		{ echo "the bad configuration copy has no goal of 142"; exit 1; }
	@if $(REV2_NET_TARGET) --config $(REV2_CHECKS)/net_target_bad/rdc_top_rev2.toml \
		> $(REV2_CHECKS)/net_target_bad/check.log 2>&1; then cat $(REV2_CHECKS)/net_target_bad/check.log; \
		echo "the net target check passed a goal of 142"; exit 1; fi
	@grep "^FAIL .*max 142, derived 143$$" $(REV2_CHECKS)/net_target_bad/check.log || \
		{ cat $(REV2_CHECKS)/net_target_bad/check.log; echo "refused for another reason"; exit 1; }
	@echo "rev2-net-target-bad: refused the goal of 142, as expected"
