# OWN SIGN-OFF CHECKS
# Targets that the installed sign-off does not measure. Included by the
# Makefile, whose case checks these reuse.

.PHONY: idle-ratio idle-ratio-bad final-checks final-checks-bad spare-report spare-report-bad

# IDLE POWER RATIO
# The final netlist and database are measured once they exist, with the final
# SPEF, else the placed ones on the placement estimate. NETLIST, ODB and SPEF
# on the command line name others.
final_or_placed = $(firstword $(wildcard $(BUILD)/6_final.$(1)) $(BUILD)/4_place.$(1))
POWER_NETLIST = $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(call final_or_placed,v))
ODB ?= $(call final_or_placed,odb)
SPEF ?= $(if $(filter %6_final.odb,$(ODB)),$(wildcard $(BUILD)/6_final.spef))
IDLE_RATIO = scripts/idle_ratio $(POWER_NETLIST) $(ODB) $(if $(SPEF),--spef $(SPEF)) --build $(BUILD)

idle-ratio:
	$(IDLE_RATIO)

# Each tests/cases/idle_ratio_RULE.tcl breaks one rule in the power session,
# and the measurement must fail for that rule. The simulation of the first
# case is reused by the next.
idle-ratio-bad:
	@mkdir -p $(LOGS)
	@status=0; for case in $(wildcard tests/cases/idle_ratio_*.tcl); do \
	  rule=$$(basename $$case .tcl); rule=$${rule#idle_ratio_}; log=$(LOGS)/case_idle_ratio_$$rule.log; \
	  if $(IDLE_RATIO) --case $$case > $$log 2>&1; then \
	    echo "$$case: accepted, but it breaks $$rule"; status=1; \
	  elif grep -q "^FAIL $$rule:" $$log; then \
	    echo "$$case: rejected ($$(grep -m1 "^FAIL $$rule:" $$log | cut -c1-150))"; \
	  else \
	    echo "$$case: rejected, but not for $$rule"; tail -5 $$log; status=1; \
	  fi; \
	done; exit $$status

# FINAL CHECKS
# SLVT share and core utilization of the final database, or of FINAL_ODB.
FINAL_ODB ?= $(BUILD)/6_final.odb

final-checks: export FINAL_ODB := $(FINAL_ODB)
final-checks:
	$(call run_stage,final_checks,$(OPENROAD) scripts/final_checks.tcl)

# Each tests/cases/final_RULE.tcl breaks one limit in memory, and the check
# must fail for that rule.
final-checks-bad: export FINAL_ODB := $(FINAL_ODB)
final-checks-bad:
	$(call reject_cases,final,FINAL_CASE,scripts/final_checks.tcl)

# SPARE CELLS
# Spare counts, places and clock leaves of the latest stage database, or of
# SPARE_ODB. It fails on a missing or floating spare, lost dont_touch, a spare
# flop on a chain or off its region's tree, or a cell too far from a cluster.
SPARE_ODB ?= $(lastword $(wildcard $(BUILD)/4_place.odb $(BUILD)/5_cts.odb $(BUILD)/6_final.odb))

spare-report: export SPARE_ODB := $(SPARE_ODB)
spare-report:
	$(call run_stage,spare_report,$(OPENROAD) scripts/spare_report.tcl)

# Each tests/cases/spare_RULE.tcl breaks one rule in memory, and the report
# must fail for that rule.
spare-report-bad: export SPARE_ODB := $(SPARE_ODB)
spare-report-bad:
	$(call reject_cases,spare,SPARE_CASE,scripts/spare_report.tcl)
