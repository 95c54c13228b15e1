# CHECK SELF-TEST
# Every item of the floorplan and scan checks, the scan shift simulation and
# the reset check must fail on an input broken for it. A check that passes
# there, or fails without measuring, fails the target. The two simulations
# run as their own make targets in build folders of their own, so that they
# leave the logs and the shift activity of the good runs alone.
.PHONY: check-selftest

CHECK_SELFTEST ?= $(BUILD)/selftest
SELFTEST_SHIFT := $(CHECK_SELFTEST)/shift
SELFTEST_RESET := $(CHECK_SELFTEST)/reset
SELFTEST_RTL := $(CHECK_SELFTEST)/rtl
SELFTEST_CHAIN := 18

define selftest_database
	GOOD_ODB=$(2) BAD_KIND=$(1) BAD_ODB=$(CHECK_SELFTEST)/bad_$(1).odb \
	  $(OPENROAD) tests/selftest/bad_database.tcl \
	  > $(CHECK_SELFTEST)/bad_$(1).log 2>&1 || { tail -n 5 $(CHECK_SELFTEST)/bad_$(1).log; exit 1; }
	@grep '^bad_database:' $(CHECK_SELFTEST)/bad_$(1).log
endef

define selftest_floorplan
	CHECK_ODB=$(CHECK_SELFTEST)/bad_$(1).odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(CHECK_SELFTEST)/floorplan_$(1).log 2>&1 || true
endef

# Each scan check run gets a build folder of its own for its crossing report
define selftest_scan
	BUILD_DIR=$(CHECK_SELFTEST)/scan_$(1) SCAN_DB=$(CHECK_SELFTEST)/bad_$(1).odb $(OPENROAD) scripts/check_scan.tcl \
	  > $(CHECK_SELFTEST)/scan_$(1).log 2>&1 || true
endef

# Logs of an earlier run could stand in for a simulation that never started,
# so the folder starts empty
check-selftest: $(FLOORPLAN_DB) $(SCAN_DB) $(SCAN_NETLIST)
	rm -rf $(CHECK_SELFTEST)
	@mkdir -p $(CHECK_SELFTEST)

# BAD DATABASES
	$(call selftest_database,crowded,$(FLOORPLAN_DB))
	$(call selftest_database,outline,$(FLOORPLAN_DB))
	$(call selftest_database,keepout,$(FLOORPLAN_DB))
	$(call selftest_database,pin_edge,$(FLOORPLAN_DB))
	$(call selftest_database,pin_layer,$(FLOORPLAN_DB))
	$(call selftest_database,unclocked,$(SCAN_DB))
	$(call selftest_database,open,$(SCAN_DB))
	$(call selftest_database,synchroniser,$(SCAN_DB))
	$(call selftest_database,ports,$(SCAN_DB))
	$(call selftest_database,groups,$(SCAN_DB))
	$(call selftest_database,lockup,$(SCAN_DB))
	$(call selftest_database,enable,$(SCAN_DB))
	$(call selftest_database,cut,$(SCAN_DB))
	$(call selftest_database,group_size,$(SCAN_DB))
	$(call selftest_database,crossing,$(SCAN_DB))
	GOOD_ODB=$(SCAN_DB) BAD_ODB=$(CHECK_SELFTEST)/bad_gate_enable.odb $(OPENROAD) tests/selftest/bad_gate_enable.tcl \
	  > $(CHECK_SELFTEST)/bad_gate_enable.log 2>&1 || { tail -n 5 $(CHECK_SELFTEST)/bad_gate_enable.log; exit 1; }
	@grep '^bad_database:' $(CHECK_SELFTEST)/bad_gate_enable.log

# FLOORPLAN AND SCAN CHECKS
	$(call selftest_floorplan,crowded)
	$(call selftest_floorplan,outline)
	$(call selftest_floorplan,keepout)
	$(call selftest_floorplan,pin_edge)
	$(call selftest_floorplan,pin_layer)
	$(call selftest_floorplan,cut)
	$(call selftest_scan,unclocked)
	$(call selftest_scan,open)
	$(call selftest_scan,synchroniser)
	$(call selftest_scan,ports)
	$(call selftest_scan,groups)
	$(call selftest_scan,lockup)
	$(call selftest_scan,enable)
	$(call selftest_scan,cut)
	$(call selftest_scan,group_size)
	$(call selftest_scan,crossing)
	$(call selftest_scan,gate_enable)

# SCAN SHIFT SIMULATION
# The chains are described from the good database and shifted through a
# netlist with an inverter in front of one flop
	$(MAKE) --no-print-directory BUILD=$(SELFTEST_SHIFT) SCAN_DB=$(SCAN_DB) $(SELFTEST_SHIFT)/$(DESIGN)_scan_chains.txt \
	  > $(CHECK_SELFTEST)/shift.log 2>&1 || { tail -n 5 $(CHECK_SELFTEST)/shift.log; exit 1; }
	python3 tests/selftest/bad_netlist.py $(SCAN_NETLIST) $(SELFTEST_SHIFT)/$(DESIGN)_scan_chains.txt \
	  $(CHECK_SELFTEST)/bad_chain.v --chain $(SELFTEST_CHAIN)
	$(MAKE) --no-print-directory scan-sim BUILD=$(SELFTEST_SHIFT) SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(CHECK_SELFTEST)/bad_chain.v \
	  >> $(CHECK_SELFTEST)/shift.log 2>&1 || true

# RESET CHECK
# The patch goes to a copy of the RTL, which the check then reads in
# place of rtl/
	cp --parents $(filter rtl/%,$(DESIGN_FILES)) $(CHECK_SELFTEST)/
	patch --no-backup-if-mismatch -s -p1 -d $(SELFTEST_RTL) < tests/selftest/egress_valid_reset.patch
	$(MAKE) --no-print-directory xcheck BUILD=$(SELFTEST_RESET) DESIGN_FILES="$(patsubst rtl/%,$(SELFTEST_RTL)/%,$(DESIGN_FILES))" \
	  > $(CHECK_SELFTEST)/reset.log 2>&1 || true

# VERDICTS
	status=0; \
	python3 tests/layout/expect_fail.py $(CHECK_SELFTEST)/floorplan_crowded.log utilisation || status=1; \
	python3 tests/layout/expect_fail.py $(CHECK_SELFTEST)/floorplan_outline.log outline || status=1; \
	python3 tests/layout/expect_fail.py $(CHECK_SELFTEST)/floorplan_keepout.log keepout orientation || status=1; \
	python3 tests/layout/expect_fail.py $(CHECK_SELFTEST)/floorplan_pin_edge.log pins || status=1; \
	python3 tests/layout/expect_fail.py $(CHECK_SELFTEST)/floorplan_pin_layer.log layers || status=1; \
	python3 tests/layout/expect_fail.py $(CHECK_SELFTEST)/floorplan_cut.log chains || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_unclocked.log clocks crossings || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_open.log chain_count || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_synchroniser.log synchronisers || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_ports.log chain_ports || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_groups.log chain_groups || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_lockup.log lockups || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_enable.log scan_enable || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_cut.log balance flops_on_chains || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_group_size.log group_sizes || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_crossing.log crossings || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_gate_enable.log gate_scan_enable || status=1; \
	python3 tests/selftest/expect_fail.py scan_sim $(SELFTEST_SHIFT)/logs/scan_sim.log $(SELFTEST_CHAIN) || status=1; \
	python3 tests/selftest/expect_fail.py reset_check $(SELFTEST_RESET)/logs/xcheck.log || status=1; \
	exit $$status
