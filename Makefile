DESIGN := quadrille_hist
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

export BUILD_DIR := $(BUILD)

# Placement, the clock tree and routing repeat exactly only at a fixed thread
# count, so every stage runs on twelve, the count of the release 1.1 build.
export FLOW_THREADS := 12

export FLOW_HOME ?= /opt/orfs/flow

# RTL comes from design.json unless given on the command line
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
CHANNELS ?=
export RTL_FILES CHANNELS

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
SIGNOFF ?= signoff


.PHONY: test
.PHONY: all synth floorplan pdn place flow-ci check-place check-place-bad check-floorplan check-floorplan-bad scan-sim scan-sim-bad early clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb

# CONTENT STAMPS
# Each stamp is rewritten only when the content of the stage's inputs changes,
# so a stage reruns on content and never on dates alone.
STAMP = scripts/stamp.sh $@
COMMON = flow/setup.tcl
TOOLS = $(shell $(YOSYS) -V 2>/dev/null) openroad $(shell openroad -version 2>/dev/null) threads $(FLOW_THREADS)

$(STAMPS)/1_synth.sha256: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json lists no files and RTL_FILES is empty"; exit 1; }
	@$(STAMP) "DESIGN SYNTHESIS" "CHANNELS=$(CHANNELS) $(TOOLS)" flow/synth.tcl $(COMMON) $(RTL_FILES)

$(STAMPS)/2_floorplan.sha256: $(BUILD)/1_synth.v FORCE
	@$(STAMP) "DESIGN FLOORPLAN" "$(TOOLS)" flow/floorplan.tcl flow/scan_swap.tcl $(COMMON) constraints/func.sdc $(BUILD)/1_synth.v $(BUILD)/1_synth.fence

$(STAMPS)/3_pdn.sha256: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) "DESIGN FLOORPLAN POWER" "$(TOOLS)" flow/pdn.tcl $(COMMON) constraints/func.sdc $(BUILD)/2_floorplan.odb

$(STAMPS)/4_place.sha256: $(BUILD)/3_pdn.odb FORCE
	@$(STAMP) "DESIGN FLOORPLAN PLACEMENT SCAN SPARE CELLS" "$(TOOLS)" flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/backend.tcl $(COMMON) constraints/func.sdc $(BUILD)/3_pdn.odb

# STAGES
# Each stage reads the previous checkpoint and writes its own, with a log and
# reports under $(BUILD).
define run_stage
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "$(1): $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	if $(2) > $(LOGS)/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" > $(BUILD)/reports/$(1).time; cat $(BUILD)/reports/$(1).time; \
	else \
	  tail -25 $(LOGS)/$(1).log; echo "$(1) failed"; exit 1; \
	fi
endef

$(BUILD)/1_synth.v: $(STAMPS)/1_synth.sha256
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD)/1_synth.fence: $(BUILD)/1_synth.v

$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan.sha256
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/3_pdn.odb: $(STAMPS)/3_pdn.sha256
	$(call run_stage,3_pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/4_place.odb: $(STAMPS)/4_place.sha256
	$(call run_stage,4_place,$(OPENROAD) flow/place.tcl)

# CHECKS
# The CI flow stops at placement. It fails on an unconstrained endpoint, an SDC
# query that matches nothing, an illegal macro, an unconnected supply pin, or a
# placed design that leaves the floorplan or scan plan, a chain that does not
# shift, or a spare cell that is missing, floating or too far.
flow-ci: $(BUILD)/4_place.odb
	$(MAKE) --no-print-directory -j4 check-place check-place-bad check-floorplan check-floorplan-bad scan-sim scan-sim-bad spare-report spare-report-bad leaf-gates

check-place: $(BUILD)/4_place.odb
	$(call run_stage,check_place,$(OPENROAD) flow/check.tcl)

check-floorplan: $(BUILD)/4_place.odb
	$(call run_stage,check_floorplan,$(OPENROAD) scripts/check_floorplan.tcl)

# Each case breaks one rule, named after the prefix of its file, and the check
# must reject it for that rule. The cases run side by side.
define reject_cases
	@mkdir -p $(LOGS)
	@cases="$(wildcard tests/cases/$(1)_*.tcl)"; \
	for case in $$cases; do \
	  rule=$$(basename $$case .tcl); rule=$${rule#$(1)_}; log=$(LOGS)/case_$(1)_$$rule.log; \
	  ( $(2)=$$case $(OPENROAD) $(3) > $$log 2>&1; echo $$? > $$log.status ) & \
	done; wait; \
	status=0; \
	for case in $$cases; do \
	  rule=$$(basename $$case .tcl); rule=$${rule#$(1)_}; log=$(LOGS)/case_$(1)_$$rule.log; \
	  if [ "$$(cat $$log.status)" = 0 ]; then \
	    echo "$$case: accepted, but it breaks $$rule"; status=1; \
	  elif grep -q "^FAIL $$rule:" $$log; then \
	    echo "$$case: rejected ($$(grep -m1 "^FAIL $$rule:" $$log | cut -c1-150))"; \
	  else \
	    echo "$$case: rejected, but not for $$rule"; tail -5 $$log; status=1; \
	  fi; \
	done; exit $$status
endef

check-place-bad: $(BUILD)/4_place.odb
	$(call reject_cases,flow,FLOW_CASE,flow/check.tcl)

check-floorplan-bad: $(BUILD)/4_place.odb
	$(call reject_cases,floorplan,FLOORPLAN_CASE,scripts/check_floorplan.tcl)

# SCAN SHIFT
# A pattern is shifted through every chain of a netlist, the placed one unless
# NETLIST names another (the chain list and the Liberty are taken from BUILD).
# The clock tree stage orders the chains again, so a netlist from that stage
# on is shifted with CHAINS=$(BUILD)/5_scan_chains.txt.
NETLIST ?= $(BUILD)/4_place.v
CHAINS ?= $(BUILD)/scan_chains.txt
scan-sim: $(BUILD)/4_place.odb
	scripts/scan_shift_sim $(NETLIST) --chains $(CHAINS) --lib $(BUILD)/lib

# The case skips one flop of a chain in a copy of the placed netlist, and the
# simulation must reject it for a mismatch.
scan-sim-bad: $(BUILD)/4_place.odb
	@mkdir -p $(LOGS)
	@SCAN_CASE_NETLIST=$(BUILD)/scan_sim_bad.v $(OPENROAD) tests/cases/scan_sim_skipped_flop.tcl > $(LOGS)/scan_sim_bad_case.log 2>&1 \
	  || { tail -5 $(LOGS)/scan_sim_bad_case.log; exit 1; }
	@log=$(LOGS)/scan_sim_bad.log; \
	if scripts/scan_shift_sim $(BUILD)/scan_sim_bad.v --chains $(BUILD)/scan_chains.txt --lib $(BUILD)/lib > $$log 2>&1; then \
	  echo "tests/cases/scan_sim_skipped_flop.tcl: accepted, but it skips a flop"; exit 1; \
	elif grep -q '^MISMATCH chain' $$log; then \
	  echo "tests/cases/scan_sim_skipped_flop.tcl: rejected ($$(grep -m1 '^MISMATCH chain' $$log))"; \
	else \
	  echo "tests/cases/scan_sim_skipped_flop.tcl: rejected, but not for a mismatch"; tail -5 $$log; exit 1; \
	fi

# TESTBENCH
# The twelve testbench runs on the RTL, then the four-state check in Icarus
# and its bad case.
test:
	tb/run.sh

# POWER TABLE
# Sign-off's power by group, clock region and register bank, from the power
# session of a sign-off run (SIGNOFF_RUN), with each bank's load share in an
# RTL run of the workload.
SIGNOFF_RUN ?= build/signoff/$(DESIGN)
.PHONY: power-table power-table-bad
power-table:
	@mkdir -p $(BUILD)/reports
	python3 scripts/power_table.py --run $(SIGNOFF_RUN) --rtl --rtl-src . --work $(BUILD)/power_table --out $(BUILD)/reports/power_table.rst

# A cut-off instance table must be refused, since its total is off sign-off's.
power-table-bad:
	@if python3 scripts/power_table.py --run $(SIGNOFF_RUN) --instances tests/cases/power_table_total.tsv --out $(BUILD)/power_table_case.rst; then \
	  echo "tests/cases/power_table_total.tsv: accepted, but its total is off"; exit 1; \
	else echo "tests/cases/power_table_total.tsv: rejected"; fi

# LEAF CLOCK GATES
# The gating, workload and traffic runs with a monitor on every leaf clock
# gate, on the RTL and the synthesized netlist, then the two bad cases.
.PHONY: leaf-gates
leaf-gates: $(BUILD)/1_synth.v
	tb/leaf_gates.sh $(BUILD)/1_synth.v

# RESET SPLIT
# Each synchronizer output of a generic gate-level netlist reaches part of its
# readers 30 ps late while a reset falls across a clock edge in 4 ps steps,
# then the same with the flop behind each synchronizer taken out of a copy of
# the RTL, which must fail.
.PHONY: reset-split
reset-split:
	tb/reset_split.sh
	@mkdir -p $(LOGS)
	@rm -rf $(BUILD)/reset_split_case && mkdir -p $(BUILD)/reset_split_case && cp -r rtl $(BUILD)/reset_split_case/
	@sed -i -f tests/cases/reset_split_raw.sed $(BUILD)/reset_split_case/rtl/clock_reset_ctrl.sv
	@log=$(LOGS)/reset_split_case.log; \
	if TB_OUT=$(BUILD)/reset_split_case/run tb/reset_split.sh $(BUILD)/reset_split_case/rtl > $$log 2>&1; then \
	  echo "tests/cases/reset_split_raw.sed: accepted, but it reads the synchronizers raw"; exit 1; \
	elif grep -q '^  case [12]: .* steps, first' $$log; then \
	  echo "tests/cases/reset_split_raw.sed: rejected ($$(grep -m1 '^  case [12]:' $$log | cut -c1-150))"; \
	else \
	  echo "tests/cases/reset_split_raw.sed: rejected, but no step failed"; tail -5 $$log; exit 1; \
	fi

early: $(BUILD)/4_place.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml -D build=$(BUILD) --early $(BUILD)/4_place.odb

clean:
	rm -rf $(BUILD)

FORCE:

# Clock tree, routing and finish follow the same pattern of stamps and stages.
include flow/backend.mk
include flow/views.mk
include flow/checks.mk

# SIGN-OFF
# Every stage to GDS, then the sign-off command and the project's own checks
# on the final layout, and the hand-off views with their read-back. Each one
# runs even when an earlier one fails, so that a single run lists every miss.
.PHONY: signoff
signoff: $(BUILD)/6_final.gds
	@status=0; \
	$(SIGNOFF) run signoff/$(DESIGN).toml -D build=$(BUILD) || status=1; \
	$(MAKE) --no-print-directory power-table power-table-bad || status=1; \
	tb/run.sh || status=1; \
	$(MAKE) --no-print-directory reset-split || status=1; \
	$(MAKE) --no-print-directory trunk-report || status=1; \
	$(MAKE) --no-print-directory idle-ratio || status=1; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	$(MAKE) --no-print-directory spare-report || status=1; \
	$(MAKE) --no-print-directory scan-sim NETLIST=$(BUILD)/6_final.v CHAINS=$(BUILD)/5_scan_chains.txt || status=1; \
	{ $(MAKE) --no-print-directory views && $(MAKE) --no-print-directory views-check; } || status=1; \
	exit $$status
