SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN ?= txsec
THREADS ?= 4

BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
HASHES := $(BUILD)/hashes
FLOW_DIR := flow/lib
BLOCK_DIR := flow/$(DESIGN)
SDC_FILE := constraints/$(DESIGN)_func.sdc

# RTL from design.json, macros left to their Liberty views
DESIGN_FILES := $(shell python3 -c 'import json, glob, os; \
  files = json.load(open("design.json"))["files"] if os.path.exists("design.json") else sorted(glob.glob("rtl/*.sv")); \
  print(" ".join(f for f in files if not f.startswith("macros/")))')

export FLOW_DIR BLOCK_DIR SDC_FILE THREADS DESIGN_FILES
export BUILD_DIR := $(BUILD)

OPENROAD := openroad -no_init -exit
COMMON := $(FLOW_DIR)/load.tcl $(BLOCK_DIR)/setup.tcl

.PHONY: synth scan floorplan pdn place ci-flow check-floorplan place-report model clean FORCE

synth: $(BUILD)/1_synth.v
scan: $(BUILD)/1_scan.odb
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
place: $(BUILD)/3_place.odb
ci-flow: stitch

# CONTENT HASHES
# A stage's hash file is rewritten only when the content of its inputs changes,
# so stages rerun on content and never on dates alone
define hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(HASHES)/synth: FORCE
	$(call hash,$(DESIGN_FILES) $(wildcard design.json) $(FLOW_DIR)/synth.tcl $(BLOCK_DIR)/setup.tcl)

$(HASHES)/scan: $(BUILD)/1_synth.v FORCE
	$(call hash,$< $(FLOW_DIR)/scan.tcl $(COMMON))

$(HASHES)/floorplan: $(BUILD)/1_scan.odb FORCE
	$(call hash,$< $(FLOW_DIR)/floorplan.tcl $(BLOCK_DIR)/floorplan.tcl $(COMMON))

$(HASHES)/pdn: $(BUILD)/2_floorplan.odb FORCE
	$(call hash,$< $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/checks.tcl $(BLOCK_DIR)/pdn.tcl $(COMMON))

$(HASHES)/place: $(BUILD)/2_pdn.odb FORCE
	$(call hash,$< $(FLOW_DIR)/place.tcl $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/spares.tcl scripts/spare_plan.py \
	  scripts/scan_trace.tcl $(SDC_FILE) $(COMMON))

# STAGES
# Each stage logs to its own file and echoes only its own summary lines
define run
	@mkdir -p $(LOGS)
	@rm -f $@
	$(2) > $(LOGS)/$(1).log 2>&1 || { grep -E '^(\[ERROR|Error)' $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; }
	@grep -E '^[a-z_]+: ' $(LOGS)/$(1).log || true
endef

$(BUILD)/1_synth.v: $(HASHES)/synth
	$(call run,1_synth,yosys -c $(FLOW_DIR)/synth.tcl)

$(BUILD)/1_scan.odb: $(HASHES)/scan
	$(call run,1_scan,$(OPENROAD) $(FLOW_DIR)/scan.tcl)

$(BUILD)/2_floorplan.odb: $(HASHES)/floorplan
	$(call run,2_floorplan,$(OPENROAD) $(FLOW_DIR)/floorplan.tcl)

$(BUILD)/2_pdn.odb: $(HASHES)/pdn
	$(call run,2_pdn,$(OPENROAD) $(FLOW_DIR)/pdn.tcl)

$(BUILD)/3_place.odb: $(HASHES)/place
	$(call run,3_place,$(OPENROAD) $(FLOW_DIR)/place.tcl)

# CHECKS AND REPORTS
FLOORPLAN_DB ?= $(BUILD)/3_stitch.odb
CHECK_ROUTED ?= 0
# The routed design's results are held to pending rows of their own
FLOORPLAN_PREFIX ?= floorplan
check-floorplan: $(FLOORPLAN_DB)
	@mkdir -p $(LOGS)
	CHECK_ODB=$< CHECK_ROUTED=$(CHECK_ROUTED) $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || true
	python3 scripts/own_checks.py --prefix $(FLOORPLAN_PREFIX) $(LOGS)/check_floorplan.log signoff/pending

# The picture is drawn without a display
place-report: export QT_QPA_PLATFORM := offscreen
place-report: $(BUILD)/3_place.odb
	$(call run,3_report,$(OPENROAD) $(FLOW_DIR)/report_place.tcl)

# MODEL CHECKING
# The Murphi models run outside CI; rumur comes from the distribution's packages
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model/murphi model

clean:
	rm -rf $(BUILD)

include flow/stitch.mk
include flow/secure.mk
include tests/eco/eco_test.mk
include tests/latency/latency_test.mk
include flow/back.mk
include flow/checks.mk
include flow/power.mk
include flow/signoff.mk
include flow/selftest.mk
include flow/handoff.mk
include flow/clock.mk
include flow/spares.mk
include flow/eco.mk
