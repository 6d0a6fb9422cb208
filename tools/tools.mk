# TOOLS
SYNTH_EXE := gatesyn
PNR_EXE   := laypnr
SIM_EXE   := poppy
EQUIV_EXE := eqcheck

# SYNTHESIS
# $(call synthesize,TOP,FILES,SDC,OUTPUT_FOLDER,MACRO_LIBS,MACRO_LEFS,BLACK_BOXES,RESETS)
synthesize = mkdir -p $(4) && rm -rf $(4)/stages && \
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT=$(4)/synth.v SYNTH_REPORTS=$(4)/reports \
	SYNTH_STAGES=$(4)/stages SYNTH_MACRO_LIBS='$(5)' SYNTH_MACRO_LEFS='$(6)' SYNTH_BLACKBOXES='$(7)' SYNTH_RESETS='$(8)' \
	THREADS=$(THREADS) TMPDIR=/tmp $(SYNTH_EXE) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }

# Reference for the equivalence check: the RTL as one flat module of word-level cells, scan outputs left out.
# $(call equiv_reference,TOP,FILES,LIBS,OUTPUT,REMOVED_PORTS)
equiv_reference = $(SYNTH_EXE) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) \
	$(foreach port,$(5),--remove-port $(port)) --findings $(4).findings -o $(4) $(2)

# $(call equiv_check,FOLDER,JOB)
equiv_check = cd $(1) && $(EQUIV_EXE) --config $(2)

# One module synthesized alone, with its stages, for a proof between two texts of that module.
# $(call synthesize_unit,TOP,FILES,LIBS,OUTPUT_FOLDER)
synthesize_unit = $(SYNTH_EXE) --top $(1) $(foreach lib,$(3),--lib $(lib)) --same-polarity --registers keep \
	--threads $(THREADS) --stages $(4)/stages -o $(4)/net.v $(2)

# PLACE AND ROUTE
# $(call pnr_script,SCRIPT,LOG)
pnr_script = $(PNR_EXE) -no_splash -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# The stock flow's stages run in the place and route tool. Hooks that give nets their own layers source NET_LAYERS_TCL.
ORFS_TOOL_VARS = OPENROAD_EXE=$(shell command -v $(PNR_EXE)) NET_LAYERS_TCL=$(CURDIR)/tools/net_layers.tcl

# laypnr's tree builder trades skew for slack unless -max_skew bounds it, and the stock flow has no variable for that,
# so the tree's options are given whole. Where blocks with clock tree paths cover much of the core, the builder puts a
# rule of its own on the nets into them unless NDR_STRATEGY says none. With BLOCK_LATENCY set to ignore, the tree
# leaves the blocks' own insertion delay out of its balance (-no_insertion_delay), so that the level's registers are
# not held back to the blocks' registers.
# $(call tree_options,CLUSTER_SIZE,MAX_SKEW_NS[,NDR_STRATEGY[,BLOCK_LATENCY]])
tree_options = CTS_ARGS='-sink_clustering_size $(1) -max_skew $(2)$(if $(3), -apply_ndr $(3))$(if $(filter ignore,$(4)), -no_insertion_delay)'

# PRESENCE
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# CHECKS
# The project's own checks run the simulator from a command line with @FILES@ (a file list) and @TOP@ in it. Kit cell
# models run without their specify blocks, at zero delay.
export CHECK_SIM := $(SIM_EXE) sim -nospecify -f @FILES@ --top @TOP@

# $(call sim_bench,FILE_LIST,TOP,LOG): a testbench from X in four states; only exit 0 passes
sim_bench = $(SIM_EXE) sim -nospecify -f $(1) --top $(2) > $(3) 2>&1

# $(call pnr_run,SCRIPT,LOG): as pnr_script, but the caller reads the log and the exit status
pnr_run = $(PNR_EXE) -no_splash -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1

# TESTBENCH
# The local bench script and the unit comparisons take the simulator's Verilator-compatible command from VERILATOR.
export VERILATOR := $(SIM_EXE) verilate
