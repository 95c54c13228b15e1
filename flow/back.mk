# CLOCK TREE, ROUTING AND FINISH
# The tree starts from the placed database unless a stage in between (scan
# stitching) names its own output here
CTS_INPUT ?= $(BUILD)/3_place.odb
export CTS_INPUT

.PHONY: cts shift route extract eco finish gds

# The flow's own shift constraints, with scan_en free for the scan enable
# tree and hold repair between the staggered groups
SHIFT_SDC_FILE := constraints/$(DESIGN)_flow_shift.sdc
export SHIFT_SDC_FILE

cts: $(BUILD)/4_cts.odb
shift: $(BUILD)/4_shift.odb
route: $(BUILD)/5_route.odb
extract: $(BUILD)/5_route.spef
eco: $(BUILD)/5_eco.odb
finish: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

$(HASHES)/cts: $(CTS_INPUT) FORCE
	$(call hash,$< $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/checks.tcl $(BLOCK_DIR)/clock.tcl $(SDC_FILE) $(COMMON))

$(HASHES)/shift: $(BUILD)/4_cts.odb FORCE
	$(call hash,$< $(FLOW_DIR)/shift.tcl $(FLOW_DIR)/checks.tcl $(BLOCK_DIR)/clock.tcl $(SHIFT_SDC_FILE) $(COMMON))

$(HASHES)/route: $(BUILD)/4_shift.odb FORCE
	$(call hash,$< $(FLOW_DIR)/route.tcl $(FLOW_DIR)/checks.tcl $(BLOCK_DIR)/clock.tcl $(SDC_FILE) $(COMMON))

$(HASHES)/extract: $(BUILD)/5_route.odb FORCE
	$(call hash,$< $(FLOW_DIR)/extract.tcl $(COMMON))

$(HASHES)/eco: $(BUILD)/5_route.odb $(BUILD)/5_route.spef FORCE
	$(call hash,$(filter-out FORCE,$^) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/checks.tcl $(BLOCK_DIR)/clock.tcl $(SDC_FILE) $(COMMON))

$(HASHES)/finish: $(BUILD)/5_eco.odb FORCE
	$(call hash,$< $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/checks.tcl $(SDC_FILE) $(COMMON))

$(BUILD)/4_cts.odb: $(HASHES)/cts
	$(call run,4_cts,$(OPENROAD) $(FLOW_DIR)/cts.tcl)

$(BUILD)/4_shift.odb: $(HASHES)/shift
	$(call run,4_shift,$(OPENROAD) $(FLOW_DIR)/shift.tcl)

$(BUILD)/5_route.odb: $(HASHES)/route
	$(call run,5_route,$(OPENROAD) $(FLOW_DIR)/route.tcl)

# The routed design's parasitics, extracted in a session of their own, and the
# timing ECO on them
$(BUILD)/5_route.spef: $(HASHES)/extract
	$(call run,5_extract,$(OPENROAD) $(FLOW_DIR)/extract.tcl)

$(BUILD)/5_eco.odb: $(HASHES)/eco
	$(call run,5_eco,$(OPENROAD) $(FLOW_DIR)/eco.tcl)

# The final database, its DEF, netlists, GDS, parasitics and the picture come
# from one session.
FINAL_FILES := $(addprefix $(BUILD)/6_final,.odb .def .v _pg.v .gds .spef .png)

# The picture is drawn without a display.
$(FINAL_FILES): export QT_QPA_PLATFORM := offscreen
$(FINAL_FILES) &: $(HASHES)/finish
	@rm -f $(FINAL_FILES)
	$(call run,6_finish,$(OPENROAD) $(FLOW_DIR)/finish.tcl)
