# ECO 1 AGAINST RELEASE 1.0
# The ECO'd netlist of each level is proved equal to release 1.0's netlist of the same stage, register by register.
# The registers that the change may alter are cut out of both netlists: each bit's output becomes a free input that
# both netlists share, and its own next state is not compared. The outputs that they drive are taken off. Scan is
# held off as in the lane's proof (scan_en at 0, scan outputs taken off). Any exit but 0 of either level, an
# undecided proof included, fails the target.
ECO_EQUIV     ?= $(ECO)/equiv
ECO_EQUIV_BAD ?= $(ECO)/equiv_bad

ECO_EQUIV_LANE_NET ?= $(ECO_LANE)/final.equiv.v
ECO_EQUIV_TOP_NET  ?= $(ECO_TOP)/final.equiv.v
ECO_RELEASE_LANE_NET ?= $(LANE)/$(notdir $(ECO_EQUIV_LANE_NET))
ECO_RELEASE_TOP_NET  ?= $(TOP)/$(notdir $(ECO_EQUIV_TOP_NET))

# REGISTERS AND OUTPUTS THAT THE ECO MAY CHANGE
ECO_CHANGED_LANE := u_regs.slips_north[15:0] u_regs.slips_south[15:0] u_regs.skips[15:0] u_regs.stuffs[15:0] \
	u_regs.det_count[31:0] u_regs.rb_rdata[31:0]
ECO_CHANGED_LANE_OUTPUTS := rb_rdata[31:0]
ECO_CHANGED_TOP := u_regbus.missing_count[15:0] u_regbus.overflow_count[15:0] u_regbus.sector_count[15:0] \
	u_regbus.word_low[15:0] u_regbus.word_high[15:0] u_regbus.low_full u_regbus.bus_rdata[31:0]
ECO_CHANGED_TOP_OUTPUTS :=

# The bad case's ERR bits, which a second proof cuts as well to show that the difference lies there alone.
ECO_EQUIV_BAD_REGISTERS := u_regbus.err[7:0]

# Antenna diodes carry no logic, and the ECO's antenna repair may add or remove them, so both netlists drop them.
ECO_EQUIV_IGNORED_CELLS := sg13g2_antennanp

ECO_LANE_LIBRARIES = $(SLOW_CELLS) $(SRAM_SLOW)
ECO_TOP_LIBRARIES  = $(SLOW_CELLS) $(LANE)/rdc_lane_slow.lib

# $(call prove_against_release,TOP,RELEASE_NET,ECO_NET,LIBRARIES,CLOCKS,REGISTERS,OUTPUTS,FOLDER)
prove_against_release = \
	for file in $(2) $(3) $(4); do [ -f $$file ] || { echo "$(1): missing $$file"; exit 1; }; done; \
	mkdir -p $(8) && folder=$$(realpath $(8)) && rm -rf $$folder/* && mkdir -p $$folder/in && \
	for side in release:$(2) eco:$(3); do \
		$(PYTHON) eco/cut_registers.py --netlist $${side\#*:} --out $$folder/in/$${side%%:*}.v --top $(1) \
			--liberty $(4) --registers $(6) $(if $(7),--outputs $(7)) --outputs-if-present scan_out \
			>> $$folder/cut.log 2>&1 || { cat $$folder/cut.log; exit 1; }; \
	done && \
	sed -e 's|@TOP@|$(1)|' -e "s|@LIBRARIES@|$(foreach lib,$(4),'$(realpath $(lib))',)|" \
		-e "s|@CLOCKS@|$(foreach clock,$(5),'$(clock)',)|" \
		-e "s|@IGNORED_CELLS@|$(foreach cell,$(ECO_EQUIV_IGNORED_CELLS),'$(cell)',)|" \
		-e 's|,]|]|' -e 's|@THREADS@|$(THREADS)|' \
		tools/equiv_release.yaml > $$folder/job.yaml && \
	cat $$folder/cut.log && \
	( $(call equiv_check,$$folder,job.yaml) ) > $$folder/run.log 2>&1; code=$$?; \
	echo "$(1): $(3) against release 1.0's $(2): exit $$code"; tail -1 $$folder/run.log; \
	exit $$code

prove_lane_against_release = $(call prove_against_release,rdc_lane,$(ECO_RELEASE_LANE_NET),$(ECO_EQUIV_LANE_NET),\
	$(ECO_LANE_LIBRARIES),clk,$(ECO_CHANGED_LANE),$(ECO_CHANGED_LANE_OUTPUTS),$(ECO_EQUIV)/rdc_lane)
prove_top_against_release = $(call prove_against_release,rdc_top,$(ECO_RELEASE_TOP_NET),$(ECO_EQUIV_TOP_NET),\
	$(ECO_TOP_LIBRARIES),clk pclk,$(ECO_CHANGED_TOP),$(ECO_CHANGED_TOP_OUTPUTS),$(ECO_EQUIV)/rdc_top)

.PHONY: eco-equiv-release eco-equiv-release-lane eco-equiv-release-top eco-equiv-release-list eco-equiv-release-bad

# Both levels run even after one fails.
eco-equiv-release: eco-equiv-release-list
	@status=0; \
	( $(prove_lane_against_release) ) || status=1; \
	( $(prove_top_against_release) ) || status=1; \
	[ $$status = 0 ] || echo "eco-equiv-release: at least one level is not proved equal to release 1.0"; \
	exit $$status

eco-equiv-release-lane: eco-equiv-release-list
	@$(prove_lane_against_release)

eco-equiv-release-top: eco-equiv-release-list
	@$(prove_top_against_release)

# LIST OF EXCEPTIONS
# A table that a run record can take as it is.
exception_row = printf '%-9s  %-8s  %s\n' $(1) $(2) '$(3)';
exception_rule = printf '%s  %s  %s\n' ========= ======== ==============================;

eco-equiv-release-list:
	@echo "Registers and outputs that may differ from release 1.0, and are not compared:"
	@echo
	@$(exception_rule) $(call exception_row,Level,Kind,Name) $(exception_rule) \
	$(foreach name,$(ECO_CHANGED_LANE),$(call exception_row,rdc_lane,register,$(name))) \
	$(foreach name,$(or $(ECO_CHANGED_LANE_OUTPUTS),none),$(call exception_row,rdc_lane,output,$(name))) \
	$(foreach name,$(ECO_CHANGED_TOP),$(call exception_row,rdc_top,register,$(name))) \
	$(foreach name,$(or $(ECO_CHANGED_TOP_OUTPUTS),none),$(call exception_row,rdc_top,output,$(name))) \
	$(exception_rule)
	@echo
	@echo "Both levels hold scan_en at 0 and leave scan_out out. The lanes are black boxes in rdc_top, compared at"
	@echo "their pins. Antenna diodes ($(ECO_EQUIV_IGNORED_CELLS)) are dropped from both netlists."
	@echo

# BAD CASE
# ERR without its write-one-to-clear rule. The top must be refused (exit 1) with the ERR bits among the failing
# points, and the same proof with the ERR bits cut as well must pass, so that no other point differs.
ECO_EQUIV_BAD_PATCH := tests/cases/eco_bad/err_w1c.patch

# $(call prove_bad_top,REGISTERS,FOLDER)
prove_bad_top = $(call prove_against_release,rdc_top,$(TOP)/synth.v,$(ECO_EQUIV_BAD)/rdc_top/synth.v,\
	$(ECO_TOP_LIBRARIES),clk pclk,$(1),,$(ECO_EQUIV_BAD)/$(2))

eco-equiv-release-bad: $(ECO_SRC)/patched
	@rm -rf $(ECO_EQUIV_BAD) && mkdir -p $(ECO_EQUIV_BAD)/src
	@cp -r $(ECO_SRC)/rtl $(ECO_EQUIV_BAD)/src/
	@patch -p1 -s -d $(ECO_EQUIV_BAD)/src --no-backup-if-mismatch < $(ECO_EQUIV_BAD_PATCH)
	@$(call synthesize,rdc_top,$(addprefix $(ECO_EQUIV_BAD)/src/,$(TOP_FILES)),$(TOP_SDC),$(ECO_EQUIV_BAD)/rdc_top,\
		$(LANE)/rdc_lane_slow.lib,$(LANE)/rdc_lane.lef,rdc_lane,$(TOP_RESETS))
	@if ( $(call prove_bad_top,$(ECO_CHANGED_TOP),proof) ) \
		> $(ECO_EQUIV_BAD)/proof.log 2>&1; then cat $(ECO_EQUIV_BAD)/proof.log; \
		echo "eco-equiv-release-bad: the top without ERR's clearing rule passed"; exit 1; fi
	@cat $(ECO_EQUIV_BAD)/proof.log
	@grep -q "^rdc_top: .*: exit 1$$" $(ECO_EQUIV_BAD)/proof.log || \
		{ echo "eco-equiv-release-bad: the proof failed for another reason than a difference"; exit 1; }
	@grep -q 'u_regbus\.err\[' $(ECO_EQUIV_BAD)/proof/run.log || \
		{ echo "eco-equiv-release-bad: the ERR bits are not among the failing points"; exit 1; }
	@grep 'u_regbus\.err\[' $(ECO_EQUIV_BAD)/proof/run.log
	@$(call prove_bad_top,$(ECO_CHANGED_TOP) $(ECO_EQUIV_BAD_REGISTERS),proof_without_err) \
		> $(ECO_EQUIV_BAD)/proof_without_err.log 2>&1 || { cat $(ECO_EQUIV_BAD)/proof_without_err.log; \
		echo "eco-equiv-release-bad: points other than the ERR bits differ"; exit 1; }
	@cat $(ECO_EQUIV_BAD)/proof_without_err.log
	@echo "eco-equiv-release-bad: refused the top without ERR's clearing rule at the ERR bits alone, as expected"
