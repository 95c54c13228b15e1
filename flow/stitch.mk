# SCAN STITCHING
# The chains are stitched after placement and before the clock tree, so each
# chain follows the placed flops of its own shift group
.PHONY: stitch check-scan handoff-scan check-handoff-scan scan-sim xcheck

# The chains are described and checked on SCAN_DB, and shifted through
# SCAN_NETLIST, which later stages can point at their own database
SCAN_DB ?= $(BUILD)/3_stitch.odb
SCAN_NETLIST ?= $(BUILD)/3_stitch.v
SCAN_CHAINS := $(BUILD)/$(DESIGN)_scan_chains.txt
export SCAN_DB
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_MODELS := $(wildcard macros/*.sv)

stitch: $(BUILD)/3_stitch.odb

# The clock tree starts from the stitched database
CTS_INPUT ?= $(BUILD)/3_stitch.odb

$(HASHES)/stitch: $(BUILD)/3_place.odb FORCE
	$(call hash,$< $(FLOW_DIR)/stitch.tcl $(FLOW_DIR)/checks.tcl scripts/scan_trace.tcl $(SDC_FILE) $(COMMON))

$(BUILD)/3_stitch.odb: $(HASHES)/stitch
	$(call run,3_stitch,$(OPENROAD) $(FLOW_DIR)/stitch.tcl)

# The stitch stage writes the netlist beside its database
$(BUILD)/3_stitch.v: $(BUILD)/3_stitch.odb
	@test -s $@ || { echo "$@ is missing: remove $< and run make stitch"; exit 1; }

# CHAIN DESCRIPTION
$(HASHES)/scan_chains: $(SCAN_DB) FORCE
	$(call hash,$< scripts/scan_chains.tcl scripts/scan_trace.tcl $(BLOCK_DIR)/setup.tcl)

$(SCAN_CHAINS): $(HASHES)/scan_chains
	$(call run,scan_chains,$(OPENROAD) scripts/scan_chains.tcl)

handoff-scan: $(SCAN_CHAINS)
	@mkdir -p handoff
	cp $< handoff/$(DESIGN)_scan_chains.txt

# The committed description must be the one that the database gives, apart
# from the comment that names the database's path
check-handoff-scan: $(SCAN_CHAINS)
	@diff -q <(grep -v '^#' handoff/$(DESIGN)_scan_chains.txt) <(grep -v '^#' $<) > /dev/null \
	  || { echo "scan_chains: handoff/$(DESIGN)_scan_chains.txt differs from $(SCAN_DB)'s chains: run make handoff-scan"; exit 1; }
	@echo "scan_chains: handoff/$(DESIGN)_scan_chains.txt is $(SCAN_DB)'s"

# SCAN TARGETS
check-scan: $(SCAN_DB)
	@mkdir -p $(LOGS) $(BUILD)/reports
	$(OPENROAD) scripts/check_scan.tcl > $(LOGS)/check_scan.log 2>&1 || true
	python3 scripts/own_checks.py $(LOGS)/check_scan.log signoff/pending

# SCAN SHIFT SIMULATION
# Every chain of the stitched netlist is shifted with the group clocks
# staggered by the delay line, after the secure entry's clear, through which
# scan_out must hold 0. The alternating run's activity is kept for the shift
# workload's IR analysis. The clear's worst case, with the chains full of the
# alternating run, comes from a second run of the bench beside the first,
# since Icarus writes one VCD per run.
SCAN_SIM := $(BUILD)/scan_sim

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_SIM) $(LOGS)
	@rm -f $(SCAN_SIM)/shift_alternating.vcd $(SCAN_SIM)/clear.vcd $(SCAN_SIM)/clear.log
	python3 tests/scan/cell_models.py $< $(SCAN_SIM)/cells.v --kit $(KIT_MODELS) > $(LOGS)/scan_sim.log 2>&1 \
	  || { cat $(LOGS)/scan_sim.log; exit 1; }
	iverilog -g2012 -o $(SCAN_SIM)/scan.vvp -s scan_tb tests/scan/scan_tb.sv $< $(SCAN_SIM)/cells.v $(MACRO_MODELS) \
	  >> $(LOGS)/scan_sim.log 2>&1 || { grep -v 'sorry: ifnone' $(LOGS)/scan_sim.log | tail -n 20; exit 1; }
	status=0; \
	vvp -n $(SCAN_SIM)/scan.vvp +chains=$(SCAN_CHAINS) +clear_vcd=$(SCAN_SIM)/clear.vcd > $(SCAN_SIM)/clear.log 2>&1 & clear=$$!; \
	vvp -n $(SCAN_SIM)/scan.vvp +chains=$(SCAN_CHAINS) +vcd=$(SCAN_SIM)/shift_alternating.vcd >> $(LOGS)/scan_sim.log 2>&1 || status=1; \
	wait $$clear || status=1; \
	cat $(SCAN_SIM)/clear.log >> $(LOGS)/scan_sim.log; \
	if [ $$status -ne 0 ]; then grep '^scan_sim' $(LOGS)/scan_sim.log | tail -n 30; exit 1; fi
	@grep -q '^scan_sim: PASS' $(LOGS)/scan_sim.log || { echo "scan_sim: no PASS line in $(LOGS)/scan_sim.log"; exit 1; }
	@grep -q '^scan_sim: clear activity' $(LOGS)/scan_sim.log \
	  || { echo "scan_sim: no clear activity line in $(LOGS)/scan_sim.log"; exit 1; }
	@grep -E '^scan_sim: (clear [0-9]|PASS|clear activity)' $(LOGS)/scan_sim.log

# FOUR-STATE RESET SIMULATION
# Icarus 13 rejects some of the RTL's SystemVerilog, so slang elaborates it
# and proc turns the processes into plain Verilog registers and muxes, with
# no optimisation that could remove an unknown. Kit cells and macros stay
# instances. The kit ships RVT models only, so each flavour's cells are
# generated from them, as for the scan shift simulation.
RESET_SIM := $(BUILD)/reset_sim

xcheck: $(DESIGN_FILES) tests/reset/reset_tb.sv
	@mkdir -p $(RESET_SIM) $(LOGS)
	@for path in $(KIT_LIBERTY)/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_SS_nldm_2*; do \
	  gzip -dcf $$path > $(RESET_SIM)/$$(basename $${path%.gz}); \
	done
	yosys -q -l $(LOGS)/xcheck.log -p "read_liberty -lib $(RESET_SIM)/*.lib \
	  $(KIT_LIBERTY)/fakeram_256x128.lib $(KIT_LIBERTY)/fakeregfile_128x64.lib $(KIT_LIBERTY)/fakeregfile_64x64.lib; \
	  read_slang --top $(DESIGN) --compat=vcs --ignore-assertions $(DESIGN_FILES); \
	  hierarchy -check -top $(DESIGN); proc; bwmuxmap; opt_clean; \
	  write_verilog -noattr $(RESET_SIM)/$(DESIGN)_rtl.v" > /dev/null || { tail -n 20 $(LOGS)/xcheck.log; exit 1; }
	python3 tests/scan/cell_models.py $(RESET_SIM)/$(DESIGN)_rtl.v $(RESET_SIM)/cells.v --kit $(KIT_MODELS) \
	  >> $(LOGS)/xcheck.log 2>&1 || { tail -n 5 $(LOGS)/xcheck.log; exit 1; }
	iverilog -g2012 -o $(RESET_SIM)/reset.vvp -s reset_tb tests/reset/reset_tb.sv $(RESET_SIM)/$(DESIGN)_rtl.v \
	  $(MACRO_MODELS) $(RESET_SIM)/cells.v >> $(LOGS)/xcheck.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(LOGS)/xcheck.log | tail -n 20; exit 1; }
	vvp -n $(RESET_SIM)/reset.vvp >> $(LOGS)/xcheck.log 2>&1 || { grep '^reset_check' $(LOGS)/xcheck.log; exit 1; }
	@grep -q '^reset_check: PASS' $(LOGS)/xcheck.log || { echo "reset_check: no PASS line in $(LOGS)/xcheck.log"; exit 1; }
	@grep '^reset_check: PASS' $(LOGS)/xcheck.log
