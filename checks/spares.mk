# SPARE CELLS
# The spare groups of each level's placed and final DEF, and the same check refusing mutated copies of the placed DEFs.
LANE   ?= build/base/rdc_lane
TOP    ?= build/base/rdc_top
CHECKS ?= build/checks/base
PYTHON ?= python3
SPARE_BAD = $(CHECKS)/spares_bad

.PHONY: spare-check spare-check-lane spare-check-lane-placed spare-check-lane-final spare-check-top-placed \
	spare-check-top-final spare-check-bad-lane spare-check-bad-top

spare-check: spare-check-lane-placed spare-check-lane-final spare-check-top-placed spare-check-top-final

spare-check-lane: spare-check-lane-placed spare-check-lane-final

# $(call spare_args,DEF,LEVEL,STAGE,REPORT)
spare_args = --def $(1) --level $(2) --stage $(3) $(if $(filter top,$(2)),--lef $(LANE)/rdc_lane.lef) --report $(4)

# $(call spare_run,DEF,LEVEL,STAGE)
define spare_run
	@mkdir -p $(CHECKS)
	@$(PYTHON) checks/spare_check.py $(call spare_args,$(1),$(2),$(3),$(CHECKS)/spares_$(2)_$(3).rpt) \
		> $(CHECKS)/spares_$(2)_$(3).log 2>&1; status=$$?; cat $(CHECKS)/spares_$(2)_$(3).log; exit $$status
endef

spare-check-lane-placed: $(LANE)/placed.def
	$(call spare_run,$<,lane,placed)

spare-check-lane-final: $(LANE)/final.def
	$(call spare_run,$<,lane,final)

spare-check-top-placed: $(TOP)/placed.def $(LANE)/rdc_lane.lef
	$(call spare_run,$<,top,placed)

spare-check-top-final: $(TOP)/final.def $(LANE)/rdc_lane.lef
	$(call spare_run,$<,top,final)

# BAD INPUTS
# Each case is a copy of the level's placed DEF with one fault. The unchanged DEF must pass first, so that the fault is
# the only difference between a pass and the refusal.
SPARE_BAD_RULES_group_removed = numbering: .*missing spare_g00|spacing
SPARE_BAD_RULES_input_untied  = tie: .*spare_g00_nand2_1_a/B
SPARE_BAD_RULES_wrong_clock   = clock: .*in the north region has flops on clk and clk

# $(call spare_clean,DEF,LEVEL)
define spare_clean
	@mkdir -p $(SPARE_BAD)
	@$(PYTHON) checks/spare_check.py $(call spare_args,$(1),$(2),placed,$(SPARE_BAD)/$(2)_unchanged.rpt) \
		> $(SPARE_BAD)/$(2)_unchanged.log 2>&1 || { cat $(SPARE_BAD)/$(2)_unchanged.log; \
		echo "the unchanged $(2) DEF fails the spare check, so a refused bad case proves nothing"; exit 1; }
	@echo "spares_$(2)_unchanged: the unchanged placed DEF passes"
endef

# $(call spare_refused,DEF,LEVEL,CASE): passes only if the check failed on the case and its log names every rule
define spare_refused
	@$(PYTHON) checks/spare_bad.py --def $(1) --case $(3) $(if $(filter top,$(2)),--lef $(LANE)/rdc_lane.lef) \
		--out $(SPARE_BAD)/$(2)_$(3).def
	@if $(PYTHON) checks/spare_check.py \
		$(call spare_args,$(SPARE_BAD)/$(2)_$(3).def,$(2),placed,$(SPARE_BAD)/$(2)_$(3).rpt) \
		> $(SPARE_BAD)/$(2)_$(3).log 2>&1; then \
		cat $(SPARE_BAD)/$(2)_$(3).log; echo "spare check passed the bad case $(3)"; exit 1; fi
	@missing=0; rules='$(SPARE_BAD_RULES_$(3))'; IFS='|'; for rule in $$rules; do \
		grep -q "^FAIL $$rule" $(SPARE_BAD)/$(2)_$(3).log || { echo "not refused: $$rule"; missing=1; }; \
	done; grep "^FAIL" $(SPARE_BAD)/$(2)_$(3).log; \
	if [ $$missing = 1 ]; then exit 1; fi; \
	echo "spares_$(2)_$(3): refused the bad input on every fault, as expected"
endef

spare-check-bad-lane: $(LANE)/placed.def
	$(call spare_clean,$<,lane)
	$(call spare_refused,$<,lane,group_removed)
	$(call spare_refused,$<,lane,input_untied)

spare-check-bad-top: $(TOP)/placed.def $(LANE)/rdc_lane.lef
	$(call spare_clean,$<,top)
	$(call spare_refused,$<,top,group_removed)
	$(call spare_refused,$<,top,input_untied)
	$(call spare_refused,$<,top,wrong_clock)
