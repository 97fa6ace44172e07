# RELEASE 1.2: METAL-ONLY ECO
# Release 1.1's RTL, testbench and flow stay as they are. Specification 1.2
# is the patches in eco/, applied to a copy in the ECO's folder, and the
# change is made by flow/metal_eco.tcl on release 1.1's finished database.
# Included by the Makefile, whose stamps, stages and checks these reuse.

.PHONY: eco-sources eco-synth eco-layout eco-test eco-signoff eco-trunk-report eco-idle-ratio \
  eco-final-checks eco-spare-report eco-scan-sim eco-views eco-views-check eco-picture

ECO := build/$(DESIGN)_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# PATCHED SOURCES
# The copy holds the release's rtl/, tb/ and model/ with the patches applied,
# a design.json for its own testbench script, and the sign-off design file
# with every path from the project's root.
eco-sources:
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cp -r rtl tb model design.json $(ECO_SRC).new/
	@ln -s $(abspath tests) $(ECO_SRC).new/tests
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC).new --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@python3 -c 'import json, sys; d = json.load(open("design.json")); p = sys.argv[1] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["model"] = p + d["model"]; json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $(ECO_SRC).new/signoff_design.json
	@rm -rf $(ECO_SRC)
	@mv $(ECO_SRC).new $(ECO_SRC)
	@mv $(ECO_SRC)/signoff_design.json $(ECO)/design.json
	@echo "patched sources: $(ECO_SRC) ($(ECO_PATCHES))"

# Testbench runs, four-state check and bad cases on the patched copy
eco-test: eco-sources
	TB_OUT=$(abspath $(ECO)/tb) $(ECO_SRC)/tb/run.sh

# REFERENCE NETLIST
# The release's synthesis script on the patched RTL
ECO_STAMPS := $(ECO)/stamps

$(ECO_STAMPS)/1_synth.sha256: eco-sources
	@mkdir -p $(ECO_STAMPS)
	@scripts/stamp.sh $@ "DESIGN SYNTHESIS" "CHANNELS=$(CHANNELS) $(TOOLS)" flow/synth.tcl $(COMMON) $(ECO_RTL)

$(ECO)/1_synth.v: $(ECO_STAMPS)/1_synth.sha256
	@mkdir -p $(ECO)/logs
	@echo "eco synthesis: $(ECO)/logs/1_synth.log"
	@BUILD_DIR=$(ECO) RTL_FILES="$(ECO_RTL)" $(YOSYS) -c flow/synth.tcl > $(ECO)/logs/1_synth.log 2>&1 \
	  || { tail -25 $(ECO)/logs/1_synth.log; echo "eco synthesis failed"; exit 1; }

eco-synth: $(ECO)/1_synth.v

# ECO STAGE
# Reads release 1.1's finished database as make builds it, and writes the
# ECO's database, DEF, netlist, GDS, SDC and SPEF. The edit session maps the
# change onto spares, and each round routes the changed nets alone and checks
# the result with every net ordinary. A held net that a new wire breaks a
# rule against is routed again in the next round.
$(ECO_STAMPS)/eco.sha256: $(BUILD)/6_final.gds FORCE
	@mkdir -p $(ECO_STAMPS)
	@scripts/stamp.sh $@ "DESIGN FLOORPLAN PLACEMENT" "$(TOOLS) $(shell klayout -v 2>/dev/null)" flow/metal_eco.tcl flow/metal_eco_route.tcl flow/metal_eco_check.tcl $(BACKEND) $(COMMON) constraints/func.sdc $(BUILD)/6_final.odb $(BUILD)/6_final.spef

$(ECO)/eco.gds: $(ECO_STAMPS)/eco.sha256
	@mkdir -p $(ECO)/logs $(ECO)/reports
	@echo "eco layout: $(ECO)/logs/eco_*.log"
	@start=$$(date +%s); export BUILD_DIR=$(ECO) ECO_START_ODB=$(BUILD)/6_final.odb ECO_START_SPEF=$(BUILD)/6_final.spef; \
	rm -f $(ECO)/eco_free.tcl $(ECO)/eco_keepouts.tcl $(ECO)/eco.gds; \
	$(OPENROAD) flow/metal_eco.tcl > $(ECO)/logs/eco_edit.log 2>&1 \
	  || { tail -25 $(ECO)/logs/eco_edit.log; echo "eco edit failed"; exit 1; }; \
	for round in 1 2 3 4 5 6; do \
	  $(OPENROAD) flow/metal_eco_route.tcl > $(ECO)/logs/eco_route_$$round.log 2>&1 \
	    || { tail -25 $(ECO)/logs/eco_route_$$round.log; echo "eco route round $$round failed"; exit 1; }; \
	  $(OPENROAD) flow/metal_eco_check.tcl > $(ECO)/logs/eco_check_$$round.log 2>&1; status=$$?; \
	  grep '^check:\|for another round\|no marker' $(ECO)/logs/eco_check_$$round.log; \
	  [ $$status = 3 ] || break; \
	done; \
	[ $$status = 0 ] || { tail -25 $(ECO)/logs/eco_check_$$round.log; echo "eco check failed"; exit 1; }; \
	echo "eco layout $$(( $$(date +%s) - start )) s, $$round route rounds"

eco-layout: $(ECO)/eco.gds

# OWN CHECKS ON THE ECO DATABASE
# As for the release, on the ECO's files. The spare report counts the
# spares that the ECO took as used.
eco-trunk-report: export BUILD_DIR := $(ECO)
eco-trunk-report: $(ECO)/eco.gds
	$(call trunk_report,eco,$(ECO)/eco.odb,$(ECO)/reports/trunk_report.rpt)

eco-idle-ratio: eco-sources $(ECO)/eco.gds
	scripts/idle_ratio $(ECO)/eco.v $(ECO)/eco.odb --spef $(ECO)/eco.spef --build $(ECO) --bench $(ECO_SRC)/tb/quadrille_hist_tb.sv

# A check script on the ECO database, with its log and reports in the ECO's folder
define eco_check
	@mkdir -p $(ECO)/logs $(ECO)/reports
	@echo "$(1): $(ECO)/logs/$(1).log"
	@if BUILD_DIR=$(ECO) $(2) $(OPENROAD) $(3) > $(ECO)/logs/$(1).log 2>&1; then \
	  grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $(ECO)/logs/$(1).log | tail -n 12; \
	else \
	  tail -25 $(ECO)/logs/$(1).log; echo "$(1) failed"; exit 1; \
	fi
endef

eco-final-checks: $(ECO)/eco.gds
	$(call eco_check,final_checks,FINAL_ODB=$(ECO)/eco.odb,scripts/final_checks.tcl)

eco-spare-report: $(ECO)/eco.gds
	$(call eco_check,spare_report,SPARE_ODB=$(ECO)/eco.odb,scripts/spare_report.tcl)

eco-scan-sim: $(ECO)/eco.gds
	scripts/scan_shift_sim $(ECO)/eco.v --chains $(BUILD)/5_scan_chains.txt --lib $(BUILD)/lib

eco-views: $(ECO)/eco.gds
	$(call write_views,$(ECO),$(ECO)/eco,$(ECO)/logs)

eco-views-check: $(ECO)/eco.gds
	$(call eco_check,views_check,,scripts/views_check.tcl)

eco-picture: $(ECO)/eco.gds
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(ECO)/eco.odb PICTURE_OUT=$(ECO)/layout.png PICTURE_TAKEN=1 \
	  $(OPENROAD) -gui scripts/layout_picture.tcl > $(ECO)/logs/picture.log 2>&1 || { tail -5 $(ECO)/logs/picture.log; exit 1; }
	@echo "picture: $(ECO)/layout.png"

# SIGN-OFF OF THE ECO
# The ECO's configuration and every own check on the ECO database, each run
# even when an earlier one fails
eco-signoff: eco-sources $(ECO)/1_synth.v $(ECO)/eco.gds
	@status=0; \
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml -D build=$(ECO) -D release=$(BUILD) || status=1; \
	$(MAKE) --no-print-directory eco-test || status=1; \
	$(MAKE) --no-print-directory eco-trunk-report || status=1; \
	$(MAKE) --no-print-directory eco-idle-ratio || status=1; \
	$(MAKE) --no-print-directory eco-final-checks || status=1; \
	$(MAKE) --no-print-directory eco-spare-report || status=1; \
	$(MAKE) --no-print-directory eco-scan-sim || status=1; \
	{ $(MAKE) --no-print-directory eco-views && $(MAKE) --no-print-directory eco-views-check; } || status=1; \
	exit $$status
