# REVISION 2 ECO
# Logic mapped onto the spare groups' cell types alone, from RTL, for area. Instantiated library cells would be kept
# as they are, so a copied cone comes as assigns of its cells' functions.
# $(call synthesize_spares,TOP,FILES,CELLS,OUTPUT,LOG)
synthesize_spares = SPARE_TOP='$(1)' SPARE_FILES='$(2)' SPARE_CELLS='$(3)' SPARE_OUT=$(4) \
	THREADS=$(THREADS) TMPDIR=/tmp $(SYNTH_EXE) tools/rev2_spare_synth.tcl > $(5) 2>&1 || { tail -20 $(5); exit 1; }
