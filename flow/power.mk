# BUMPS AND FEED POINTS
# The SoC's bump map is drawn over the die of the floorplan. Sign-off feeds
# each supply net at points on its M9 straps under each bump pad.
.PHONY: bump-map power-sources check-power-sources check-ir-shift check-ir-selftest

BUMP_MAP := power/$(DESIGN)_bumps.csv
ALTERNATING_MAP := power/$(DESIGN)_bumps_alternating.csv
POWER_SOURCES := signoff/$(DESIGN).bumps.toml
POWER_DB ?= $(BUILD)/6_final.odb

bump-map: $(BUILD)/2_floorplan.odb
	python3 scripts/bump_map.py --odb $< --out $(BUMP_MAP) --alternating $(ALTERNATING_MAP)

power-sources: $(POWER_DB) $(BUMP_MAP)
	python3 scripts/power_sources.py --bumps $(BUMP_MAP) --odb $< --out $(POWER_SOURCES)

# The committed points must still follow from the map and the grid
check-power-sources: $(POWER_DB) $(BUMP_MAP)
	@mkdir -p $(BUILD)/reports
	python3 scripts/power_sources.py --bumps $(BUMP_MAP) --odb $< --out $(BUILD)/reports/$(DESIGN).bumps.toml
	@diff <(grep -v '^#' $(POWER_SOURCES)) <(grep -v '^#' $(BUILD)/reports/$(DESIGN).bumps.toml) > /dev/null \
	  || { echo "power_sources: $(POWER_SOURCES) no longer follows from $(BUMP_MAP) and $<: run make power-sources"; exit 1; }
	@echo "power_sources: $(POWER_SOURCES) follows from $(BUMP_MAP) and $<"

# SHIFT WORKLOAD IR
# The activity must come from the final netlist, so a VCD older than that
# netlist is simulated again from it
SHIFT_VCD := $(BUILD)/scan_sim/shift_alternating.vcd
IR_INPUTS := $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(SHIFT_VCD) $(BUMP_MAP) $(ALTERNATING_MAP) \
  scripts/ir_shift.tcl scripts/power_sources.py

$(SHIFT_VCD): $(BUILD)/6_final.v
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$(BUILD)/6_final.odb SCAN_NETLIST=$<

check-ir-shift: $(IR_INPUTS)
	@mkdir -p $(LOGS)
	$(OPENROAD) scripts/ir_shift.tcl > $(LOGS)/check_ir_shift.log 2>&1 || true
	@grep -E '^(check|note)' $(LOGS)/check_ir_shift.log || true
	python3 scripts/own_checks.py --prefix ir $(LOGS)/check_ir_shift.log signoff/pending

# The check must fail on a map with one bump of each rail, in opposite corners
IR_SELFTEST := $(BUILD)/ir_selftest

check-ir-selftest: $(IR_INPUTS)
	@mkdir -p $(IR_SELFTEST) $(LOGS)
	python3 tests/power/ir_selftest.py map $(BUMP_MAP) $(IR_SELFTEST)/one_bump_each.csv
	IR_BUMPS=$(IR_SELFTEST)/one_bump_each.csv IR_ALTERNATING=none IR_REPORTS=$(IR_SELFTEST) IR_WORK=$(IR_SELFTEST) \
	  $(OPENROAD) scripts/ir_shift.tcl > $(LOGS)/check_ir_selftest.log 2>&1 || true
	@grep -E '^check' $(LOGS)/check_ir_selftest.log || true
	python3 tests/power/ir_selftest.py judge $(LOGS)/check_ir_selftest.log
