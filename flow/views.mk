# HAND-OFF VIEWS
# Each corner is written in sessions of its own: the SDC of each mode with its
# port budgets at the clock ports, then the timing model from the functional
# SDC. The abstract and the netlist with physical cells come with SS. The
# folder is emptied first, so a failed run leaves no view of an older one.
VIEW_CORNERS = SS TT FF

.PHONY: views views-check views-check-bad

# Views of a layout: build folder, layout files without their extension, log folder
define write_views
	@rm -rf $(1)/views
	@mkdir -p $(3) $(1)/views
	@start=$$(date +%s); \
	for corner in $(VIEW_CORNERS); do \
	  for step in func shift model; do \
	    log=$(3)/views_$${step}_$$corner.log; \
	    BUILD_DIR=$(1) VIEWS_ODB=$(2).odb VIEWS_SPEF=$(2).spef VIEWS_CORNER=$$corner VIEWS_STEP=$$step \
	      $(OPENROAD) flow/views.tcl > $$log 2>&1 || { tail -5 $$log; echo "views $$step $$corner failed"; exit 1; }; \
	  done; \
	done; \
	echo "views $$(( $$(date +%s) - start )) s"
	cp $(2).gds $(1)/views/$(DESIGN).gds
	cp $(2).v $(1)/views/$(DESIGN).v
	cp $(2).spef $(1)/views/$(DESIGN).spef
	@ls $(1)/views
endef

views: $(BUILD)/6_final.gds
	$(call write_views,$(BUILD),$(BUILD)/6_final,$(LOGS))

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
