# MACRO SHIFT TEST
# A shift must not clock the SRAM macros, and a word that a capture wrote
# must read back after a full shift. The shift data are derived from
# MACRO_SHIFT_NETLIST and its chain description, so the test runs on any
# final netlist, with or without the clock gate fix.
# The fragment is read after flow/stitch.mk, which sets SCAN_CHAINS,
# KIT_MODELS and MACRO_MODELS.
.PHONY: macro-shift macro-shift-selftest

MACRO_SHIFT_NETLIST ?= $(BUILD)/6_final.v
MACRO_SHIFT_CHAINS ?= $(SCAN_CHAINS)
MACRO_SHIFT_SIM ?= $(BUILD)/macro_shift
MACRO_SHIFT_LOG = $(MACRO_SHIFT_SIM)/macro_shift.log

# The folder starts empty, so that no plan or log of an earlier netlist is read
macro-shift: $(MACRO_SHIFT_NETLIST) $(MACRO_SHIFT_CHAINS)
	rm -rf $(MACRO_SHIFT_SIM)
	@mkdir -p $(MACRO_SHIFT_SIM)
	python3 tests/eco/macro_shift.py $(MACRO_SHIFT_NETLIST) $(MACRO_SHIFT_CHAINS) $(MACRO_SHIFT_SIM) \
	  > $(MACRO_SHIFT_LOG) 2>&1 || { grep '^macro_shift' $(MACRO_SHIFT_LOG) | tail -n 5; exit 1; }
	python3 tests/scan/cell_models.py $(MACRO_SHIFT_NETLIST) $(MACRO_SHIFT_SIM)/cells.v --kit $(KIT_MODELS) \
	  >> $(MACRO_SHIFT_LOG) 2>&1 || { tail -n 5 $(MACRO_SHIFT_LOG); exit 1; }
	iverilog -g2012 -o $(MACRO_SHIFT_SIM)/macro_shift.vvp -s macro_shift_tb tests/eco/macro_shift_tb.sv \
	  $(MACRO_SHIFT_NETLIST) $(MACRO_SHIFT_SIM)/cells.v $(MACRO_MODELS) >> $(MACRO_SHIFT_LOG) 2>&1 \
	  || { grep -v 'sorry: ifnone' $(MACRO_SHIFT_LOG) | tail -n 20; exit 1; }
	vvp -n $(MACRO_SHIFT_SIM)/macro_shift.vvp +plan=$(MACRO_SHIFT_SIM) >> $(MACRO_SHIFT_LOG) 2>&1 || true
	@grep -E '^macro_shift: (toggle|retention) ' $(MACRO_SHIFT_LOG) || true
	@grep -q '^macro_shift: toggle PASS' $(MACRO_SHIFT_LOG) && grep -q '^macro_shift: retention PASS' $(MACRO_SHIFT_LOG) \
	  || { echo "macro_shift: FAIL, see $(MACRO_SHIFT_LOG)"; exit 1; }

# SELF-TEST
# One gate of a netlist that passes gets SE tied low with ENA still on its
# old enable, so that its clock runs whenever the enable is high. The toggle
# part must then fail on that gate's pin alone, and the retention part too
# when the gate clocks a test macro's write port, as the default gate does.
# On a netlist whose other gates still clock in shift the self-test fails,
# because the fault would prove nothing there.
MACRO_SHIFT_SELFTEST ?= $(BUILD)/macro_shift_selftest
MACRO_SHIFT_FAULT ?= u_aes.u_bank1.u_gate.u_icg

# The test runs again through the makefile that read this fragment
macro-shift-selftest: $(MACRO_SHIFT_NETLIST) $(MACRO_SHIFT_CHAINS)
	rm -rf $(MACRO_SHIFT_SELFTEST)
	@mkdir -p $(MACRO_SHIFT_SELFTEST)
	python3 tests/eco/half_done_gate.py $(MACRO_SHIFT_NETLIST) $(MACRO_SHIFT_SELFTEST)/half_done.v $(MACRO_SHIFT_FAULT)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) macro-shift MACRO_SHIFT_NETLIST=$(MACRO_SHIFT_SELFTEST)/half_done.v \
	  MACRO_SHIFT_CHAINS=$(MACRO_SHIFT_CHAINS) MACRO_SHIFT_SIM=$(MACRO_SHIFT_SELFTEST)/sim \
	  > $(MACRO_SHIFT_SELFTEST)/make.log 2>&1 || true
	python3 tests/eco/expect_fault.py $(MACRO_SHIFT_SELFTEST)/sim $(MACRO_SHIFT_FAULT)
