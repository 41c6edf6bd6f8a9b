# Hand-off views for chip integration

HANDOFF = $(BUILD)/handoff

# Collect each level's GDS, abstract, timing views, netlist, parasitics,
# constraints and pin order
.PHONY: handoff
handoff: $(addprefix views-,$(LEVELS))
	@for level in $(LEVELS); do \
		out=$(HANDOFF)/$$level; \
		mkdir -p $$out; \
		echo "handoff: $$level into $$out"; \
		cp $(BUILD)/$$level/views/$$level.lef $(BUILD)/$$level/views/$$level.gds $$out/ || exit 1; \
		for corner in $(VIEW_CORNERS); do cp $(BUILD)/$$level/views/$${level}_$$corner.lib $$out/ || exit 1; done; \
		cp $(call results,$$level)/6_final.v $$out/$$level.v || exit 1; \
		cp $(call results,$$level)/6_final.spef $$out/$$level.spef || exit 1; \
		cp $(call results,$$level)/6_final.def $$out/$$level.def || exit 1; \
		cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc constraints/$${level}_interfaces.sdc $$out/ || exit 1; \
		cp flow/pins/$$level.txt $$out/$$level.pins || exit 1; \
	done
	mkdir -p $(HANDOFF)/rx_adc
	cp macros/rx_adc/rx_adc.lef macros/rx_adc/rx_adc_ss.lib macros/rx_adc/rx_adc_tt.lib macros/rx_adc/rx_adc_ff.lib $(HANDOFF)/rx_adc/
	@echo "handoff: views in $(HANDOFF)"
