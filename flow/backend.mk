# BACK END
# Clock tree, routing, finish and ECO, each from the previous checkpoint.
# Included by the Makefile, whose stamps, stages and case checks these reuse.

.PHONY: cts route finish eco trunk-report trunk-report-cts check-trunk-bad picture

BACKEND = flow/backend.tcl

cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
finish: $(BUILD)/6_final.gds
eco: $(BUILD)/7_eco.odb

$(STAMPS)/5_cts.sha256: $(BUILD)/4_place.odb FORCE
	@$(STAMP) "DESIGN FLOORPLAN PLACEMENT" "$(TOOLS)" flow/cts.tcl $(BACKEND) $(COMMON) constraints/func.sdc $(BUILD)/4_place.odb

$(STAMPS)/6_route.sha256: $(BUILD)/5_cts.odb FORCE
	@$(STAMP) "DESIGN FLOORPLAN PLACEMENT" "$(TOOLS)" flow/route.tcl flow/clock_balance.tcl $(BACKEND) $(COMMON) constraints/func.sdc $(BUILD)/5_cts.odb

$(STAMPS)/6_final.sha256: $(BUILD)/6_route.odb FORCE
	@$(STAMP) "DESIGN FLOORPLAN" "$(TOOLS) $(shell klayout -v 2>/dev/null)" flow/finish.tcl $(BACKEND) $(COMMON) constraints/func.sdc $(BUILD)/6_route.odb

$(STAMPS)/7_eco.sha256: $(BUILD)/6_final.gds FORCE
	@$(STAMP) "DESIGN FLOORPLAN PLACEMENT" "$(TOOLS)" flow/eco.tcl $(BACKEND) $(COMMON) constraints/func.sdc $(BUILD)/6_final.odb $(BUILD)/6_final.spef

$(BUILD)/5_cts.odb: $(STAMPS)/5_cts.sha256
	$(call run_stage,5_cts,$(OPENROAD) flow/cts.tcl)

$(BUILD)/6_route.odb: $(STAMPS)/6_route.sha256
	$(call run_stage,6_route,$(OPENROAD) flow/route.tcl)

$(BUILD)/6_final.gds: $(STAMPS)/6_final.sha256
	$(call run_stage,6_final,$(OPENROAD) flow/finish.tcl)

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.gds

# The ECO database is not yet the judged one. Its first run fixed the port
# buffer but left slew, hold, setup and the trunk worse than the finished
# database, which make signoff therefore judges.
$(BUILD)/7_eco.odb: $(STAMPS)/7_eco.sha256
	$(call run_stage,7_eco,$(OPENROAD) flow/eco.tcl)

# TRUNK REPORT
# One session a corner. Every corner is reported before the target fails.
define trunk_report
	@mkdir -p $(LOGS)
	@status=0; for corner in SS FF; do \
	  log=$(LOGS)/trunk_$(1)_$$corner.log; \
	  if TRUNK_ODB=$(2) TRUNK_CORNER=$$corner $(OPENROAD) scripts/trunk_report.tcl > $$log 2>&1; then \
	    echo "trunk report $(1) $$corner: pass"; \
	  else \
	    echo "trunk report $(1) $$corner: failed"; grep '^FAIL' $$log || tail -5 $$log; status=1; \
	  fi; \
	done; exit $$status
endef

trunk-report: $(BUILD)/6_final.gds
	$(call trunk_report,final,$(BUILD)/6_final.odb)

trunk-report-cts: $(BUILD)/5_cts.odb
	$(call trunk_report,cts,$(BUILD)/5_cts.odb)

# Each tests/cases/trunk_RULE.tcl breaks one limit of the trunk report on the
# built tree, and the report must fail for that rule.
check-trunk-bad: export TRUNK_ODB = $(BUILD)/5_cts.odb
check-trunk-bad: $(BUILD)/5_cts.odb
	$(call reject_cases,trunk,TRUNK_CASE,scripts/trunk_report.tcl)

# LAYOUT PICTURE
picture: $(BUILD)/6_final.gds
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -5 $(LOGS)/picture.log; exit 1; }
	@echo "picture: $(BUILD)/layout.png"
