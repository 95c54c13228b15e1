# BUMPS AND FEED POINTS
# The SoC's bump map is drawn over the die of the floorplan. Sign-off feeds
# each supply net at points on its M9 straps under each bump pad.
.PHONY: bump-map power-sources check-power-sources check-ir-shift check-ir-selftest ir-report ir-report-selftest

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
  scripts/ir_drop.tcl scripts/power_sources.py

# The maps are drawn without a display
check-ir-shift check-ir-selftest ir-report ir-report-selftest: export QT_QPA_PLATFORM := offscreen

# The scan shift simulation writes the clear's activity beside the shift's
CLEAR_VCD := $(BUILD)/scan_sim/clear.vcd

$(SHIFT_VCD) $(CLEAR_VCD) &: $(BUILD)/6_final.v
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$(BUILD)/6_final.odb SCAN_NETLIST=$<

# CLEAR WORKLOADS
# The clear's VCD holds every net over its 2,048 clk cycles, too long for the
# analysis's own VCD reader, so it is counted into SAIF files: the whole clear,
# and its first 512 cycles, in which the ten cleared macros are written
CLEAR_WRITE_NS = $(shell python3 -c 'print(round(512 * $(CLOCK_PERIOD_NS), 3))')

$(BUILD)/scan_sim/clear.saif: $(CLEAR_VCD) scripts/vcd_to_saif.py
	python3 scripts/vcd_to_saif.py $< $@ --scope scan_tb/dut

$(BUILD)/scan_sim/clear_write.saif: $(CLEAR_VCD) scripts/vcd_to_saif.py
	python3 scripts/vcd_to_saif.py $< $@ --scope scan_tb/dut --to-ns $(CLEAR_WRITE_NS)

check-ir-shift: $(IR_INPUTS)
	@mkdir -p $(LOGS)
	$(OPENROAD) scripts/ir_drop.tcl > $(LOGS)/check_ir_shift.log 2>&1 || true
	@grep -E '^(check|note)' $(LOGS)/check_ir_shift.log || true
	python3 scripts/own_checks.py --prefix ir $(LOGS)/check_ir_shift.log signoff/pending

# The check must fail on a map with one bump of each rail, in opposite corners
IR_SELFTEST := $(BUILD)/ir_selftest

check-ir-selftest: $(IR_INPUTS)
	@mkdir -p $(IR_SELFTEST) $(LOGS)
	python3 tests/power/ir_selftest.py map $(BUMP_MAP) $(IR_SELFTEST)/one_bump_each.csv
	IR_BUMPS=$(IR_SELFTEST)/one_bump_each.csv IR_ALTERNATING=none IR_REPORTS=$(IR_SELFTEST) IR_WORK=$(IR_SELFTEST) \
	  $(OPENROAD) scripts/ir_drop.tcl > $(LOGS)/check_ir_selftest.log 2>&1 || true
	@grep -E '^check' $(LOGS)/check_ir_selftest.log || true
	python3 tests/power/ir_selftest.py judge $(LOGS)/check_ir_selftest.log

# FUNCTIONAL WORKLOAD IR
# The bench's workload run, with the plusargs that sign-off's power check
# gives it, on the final netlist. Verilator takes no UDP, so the cells are
# modelled from their Liberty functions. Most nets of the netlist start with
# an underscore, which Verilator leaves out of its traces unless told.
FUNC_SIM := $(BUILD)/func_sim
FUNC_SAIF := $(FUNC_SIM)/workload.saif
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
CLOCK_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
WORKLOAD_ARGS := +test=workload +period_ns=$(CLOCK_PERIOD_NS)

$(FUNC_SAIF): $(BUILD)/6_final.v $(BENCH_FILES) tests/power/workload_tb.sv scripts/ir_cells.py $(MACRO_MODELS)
	@mkdir -p $(FUNC_SIM) $(LOGS)
	@rm -f $@
	python3 scripts/ir_cells.py $< --cells $(FUNC_SIM)/cells.v --logic $(FUNC_SIM)/netlist.v > $(LOGS)/func_sim.log 2>&1 \
	  || { cat $(LOGS)/func_sim.log; exit 1; }
	verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal --timescale 1ns/1ps --top-module workload_tb \
	  -j $(THREADS) --build-jobs $(THREADS) -Mdir $(FUNC_SIM)/obj -o workload \
	  $(BENCH_FILES) tests/power/workload_tb.sv $(FUNC_SIM)/netlist.v $(FUNC_SIM)/cells.v $(MACRO_MODELS) \
	  >> $(LOGS)/func_sim.log 2>&1 || { grep -A 3 '%Error' $(LOGS)/func_sim.log | head -n 20; exit 1; }
	$(FUNC_SIM)/obj/workload $(WORKLOAD_ARGS) +saif=$@ >> $(LOGS)/func_sim.log 2>&1 \
	  || { tail -n 20 $(LOGS)/func_sim.log; exit 1; }
	@grep -q '^BENCH PASS' $(LOGS)/func_sim.log || { echo "func_sim: no BENCH PASS in $(LOGS)/func_sim.log"; exit 1; }
	@grep -E '^(FIGURE|run |BENCH)' $(LOGS)/func_sim.log

# Every workload at 1.25 times its power, for the integration notes. The
# functional figure comes in addition to sign-off's ir check at 1 times.
IR_WORKLOADS := shift func clear clear_write

ir-report: $(IR_INPUTS) $(FUNC_SAIF) $(BUILD)/scan_sim/clear.saif $(BUILD)/scan_sim/clear_write.saif
	@mkdir -p $(LOGS) $(BUILD)/reports
	for workload in $(IR_WORKLOADS); do \
	  IR_WORKLOAD=$$workload $(OPENROAD) scripts/ir_drop.tcl > $(LOGS)/ir_$$workload.log 2>&1 || true; \
	  grep -E '^(check|note)' $(LOGS)/ir_$$workload.log || true; \
	done
	python3 scripts/ir_report.py $(IR_WORKLOADS) --reports $(BUILD)/reports --logs $(LOGS) --out $(BUILD)/reports/ir_report.rpt

# The functional figure and the report must fail on the map with one bump of
# each rail
IR_REPORT_SELFTEST := $(BUILD)/ir_report_selftest

ir-report-selftest: $(IR_INPUTS) $(FUNC_SAIF)
	@mkdir -p $(IR_REPORT_SELFTEST)/logs
	python3 tests/power/ir_selftest.py map $(BUMP_MAP) $(IR_REPORT_SELFTEST)/one_bump_each.csv
	IR_WORKLOAD=func IR_BUMPS=$(IR_REPORT_SELFTEST)/one_bump_each.csv IR_ALTERNATING=none \
	  IR_REPORTS=$(IR_REPORT_SELFTEST) IR_WORK=$(IR_REPORT_SELFTEST) \
	  $(OPENROAD) scripts/ir_drop.tcl > $(IR_REPORT_SELFTEST)/logs/ir_func.log 2>&1 || true
	@grep -E '^check' $(IR_REPORT_SELFTEST)/logs/ir_func.log || true
	python3 tests/power/ir_selftest.py judge --workload func $(IR_REPORT_SELFTEST)/logs/ir_func.log
	python3 tests/power/ir_selftest.py report -- python3 scripts/ir_report.py func --reports $(IR_REPORT_SELFTEST) \
	  --logs $(IR_REPORT_SELFTEST)/logs --out $(IR_REPORT_SELFTEST)/ir_report.rpt
