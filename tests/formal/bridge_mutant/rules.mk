# MUTANT 92
# The bridge with the answer toggle set instead of cleared in ISSUE under the APB reset indication, proved equal to
# the design at every output under the specified clocks. The bad target passes only if the same proof with pclk as
# fast as clk ends in a difference at the outputs.
MUTANT92_BUILD ?= build/mutant92

.PHONY: mutant92-proof mutant92-proof-bad

mutant92-proof:
	tests/formal/bridge_mutant/run.sh --build $(MUTANT92_BUILD) proof

mutant92-proof-bad:
	tests/formal/bridge_mutant/run.sh --build $(MUTANT92_BUILD) loose
