# HAND-OFF VIEWS
# Each corner is written in sessions of its own: the SDC of each mode with its
# port budgets at the clock ports, then the timing model from the functional
# SDC. The abstract and the netlist with physical cells come with SS. The
# folder is emptied first, so a failed run leaves no view of an older one.
VIEWS = $(BUILD)/views
VIEW_CORNERS = SS TT FF

.PHONY: views views-check views-check-bad

views: $(BUILD)/6_final.gds
	@rm -rf $(VIEWS)
	@mkdir -p $(LOGS) $(VIEWS)
	@start=$$(date +%s); \
	for corner in $(VIEW_CORNERS); do \
	  for step in func shift model; do \
	    log=$(LOGS)/views_$${step}_$$corner.log; \
	    VIEWS_CORNER=$$corner VIEWS_STEP=$$step $(OPENROAD) flow/views.tcl > $$log 2>&1 \
	      || { tail -5 $$log; echo "views $$step $$corner failed"; exit 1; }; \
	  done; \
	done; \
	echo "views $$(( $$(date +%s) - start )) s"
	cp $(BUILD)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(BUILD)/6_final.v $(VIEWS)/$(DESIGN).v
	cp $(BUILD)/6_final.spef $(VIEWS)/$(DESIGN).spef
	@ls $(VIEWS)

# READ-BACK
# The LEF and each corner's Liberty model stand in for the block inside a
# wrapper, and their port timing must match the delivered netlist and SPEF
# timed flat. Run after make views.
views-check: $(BUILD)/6_final.gds
	$(call run_stage,views_check,$(OPENROAD) scripts/views_check.tcl)

# Each tests/cases/views_RULE.tcl breaks one rule in copies of the views, and
# the check must fail for that rule.
views-check-bad: $(BUILD)/6_final.gds
	$(call reject_cases,views,VIEWS_CASE,scripts/views_check.tcl)
