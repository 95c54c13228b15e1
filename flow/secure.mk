# SECURE TEST ENTRY
# Every sequence runs twice on the netlist, with complementary key sets in the
# same slots, and the judge compares the two runs' scan_out streams and
# outputs and searches the unloads for key material. Parts run in parallel,
# SECURE_JOBS at a time, after a Verilator build of SECURE_JOBS jobs.
.PHONY: secure-test secure-faults

SECURE_NETLIST ?= $(BUILD)/3_stitch.v
SECURE_CHAINS ?= $(BUILD)/$(DESIGN)_scan_chains.txt
SECURE_OUT ?= $(BUILD)/secure_sim
SECURE_PARTS ?= 1 2 3 4 5 6 7
SECURE_JOBS ?= $(THREADS)
SECURE_TIMEOUT ?= 1200

secure-test: $(SECURE_NETLIST) $(SECURE_CHAINS)
	@command -v verilator > /dev/null || { echo "secure_test: FAIL verilator is not installed"; exit 1; }
	python3 tests/secure/run.py --netlist $(SECURE_NETLIST) --chains $(SECURE_CHAINS) --out $(SECURE_OUT) \
	  --parts "$(SECURE_PARTS)" --jobs $(SECURE_JOBS) --timeout $(SECURE_TIMEOUT)

# Each fault of tests/secure/faults is planted in a copy of the netlist, and
# some part must fail a check that the clean netlist passes
SECURE_FAULTS ?= a b c d e f

secure-faults: $(SECURE_NETLIST) $(SECURE_CHAINS)
	@command -v verilator > /dev/null || { echo "secure_fault: FAIL verilator is not installed"; exit 1; }
	python3 tests/secure/faults/check.py --netlist $(SECURE_NETLIST) --chains $(SECURE_CHAINS) \
	  --out $(SECURE_OUT)/faults --faults "$(SECURE_FAULTS)" --jobs $(SECURE_JOBS) --timeout $(SECURE_TIMEOUT)
