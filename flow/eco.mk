# METAL-ONLY REVISION
# Release 1.2.1 closes the macro clock gates through shift. It starts from
# release 1.2's final database, which this checkout's flow rebuilds, takes
# spare cells already in the base layers and changes wiring on M1 to M7 only.
# The RTL and constraint changes are patches applied to a copy.
.PHONY: eco eco-source eco-synth eco-edit eco-route eco-final eco-compare eco-signoff eco-test eco-handoff eco-ir-report eco-selftest eco-gate-report \
  eco-scan-en-slew

ECO_BUILD := build/$(DESIGN)_eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_LOGS := $(ECO_BUILD)/logs
ECO_START := $(BUILD)/6_final.odb
ECO_FINAL_FILES := $(addprefix $(ECO_BUILD)/6_final,.odb .def .v _pg.v .gds .spef .png)

ECO_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(ECO_SOURCE)/design.json"))["files"] if not f.startswith("macros/")))')

# The checks and views of the main flow run on the revision's folder, with
# its final files taken as made (REVISION=1 reaches every sub-make), so that
# make never rebuilds them there. The four-state check reads the patched RTL.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) REVISION=1 DESIGN_FILES="$(ECO_DESIGN_FILES)" \
  SDC_FILE=$(ECO_SOURCE)/constraints/$(DESIGN)_func.sdc SHIFT_SDC_FILE=$(ECO_SOURCE)/constraints/$(DESIGN)_flow_shift.sdc \
  MODES_SDC="func $(ECO_SOURCE)/constraints/$(DESIGN)_func.sdc shift $(ECO_SOURCE)/constraints/$(DESIGN)_shift.sdc capture $(ECO_SOURCE)/constraints/$(DESIGN)_capture.sdc"

# The macro shift test alone, on the revision's final netlist as it stands.
# Sign-off's fault runs call it from inside the revision's own sub-make.
eco-test:
	$(ECO_MAKE) macro-shift SCAN_DB=$(ECO_BUILD)/6_final.odb THREADS=$(THREADS)

# Inside a revision's own sub-make (BUILD is its folder) the rules below would
# loop back on its own final files, so they are left out there
ifneq ($(BUILD),$(ECO_BUILD))

define eco_run
	@mkdir -p $(ECO_LOGS)
	$(2) > $(ECO_LOGS)/$(1).log 2>&1 || { grep -E '^(\[ERROR|Error|[a-z_]+: FAIL)' $(ECO_LOGS)/$(1).log; echo "$(1) failed, see $(ECO_LOGS)/$(1).log"; exit 1; }
	@grep -E '^[a-z_]+: ' $(ECO_LOGS)/$(1).log || true
endef

eco: $(ECO_FINAL_FILES) $(ECO_BUILD)/reports/compare_wiring.txt

# MACRO GATES BEFORE THE CHANGE
# Each gate's enable slack at SS on sign-off's parasitics of the release, and
# its nearest free spares of the kinds the change takes
ECO_START_SPEF ?= build/signoff/$(DESIGN)/parasitics/SS.spef

eco-gate-report: $(ECO_START)
	@mkdir -p $(ECO_BUILD)/reports
	$(call eco_run,gate_report,ECO_START=$< ECO_SPEF=$(ECO_START_SPEF) BUILD_DIR=$(ECO_BUILD) $(OPENROAD) eco/gate_report.tcl)
	grep '^gate_report' $(ECO_LOGS)/gate_report.log > $(ECO_BUILD)/reports/gate_report.txt

# PATCHED SOURCES
$(ECO_SOURCE)/design.json: eco/rtl.patch eco/constraints.patch design.json $(DESIGN_FILES) $(wildcard constraints/*.sdc)
	rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	cp -r rtl constraints $(ECO_SOURCE)/
	patch -s -d $(ECO_SOURCE) -p1 < eco/rtl.patch
	patch -s -d $(ECO_SOURCE) -p1 < eco/constraints.patch
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[1] + "/" + path if path.startswith("rtl/") else path for path in design["files"]]; \
	  json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=1)' $(ECO_SOURCE)

eco-source: $(ECO_SOURCE)/design.json

$(ECO_BUILD)/1_synth.v: $(ECO_SOURCE)/design.json $(FLOW_DIR)/synth.tcl $(BLOCK_DIR)/setup.tcl
	$(call eco_run,1_synth,BUILD_DIR=$(ECO_BUILD) DESIGN_FILES="$(ECO_DESIGN_FILES)" yosys -c $(FLOW_DIR)/synth.tcl)

eco-synth: $(ECO_BUILD)/1_synth.v

# REWIRING
# The release's repair logs come along, since the layout check confirms the
# hold cells' names from them and the revision adds no cell
$(ECO_BUILD)/6_1_edit.odb: $(ECO_START) eco/macro_gates.tcl $(FLOW_DIR)/spares.tcl scripts/scan_trace.tcl $(COMMON)
	@mkdir -p $(ECO_LOGS)
	cp $(addprefix $(LOGS)/,4_cts.log 4_shift.log 5_route.log 5_eco.log) $(ECO_LOGS)/
	$(call eco_run,6_1_edit,ECO_START=$< ECO_BUILD=$(ECO_BUILD) BUILD_DIR=$(ECO_BUILD) $(OPENROAD) eco/macro_gates.tcl)

eco-edit: $(ECO_BUILD)/6_1_edit.odb

# ROUTING OF THE CHANGED NETS
# The changed nets are routed in a scratch session from the DEF with every
# other net held as special wiring, and their wires are spliced back into the
# edited database, so that no other wire moves
$(ECO_BUILD)/6_2_route.odb: $(ECO_BUILD)/6_1_edit.odb eco/route_nets.tcl eco/splice_wires.tcl eco/wire_shapes.tcl
	$(call eco_run,6_2_route_nets,ECO_DEF=$(ECO_BUILD)/6_1_edit.def ECO_NETS=$(ECO_BUILD)/eco_nets.txt ECO_DIR=$(ECO_BUILD)/route \
	  $(OPENROAD) eco/route_nets.tcl)
	$(call eco_run,6_2_splice,ECO_ODB=$< ECO_WIRES=$(ECO_BUILD)/route/eco_wires.txt ECO_OUT=$@ $(OPENROAD) eco/splice_wires.tcl)

eco-route: $(ECO_BUILD)/6_2_route.odb

# FINAL VIEWS
$(ECO_FINAL_FILES) &: export QT_QPA_PLATFORM := offscreen
$(ECO_FINAL_FILES) &: $(ECO_BUILD)/6_2_route.odb eco/finish.tcl $(FLOW_DIR)/final_views.tcl $(ECO_SOURCE)/design.json
	@rm -f $(ECO_FINAL_FILES)
	$(call eco_run,6_finish,BUILD_DIR=$(ECO_BUILD) SDC_FILE=$(ECO_SOURCE)/constraints/$(DESIGN)_func.sdc $(OPENROAD) eco/finish.tcl)

eco-final: $(ECO_FINAL_FILES)

# WIRING AGAINST THE RELEASE
# Only the nets that the revision changed may differ from the start
$(ECO_BUILD)/reports/compare_wiring.txt: $(ECO_START) $(ECO_BUILD)/6_final.odb scripts/compare_wiring.tcl
	@mkdir -p $(@D)
	$(call eco_run,compare_wiring,COMPARE_BEFORE=$(ECO_START) COMPARE_AFTER=$(ECO_BUILD)/6_final.odb \
	  COMPARE_ALLOWED=$(ECO_BUILD)/eco_nets.txt $(OPENROAD) scripts/compare_wiring.tcl)
	grep '^compare' $(ECO_LOGS)/compare_wiring.log > $@

eco-compare: $(ECO_BUILD)/reports/compare_wiring.txt

# SIGN-OFF OF THE REVISION
# The revision has its own configuration, with the same limits and a frozen
# table against the release. Every own check of the main sign-off runs on
# the revision's database, and so does the macro shift test.
ECO_SIGNOFF := build/signoff/$(DESIGN)_eco
ECO_SIGNOFF_FLAGS ?=
ECO_STEPS ?= macro-shift:macro-shift@SCAN_DB=$(ECO_BUILD)/6_final.odb


eco-signoff: $(ECO_FINAL_FILES) $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/reports/compare_wiring.txt
	$(ECO_MAKE) signoff SIGNOFF_CONFIG=signoff/$(DESIGN)_eco.toml SIGNOFF_FLAGS="$(ECO_SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)" \
	  SIGNOFF_EXTRA_STEPS="$(ECO_STEPS)" NETWORK_SIGNOFF=$(ECO_SIGNOFF)/report.json \
	  NETWORK_ACTIVITY=$(ECO_SIGNOFF)/activity/activity.tcl THREADS=$(THREADS)

eco-handoff: $(ECO_FINAL_FILES)
	$(ECO_MAKE) handoff THREADS=$(THREADS)

eco-ir-report: $(ECO_FINAL_FILES)
	$(ECO_MAKE) ir-report THREADS=$(THREADS)

# The scan_en tree's worst slews on the revision, with its sign-off's SS
# parasitics and its patched flow shift constraints
eco-scan-en-slew: $(ECO_FINAL_FILES)
	$(ECO_MAKE) scan-en-slew SCAN_EN_SPEF=$(ECO_SIGNOFF)/parasitics/SS.spef THREADS=$(THREADS)

# SELF-TESTS
# The wiring comparison and the splice each fail on a broken copy, and the
# macro shift test on a half-done gate of the revision's netlist
eco-selftest: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_2_route.odb
	python3 tests/eco/selftest.py --start $(ECO_START) --spliced $(ECO_BUILD)/6_2_route.odb \
	  --edited $(ECO_BUILD)/6_1_edit.odb --nets $(ECO_BUILD)/eco_nets.txt --wires $(ECO_BUILD)/route/eco_wires.txt \
	  --dir $(ECO_BUILD)/selftest
	$(ECO_MAKE) macro-shift-selftest SCAN_DB=$(ECO_BUILD)/6_final.odb THREADS=$(THREADS)
endif
