# CHECK SELF-TEST
# Every item of the floorplan and scan checks, the scan shift simulation and
# the reset check must fail on an input broken for it. A check that passes
# there, or fails without measuring, fails the target. Good copies with a
# spare flop or with macro clock gates rewired as a metal-only revision would
# rewire them must pass, each detail naming what it found. The two simulations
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

define selftest_gate
	GOOD_ODB=$(SCAN_DB) GATE_KIND=$(1) BAD_ODB=$(CHECK_SELFTEST)/bad_gate_$(1).odb $(OPENROAD) tests/selftest/bad_gate_enable.tcl \
	  > $(CHECK_SELFTEST)/bad_gate_$(1).log 2>&1 || { tail -n 5 $(CHECK_SELFTEST)/bad_gate_$(1).log; exit 1; }
	@grep '^bad_database:' $(CHECK_SELFTEST)/bad_gate_$(1).log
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
	$(call selftest_database,spare,$(SCAN_DB))
	$(call selftest_database,spare_renamed,$(SCAN_DB))
	$(call selftest_database,spare_chained,$(SCAN_DB))
	$(call selftest_database,exempt_unnamed,$(SCAN_DB))
	$(call selftest_database,scan_out_bypass,$(SCAN_DB))
	$(call selftest_database,shift_or,$(SCAN_DB))
	$(call selftest_database,long_chain,$(SCAN_DB))
	$(call selftest_gate,scan_mode)
	$(call selftest_gate,ungated)
	$(call selftest_gate,flops)
	$(call selftest_gate,gated)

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
	$(call selftest_scan,spare)
	$(call selftest_scan,spare_renamed)
	$(call selftest_scan,spare_chained)
	$(call selftest_scan,exempt_unnamed)
	$(call selftest_scan,scan_out_bypass)
	$(call selftest_scan,shift_or)
	$(call selftest_scan,long_chain)
	$(call selftest_scan,gate_scan_mode)
	$(call selftest_scan,gate_ungated)
	$(call selftest_scan,gate_flops)
	$(call selftest_scan,gate_gated)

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
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_synchroniser.log exempt_flops || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_ports.log chain_ports || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_groups.log chain_groups || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_lockup.log lockups || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_enable.log scan_enable || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_cut.log balance flops_on_chains || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_group_size.log group_sizes || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_crossing.log crossings || status=1; \
	python3 tests/selftest/expect_pass.py $(CHECK_SELFTEST)/scan_spare.log clocks '[1-9][0-9]* of them spare flops' \
	  flops_on_chains '[1-9][0-9]* spare flops exempted by name, 0 of them on a chain' \
	  group_sizes '[1-9][0-9]* spare flops counted' || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_spare_renamed.log flops_on_chains || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_spare_chained.log flops_on_chains || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_exempt_unnamed.log flops_on_chains || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_scan_out_bypass.log scan_out_gates || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_shift_or.log scan_shift || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_long_chain.log flush_length || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_gate_scan_mode.log gate_scan_enable || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_gate_ungated.log gate_scan_enable || status=1; \
	python3 tests/selftest/expect_fail.py scan $(CHECK_SELFTEST)/scan_gate_flops.log gate_scan_enable || status=1; \
	python3 tests/selftest/expect_pass.py $(CHECK_SELFTEST)/scan_gate_gated.log \
	  gate_scan_enable '\([1-9][0-9]* AND-type with inverted scan_en, [1-9][0-9]* NOR-type with scan_en\), 0 in neither form' || status=1; \
	python3 tests/selftest/expect_fail.py scan_sim $(SELFTEST_SHIFT)/logs/scan_sim.log $(SELFTEST_CHAIN) || status=1; \
	python3 tests/selftest/expect_fail.py reset_check $(SELFTEST_RESET)/logs/xcheck.log || status=1; \
	exit $$status

# SCAN ENABLE SETTLE SELF-TEST
# The settle search of the stagger check needs the final database, whose
# scan_en tree is built, so it runs with the layout self-test and not in
# check-selftest, which CI runs on the stitched design. A macro clock gate
# whose ENA takes scan_en through an AND2 behind a slow chain must fail at
# every corner. The same gate without the chain must pass at SS, the corner
# of least margin.
.PHONY: check-settle-selftest
check-layout-selftest: check-settle-selftest

check-settle-selftest: $(LAYOUT_DB)
	@mkdir -p $(LAYOUT_SELFTEST)
	$(call bad_database,settle_enable)
	$(call bad_database,settle_gated)
	for corner in $(STAGGER_CORNERS); do \
	  CORNER=$$corner CHECK_ODB=$(LAYOUT_SELFTEST)/bad_settle_enable.odb CHECK_SPEF=$(LAYOUT_SELFTEST)/bad_settle_enable.spef \
	    $(OPENROAD) scripts/check_stagger.tcl > $(LAYOUT_SELFTEST)/check_settle_enable_$$corner.log 2>&1 || true; \
	done
	CORNER=ss CHECK_ODB=$(LAYOUT_SELFTEST)/bad_settle_gated.odb CHECK_SPEF=$(LAYOUT_SELFTEST)/bad_settle_gated.spef \
	  $(OPENROAD) scripts/check_stagger.tcl > $(LAYOUT_SELFTEST)/check_settle_gated_ss.log 2>&1 || true
	status=0; \
	for corner in $(STAGGER_CORNERS); do \
	  python3 tests/layout/expect_fail.py $(LAYOUT_SELFTEST)/check_settle_enable_$$corner.log \
	    scan_enable_settle_$$corner || status=1; \
	done; \
	python3 tests/selftest/expect_pass.py $(LAYOUT_SELFTEST)/check_settle_gated_ss.log \
	  scan_enable_settle_ss ' [1-9][0-9]* clock gate ENA ' || status=1; \
	exit $$status
