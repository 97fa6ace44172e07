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
	@$(STAMP) "DESIGN FLOORPLAN PLACEMENT CLOCK TREE SCAN" "$(TOOLS)" flow/cts.tcl $(BACKEND) $(COMMON) constraints/func.sdc $(BUILD)/4_place.odb

$(STAMPS)/6_route.sha256: $(BUILD)/5_cts.odb FORCE
	@$(STAMP) "DESIGN FLOORPLAN PLACEMENT CLOCK TREE" "$(TOOLS)" flow/route.tcl flow/clock_balance.tcl $(BACKEND) $(COMMON) constraints/func.sdc $(BUILD)/5_cts.odb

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
# One session for each corner and mode, two at a time on one thread each. The
# summary merges the records that the sessions leave, and fails on a failed or
# missing session or section.
TRUNK_SESSIONS = SS:func TT:func FF:func SS:shift TT:shift FF:shift
TRUNK_JOBS ?= 2

define trunk_report
	@mkdir -p $(LOGS) $(BUILD)/reports
	@rm -f $(3) $(BUILD)/reports/trunk_$(basename $(notdir $(2)))_*.data
	@printf '%s\n' $(TRUNK_SESSIONS) | xargs -P $(TRUNK_JOBS) -I @ sh -c \
	  'corner=$${1%:*}; mode=$${1#*:}; log=$(LOGS)/trunk_$(1)_$${corner}_$$mode.log; \
	  FLOW_THREADS=1 TRUNK_ODB=$(2) TRUNK_CORNER=$$corner TRUNK_MODE=$$mode $(OPENROAD) scripts/trunk_report.tcl > $$log 2>&1; \
	  echo $$? > $$log.status' sh @
	@status=0; for session in $(TRUNK_SESSIONS); do \
	  corner=$${session%:*}; mode=$${session#*:}; log=$(LOGS)/trunk_$(1)_$${corner}_$$mode.log; \
	  if [ "$$(cat $$log.status)" = 0 ]; then \
	    echo "trunk report $(1) $$corner $$mode: pass"; \
	  else \
	    echo "trunk report $(1) $$corner $$mode: failed ($$log)"; grep -q '^FAIL' $$log || tail -5 $$log; status=1; \
	  fi; \
	done; \
	log=$(LOGS)/trunk_$(1)_summary.log; \
	TRUNK_ODB=$(2) TRUNK_SUMMARY=$(3) $(OPENROAD) scripts/trunk_report.tcl > $$log 2>&1 || status=1; \
	if [ -s $(3) ]; then echo; cat $(3); else tail -5 $$log; status=1; fi; \
	exit $$status
endef

trunk-report: $(BUILD)/6_final.gds
	$(call trunk_report,final,$(BUILD)/6_final.odb,$(BUILD)/reports/trunk_report.rpt)

trunk-report-cts: $(BUILD)/5_cts.odb
	$(call trunk_report,cts,$(BUILD)/5_cts.odb,$(BUILD)/reports/trunk_report_cts.rpt)

# Each tests/cases/trunk_RULE.tcl breaks one rule of the trunk report on the
# built tree, and the report must fail for that rule. The cases run at TT,
# where every rule applies, the scan_clk cases (trunk_scan_*) in shift mode and
# the others in functional mode. A rule counts only with a line that the
# unchanged tree in the same mode does not give, since the tree at placement
# parasitics can already fail slew or scan_clk skew there.
TRUNK_CASES = $(wildcard tests/cases/trunk_*.tcl)

check-trunk-bad: export TRUNK_ODB = $(BUILD)/5_cts.odb
check-trunk-bad: export TRUNK_CORNER = TT
check-trunk-bad: $(BUILD)/5_cts.odb
	@mkdir -p $(LOGS)
	@printf '%s\n' trunk_unchanged_func trunk_unchanged_shift $(TRUNK_CASES) | xargs -P $(TRUNK_JOBS) -I @ sh -c \
	  'name=$$(basename $$1 .tcl); log=$(LOGS)/case_$$name.log; \
	  case $$name in trunk_unchanged_*) ;; *) export TRUNK_CASE=$$1;; esac; \
	  case $$name in *_shift|trunk_scan_*) export TRUNK_MODE=shift;; *) export TRUNK_MODE=func;; esac; \
	  FLOW_THREADS=1 $(OPENROAD) scripts/trunk_report.tcl > $$log 2>&1; echo $$? > $$log.status' sh @
	@status=0; for mode in func shift; do \
	  unchanged=$(LOGS)/case_trunk_unchanged_$$mode.log; \
	  if ! grep -q '^session time' $$unchanged; then \
	    echo "unchanged tree, $$mode mode: no report"; tail -5 $$unchanged; exit 1; \
	  fi; \
	  grep '^FAIL' $$unchanged > $$unchanged.fail; \
	  echo "unchanged tree, $$mode mode: $$(if [ -s $$unchanged.fail ]; then head -1 $$unchanged.fail | cut -c1-150; else echo PASS; fi)"; \
	done; \
	for case in $(TRUNK_CASES); do \
	  rule=$$(basename $$case .tcl); rule=$${rule#trunk_}; log=$(LOGS)/case_trunk_$$rule.log; \
	  case $$rule in scan_*) mode=shift;; *) mode=func;; esac; \
	  line=$$(grep "^FAIL $$rule:" $$log | grep -vxF -f $(LOGS)/case_trunk_unchanged_$$mode.log.fail | head -1); \
	  if [ "$$(cat $$log.status)" = 0 ]; then \
	    echo "$$case: accepted, but it breaks $$rule"; status=1; \
	  elif [ -n "$$line" ]; then \
	    echo "$$case: rejected ($$(echo "$$line" | cut -c1-150))"; \
	  elif grep -q "^FAIL $$rule:" $$log; then \
	    echo "$$case: rejected for $$rule, but no more than the unchanged tree"; status=1; \
	  else \
	    echo "$$case: rejected, but not for $$rule"; tail -5 $$log; status=1; \
	  fi; \
	done; exit $$status

# LAYOUT PICTURE
picture: $(BUILD)/6_final.gds
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui scripts/layout_picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -5 $(LOGS)/picture.log; exit 1; }
	@echo "picture: $(BUILD)/layout.png"
