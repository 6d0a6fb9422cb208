# REVISION 2 AGAINST THE BASE
# ECO 1's proof against release 1.0, applied to the ECO'd top and the base's final netlist. The bits cut come from the
# cones report, kept to REV2_MAY_CHANGE, with the spare flops that the patch uses; any other changed endpoint stays in
# the proof and fails it. Run with make -f checks/rev2_equiv.mk TARGET; only exit 0 of a proof passes.
PYTHON    ?= python3
THREADS   := 4
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

SLOW_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
BASE_LANE  := build/base/rdc_lane
BASE_TOP   := build/base/rdc_top
REV2       := build/rev2
REV2_SRC   ?= $(REV2)/src
REV2_TOP   := $(REV2)/rdc_top
REV2_EQUIV ?= build/checks/rev2/equiv

EQUIV_LIBRARIES    := $(SLOW_CELLS) $(BASE_LANE)/rdc_lane_slow.lib
EQUIV_IGNORED_CELLS := sg13g2_antennanp

# REGISTERS THAT REVISION 2 MAY CHANGE
# Overflow counting, and the read data that carries it and the new flags back.
REV2_MAY_CHANGE := u_regbus.overflow_count u_regbus.bus_rdata u_regbus.ack_rdata

# $(call cut_list,CONES_JSON,LEVEL,FOLDER,MAY_CHANGE[,ALSO])
cut_list = mkdir -p $(3) && $(PYTHON) checks/rev2_cut_list.py --cones $(1) --level $(2) \
	$(if $(filter final,$(2)),--used $(REV2_TOP)/spares/spares.txt) --may-change $(4) $(if $(5),--also $(5)) --registers $(3)/registers.txt --unpaired $(3)/unpaired.txt --table $(3)/table.txt

# $(call prove_against_base,BASE_NET,REVISED_NET,CUT_FOLDER,FOLDER)
prove_against_base = \
	set -f; for file in $(1) $(2) $(3)/registers.txt $(3)/unpaired.txt $(EQUIV_LIBRARIES); do \
		[ -f $$file ] || { echo "rdc_top: missing $$file"; exit 1; }; done; \
	mkdir -p $(4) && folder=$$(realpath $(4)) && rm -rf $$folder/* && mkdir -p $$folder/in && \
	for side in release:$(1) eco:$(2); do \
		$(PYTHON) eco/cut_registers.py --netlist $${side\#*:} --out $$folder/in/$${side%%:*}.v --top rdc_top \
			--liberty $(EQUIV_LIBRARIES) --registers $$(cat $(3)/registers.txt) \
			--unpaired-registers $$(cat $(3)/unpaired.txt) --outputs-if-present scan_out \
			>> $$folder/cut.log 2>&1 || { cat $$folder/cut.log; exit 1; }; \
	done && \
	sed -e 's|@TOP@|rdc_top|' -e "s|@LIBRARIES@|$(foreach lib,$(EQUIV_LIBRARIES),'$(realpath $(lib))',)|" \
		-e "s|@CLOCKS@|'clk','pclk',|" \
		-e "s|@IGNORED_CELLS@|$(foreach cell,$(EQUIV_IGNORED_CELLS),'$(cell)',)|" \
		-e 's|,]|]|' -e 's|@THREADS@|$(THREADS)|' \
		tools/equiv_release.yaml > $$folder/job.yaml && \
	cat $$folder/cut.log && \
	start=$$(date +%s); ( $(call equiv_check,$$folder,job.yaml) ) > $$folder/run.log 2>&1; code=$$?; \
	echo "rdc_top: $(2) against the base's $(1): exit $$code in $$(( $$(date +%s) - start )) s"; \
	tail -1 $$folder/run.log; exit $$code

.PHONY: rev2-equiv rev2-equiv-list rev2-equiv-uncut rev2-equiv-bad rev2-equiv-bad-dev

# THE ECO'D TOP
rev2-equiv-list: $(REV2_TOP)/cones/cones.json $(REV2_TOP)/spares/spares.txt
	@$(call cut_list,$<,final,$(REV2_EQUIV)/cut,$(REV2_MAY_CHANGE))
	@echo
	@echo "Both netlists hold scan_en at 0 and leave scan_out out. The lanes are black boxes, compared at their pins."
	@echo "Antenna diodes ($(EQUIV_IGNORED_CELLS)) are dropped from both netlists."

rev2-equiv: rev2-equiv-list $(BASE_TOP)/final.v $(REV2_TOP)/final.v
	@$(call prove_against_base,$(BASE_TOP)/final.v,$(REV2_TOP)/final.v,$(REV2_EQUIV)/cut,$(REV2_EQUIV)/rdc_top)

# The same proof with only the used spare flops cut must be refused at every changed register of the cones report,
# which shows that the proof sees the patch.
rev2-equiv-uncut: $(REV2_TOP)/cones/cones.json $(REV2_TOP)/spares/spares.txt $(BASE_TOP)/final.v $(REV2_TOP)/final.v
	@$(call cut_list,$<,final,$(REV2_EQUIV)/uncut,) > /dev/null
	@if ( $(call prove_against_base,$(BASE_TOP)/final.v,$(REV2_TOP)/final.v,$(REV2_EQUIV)/uncut,$(REV2_EQUIV)/uncut/proof) ) \
		> $(REV2_EQUIV)/uncut/proof.log 2>&1; then cat $(REV2_EQUIV)/uncut/proof.log; \
		echo "rev2-equiv-uncut: the proof passed with the changed registers left in"; exit 1; fi
	@cat $(REV2_EQUIV)/uncut/proof.log
	@grep -q "^rdc_top: .*: exit 1 in" $(REV2_EQUIV)/uncut/proof.log || \
		{ echo "rev2-equiv-uncut: the proof failed for another reason than a difference"; exit 1; }
	@set -f; for bit in $$($(PYTHON) -c 'import json, sys; print(" ".join(name.split("$$")[0] for name, pin in json.load(open(sys.argv[1]))["changed"] if pin == "D"))' $<); do \
		grep -qF -e "$$bit\$$" -e "$$bit:" $(REV2_EQUIV)/uncut/proof/run.log || \
		{ echo "rev2-equiv-uncut: $$bit is not among the failing points"; exit 1; }; echo "failing point $$bit"; done
	@echo "rev2-equiv-uncut: refused at the changed registers, as expected"

# BAD CASES
# A patched copy of the revision's RTL is synthesized and its cones found by the ECO's own stages, in a folder of its
# own, and its synthesis is proved against the base's, as ECO 1's bad case was. The proof must end in exit 1 with
# the named bits among the failing points, and the same proof with those bits cut as well must pass, so that no other
# point differs. err_counted is revision 2's own bad case, ERR fed from overflow events counted once per lane and
# sector: its hunk holds only ERR's block, so it applies to the revision's RTL as it does to the development tree.
# err_bit0 clears ERR's bit 0 on a write of bit 1.
REV2_EQUIV_BAD := build/checks/rev2/equiv_bad

# $(call prove_bad,NAME,PATCH,BITS)
define prove_bad
	@rm -rf $(REV2_EQUIV_BAD)/$(1) && mkdir -p $(REV2_EQUIV_BAD)/$(1)/src
	@test -d $(REV2_SRC)/rtl || { echo "rev2-equiv-bad: no revision source tree $(REV2_SRC)"; exit 1; }
	@cp -r $(REV2_SRC)/rtl $(REV2_EQUIV_BAD)/$(1)/src/
	@patch -p1 -s -d $(REV2_EQUIV_BAD)/$(1)/src --no-backup-if-mismatch < $(2)
	@$(MAKE) --no-print-directory -f flow/rev2.mk REV2=$(REV2_EQUIV_BAD)/$(1) REV2_SRC=$(REV2_EQUIV_BAD)/$(1)/src \
		$(REV2_EQUIV_BAD)/$(1)/rdc_top/cones/cones.json > $(REV2_EQUIV_BAD)/$(1)/cones.log 2>&1 || \
		{ tail -20 $(REV2_EQUIV_BAD)/$(1)/cones.log; exit 1; }
	@$(call cut_list,$(REV2_EQUIV_BAD)/$(1)/rdc_top/cones/cones.json,synth,$(REV2_EQUIV_BAD)/$(1)/cut,$(REV2_MAY_CHANGE))
	@if ( $(call prove_against_base,$(BASE_TOP)/synth.v,$(REV2_EQUIV_BAD)/$(1)/rdc_top/synth/synth.v,$(REV2_EQUIV_BAD)/$(1)/cut,$(REV2_EQUIV_BAD)/$(1)/proof) ) \
		> $(REV2_EQUIV_BAD)/$(1)/proof.log 2>&1; then cat $(REV2_EQUIV_BAD)/$(1)/proof.log; \
		echo "rev2-equiv-bad $(1): the proof passed"; exit 1; fi
	@cat $(REV2_EQUIV_BAD)/$(1)/proof.log
	@grep -q "^rdc_top: .*: exit 1 in" $(REV2_EQUIV_BAD)/$(1)/proof.log || \
		{ echo "rev2-equiv-bad $(1): the proof failed for another reason than a difference"; exit 1; }
	@set -f; for bit in $$($(PYTHON) -c 'import sys; sys.path.insert(0, "eco"); from cut_registers import expand; print(" ".join(expand(sys.argv[1:])))' $(3)); do \
		grep -qF -e "$$bit\$$" -e "$$bit:" $(REV2_EQUIV_BAD)/$(1)/proof/run.log || \
		{ echo "rev2-equiv-bad $(1): $$bit is not among the failing points"; exit 1; }; done
	@grep -F "$(firstword $(subst [, ,$(3)))[" $(REV2_EQUIV_BAD)/$(1)/proof/run.log
	@$(call cut_list,$(REV2_EQUIV_BAD)/$(1)/rdc_top/cones/cones.json,synth,$(REV2_EQUIV_BAD)/$(1)/cut_bits,$(REV2_MAY_CHANGE),$(3)) > /dev/null
	@( $(call prove_against_base,$(BASE_TOP)/synth.v,$(REV2_EQUIV_BAD)/$(1)/rdc_top/synth/synth.v,$(REV2_EQUIV_BAD)/$(1)/cut_bits,$(REV2_EQUIV_BAD)/$(1)/proof_without_bits) ) \
		> $(REV2_EQUIV_BAD)/$(1)/proof_without_bits.log 2>&1 || { cat $(REV2_EQUIV_BAD)/$(1)/proof_without_bits.log; \
		echo "rev2-equiv-bad $(1): points other than $(3) differ"; exit 1; }
	@cat $(REV2_EQUIV_BAD)/$(1)/proof_without_bits.log
	@echo "rev2-equiv-bad $(1): refused at $(3) alone, as expected"
endef

rev2-equiv-bad: $(BASE_TOP)/synth.v
	$(call prove_bad,err_counted,tests/cases/rev2_bad/err_counted.patch,u_regbus.err[3:0])

rev2-equiv-bad-dev: $(BASE_TOP)/synth.v
	$(call prove_bad,err_bit0,tests/cases/rev2_bad/err_bit0.patch,u_regbus.err[0])
