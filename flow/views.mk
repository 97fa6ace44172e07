# HAND-OFF VIEWS
# LEF and a Liberty model for each corner from the final database, beside
# copies of the GDS, netlist, SPEF and both SDCs.
VIEWS = $(BUILD)/views
.PHONY: views
views: $(BUILD)/6_final.gds
	@mkdir -p $(LOGS) $(VIEWS)
	@for corner in SS FF; do \
	  VIEWS_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(LOGS)/views_$$corner.log 2>&1 \
	    || { tail -5 $(LOGS)/views_$$corner.log; echo "views $$corner failed"; exit 1; }; \
	done
	cp $(BUILD)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(BUILD)/6_final.v $(VIEWS)/$(DESIGN).v
	cp $(BUILD)/6_final.spef $(VIEWS)/$(DESIGN).spef
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS)/
	@ls $(VIEWS)
