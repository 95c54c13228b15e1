# CLOCK TREE, ROUTING AND FINISH
# The tree starts from the placed database unless a stage in between (scan
# stitching) names its own output here
CTS_INPUT ?= $(BUILD)/3_place.odb
export CTS_INPUT

.PHONY: cts shift route extract eco finish gds modes-report

# The flow's own shift constraints, with scan_en free for the scan enable
# tree and hold repair between the staggered groups
SHIFT_SDC_FILE := constraints/$(DESIGN)_flow_shift.sdc
export SHIFT_SDC_FILE

cts: $(BUILD)/4_cts.odb $(BUILD)/reports/4_cts_modes.txt $(BUILD)/reports/4_cts_stagger.txt
shift: $(BUILD)/4_shift.odb $(BUILD)/reports/4_shift_modes.txt
route: $(BUILD)/5_route.odb
extract: $(BUILD)/5_route.spef $(BUILD)/reports/5_route_modes.txt
eco: $(BUILD)/5_eco.odb $(BUILD)/reports/5_eco_modes.txt
finish: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

$(HASHES)/cts: $(CTS_INPUT) FORCE
	$(call hash,$< $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/spares.tcl scripts/scan_trace.tcl $(BLOCK_DIR)/clock.tcl $(SDC_FILE) $(COMMON))

$(HASHES)/shift: $(BUILD)/4_cts.odb FORCE
	$(call hash,$< $(FLOW_DIR)/shift.tcl $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/spares.tcl scripts/scan_trace.tcl $(BLOCK_DIR)/clock.tcl \
	  $(SHIFT_SDC_FILE) $(COMMON))

$(HASHES)/route: $(BUILD)/4_shift.odb FORCE
	$(call hash,$< $(FLOW_DIR)/route.tcl $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/spare_top_up.tcl \
	  scripts/spare_plan.py scripts/scan_trace.tcl $(BLOCK_DIR)/clock.tcl $(SDC_FILE) $(COMMON))

$(HASHES)/extract: $(BUILD)/5_route.odb FORCE
	$(call hash,$< $(FLOW_DIR)/extract.tcl $(COMMON))

$(HASHES)/eco: $(BUILD)/5_route.odb $(BUILD)/5_route.spef FORCE
	$(call hash,$(filter-out FORCE,$^) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_shift.tcl $(FLOW_DIR)/checks.tcl $(BLOCK_DIR)/clock.tcl \
	  $(SDC_FILE) constraints/$(DESIGN)_shift.sdc $(COMMON))

$(HASHES)/finish: $(BUILD)/5_eco.odb FORCE
	$(call hash,$< $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/final_views.tcl $(FLOW_DIR)/checks.tcl $(SDC_FILE) $(COMMON))

$(BUILD)/4_cts.odb: $(HASHES)/cts
	$(call run,4_cts,$(OPENROAD) $(FLOW_DIR)/cts.tcl)

$(BUILD)/4_shift.odb: $(HASHES)/shift | $(BUILD)/reports/4_cts_modes.txt $(BUILD)/reports/4_cts_stagger.txt
	$(call run,4_shift,$(OPENROAD) $(FLOW_DIR)/shift.tcl)

$(BUILD)/5_route.odb: $(HASHES)/route | $(BUILD)/reports/4_shift_modes.txt
	$(call run,5_route,$(OPENROAD) $(FLOW_DIR)/route.tcl)

# The routed design's parasitics, extracted in a session of their own, and the
# timing ECO on them
$(BUILD)/5_route.spef: $(HASHES)/extract
	$(call run,5_extract,$(OPENROAD) $(FLOW_DIR)/extract.tcl)

$(BUILD)/5_eco.odb: $(HASHES)/eco | $(BUILD)/reports/5_route_modes.txt
	$(call run,5_eco,$(OPENROAD) $(FLOW_DIR)/eco.tcl)

# The final database, its DEF, netlists, GDS, parasitics and the picture come
# from one session.
FINAL_FILES := $(addprefix $(BUILD)/6_final,.odb .def .v _pg.v .gds .spef .png)

# The picture is drawn without a display. A revision's build folder
# (REVISION=1) holds final files that flow/eco.mk made from a released
# database, which the stages must never build there.
ifeq ($(REVISION),)
$(FINAL_FILES): export QT_QPA_PLATFORM := offscreen
$(FINAL_FILES) &: $(HASHES)/finish | $(BUILD)/reports/5_eco_modes.txt
	@rm -f $(FINAL_FILES)
	$(call run,6_finish,$(OPENROAD) $(FLOW_DIR)/finish.tcl)
endif

# STAGGER AFTER THE TREE
# The trees are shared by shift, so a change to them moves the stagger between
# the groups. The tree stage's stagger is measured at SS, TT and FF with OCV
# on its placement parasitics, against run 14's smallest pair rather than the
# 250 ps limit, and the shift stage waits for it.
TREE_STAGGER_PS := 259.0
TREE_STAGGER_CORNERS := ss tt ff

$(HASHES)/4_cts_stagger: $(BUILD)/4_cts.odb FORCE
	$(call hash,$< $(foreach corner,$(TREE_STAGGER_CORNERS),$(BUILD)/4_cts_$(corner).spef) scripts/check_stagger.tcl $(SHIFT_SDC_FILE) $(COMMON))

$(BUILD)/reports/4_cts_stagger.txt: $(HASHES)/4_cts_stagger
	@mkdir -p $(LOGS)
	@rm -f $@
	@for corner in $(TREE_STAGGER_CORNERS); do \
	  STAGGER_REQUIRED_PS=$(TREE_STAGGER_PS) CORNER=$$corner CHECK_ODB=$(BUILD)/4_cts.odb CHECK_SPEF=$(BUILD)/4_cts_$$corner.spef \
	    $(OPENROAD) scripts/check_stagger.tcl > $(LOGS)/4_cts_stagger_$$corner.log 2>&1 || true; \
	done
	@grep -h '^check stagger_' $(addprefix $(LOGS)/4_cts_stagger_,$(addsuffix .log,$(TREE_STAGGER_CORNERS))) > $@.new || true
	@cat $@.new
	@test $$(grep -c ': PASS ' $@.new) -eq $$(( 3 * $(words $(TREE_STAGGER_CORNERS)) )) \
	  || { echo "4_cts_stagger: a pair is under $(TREE_STAGGER_PS) ps or was not measured, see $(LOGS)/4_cts_stagger_*.log"; exit 1; }
	@mv $@.new $@

# TIMING OF THE SIGN-OFF MODES
# Each repairing stage times one mode, and its repair can undo another mode's:
# in run 12 the route stage's setup repair removed the shift stage's delay
# cell after u_lockup3_0. So after each of them every sign-off mode is timed,
# and the next stage waits for that report. The report fails only when it
# cannot run, never on a negative slack. The route stage's repair is timed on
# the extracted SPEF.
MODES_SDC := func constraints/$(DESIGN)_func.sdc shift constraints/$(DESIGN)_shift.sdc \
  capture constraints/$(DESIGN)_capture.sdc
export MODES_SDC
MODES_INPUTS := $(FLOW_DIR)/modes.tcl $(FLOW_DIR)/checks.tcl $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/clock.tcl \
  $(filter %.sdc,$(MODES_SDC))
MODES_REPORTS := $(addprefix $(BUILD)/reports/,4_cts_modes.txt 4_shift_modes.txt 5_route_modes.txt 5_eco_modes.txt)

$(HASHES)/4_cts_modes: $(BUILD)/4_cts.odb FORCE
	$(call hash,$< $(MODES_INPUTS))

$(HASHES)/4_shift_modes: $(BUILD)/4_shift.odb FORCE
	$(call hash,$< $(MODES_INPUTS))

$(HASHES)/5_route_modes: $(BUILD)/5_route.odb $(BUILD)/5_route.spef FORCE
	$(call hash,$(filter-out FORCE,$^) $(MODES_INPUTS))

$(HASHES)/5_eco_modes: $(BUILD)/5_eco.odb $(BUILD)/5_route.spef FORCE
	$(call hash,$(filter-out FORCE,$^) $(MODES_INPUTS))

# Before routing the parasitics are estimated from placement. The ECO stage
# repairs at TT too.
$(MODES_REPORTS): export MODES_SPEF :=
$(MODES_REPORTS): export MODES_CORNERS := ss ff
$(BUILD)/reports/5_route_modes.txt $(BUILD)/reports/5_eco_modes.txt: export MODES_SPEF := $(BUILD)/5_route.spef
$(BUILD)/reports/5_eco_modes.txt: export MODES_CORNERS := ss tt ff

$(MODES_REPORTS): $(BUILD)/reports/%_modes.txt: $(HASHES)/%_modes
	$(call run,$*_modes,MODES_DB=$(BUILD)/$*.odb MODES_LABEL=$* $(OPENROAD) $(FLOW_DIR)/modes.tcl)

# Reports for the databases already built. The stages themselves are never
# run again from here, even where their inputs have changed.
MODES_BUILT := $(if $(wildcard $(BUILD)/4_cts.odb),4_cts) $(if $(wildcard $(BUILD)/4_shift.odb),4_shift) \
  $(if $(wildcard $(BUILD)/5_route.odb),$(if $(wildcard $(BUILD)/5_route.spef),5_route)) \
  $(if $(wildcard $(BUILD)/5_eco.odb),$(if $(wildcard $(BUILD)/5_route.spef),5_eco))

modes-report:
	@test -n "$(strip $(MODES_BUILT))" || { echo "modes: no database from the tree stage on in $(BUILD)"; exit 1; }
	$(MAKE) --no-print-directory $(addprefix -o ,$(wildcard $(addprefix $(BUILD)/,4_cts.odb 4_shift.odb 5_route.odb 5_route.spef 5_eco.odb))) \
	  $(foreach label,$(MODES_BUILT),$(BUILD)/reports/$(label)_modes.txt)
