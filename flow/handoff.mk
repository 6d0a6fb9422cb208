# HAND-OFF VIEWS
# The top as one hard macro for the chip: GDS with the lanes merged, LEF, Liberty for each corner (a session each,
# from constraints without the driving cell), netlists, parasitics and the constraints of both modes.
HANDOFF := build/handoff

.PHONY: handoff

handoff: $(HANDOFF)/rdc_top.lef

$(HANDOFF)/rdc_top.lef: $(TOP)/final.gds $(LANE)/rdc_lane.lef flow/scripts/abstract.tcl
	mkdir -p $(HANDOFF)
	grep -v set_driving_cell constraints/rdc_top_func.sdc > $(HANDOFF)/abstract.sdc
	for corner in slow typical fast; do \
		ABSTRACT_ODB=$(TOP)/final.odb ABSTRACT_SDC=$(HANDOFF)/abstract.sdc ABSTRACT_CORNER=$$corner GRADE_ROLE=$$corner \
		ABSTRACT_BLOCK_LIBS=$(LANE)/rdc_lane_CORNER.lib ABSTRACT_STEM=$(HANDOFF)/rdc_top \
		$(call pnr_script,flow/scripts/abstract.tcl,$(HANDOFF)/abstract_$$corner.log) || exit 1; \
	done
	cp $(TOP)/final.gds $(TOP)/final.v $(HANDOFF)/
	cp $(LANE)/final.v $(HANDOFF)/rdc_lane.v
	cp $(LANE)/rdc_lane.spef $(HANDOFF)/rdc_lane.spef
	cp constraints/rdc_top_func.sdc constraints/rdc_top_shift.sdc $(GRADE)/grade.sdc $(HANDOFF)/
