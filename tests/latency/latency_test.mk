# TAG LATENCY AND PHY RATE
# The latency bench runs its two modes on one Verilator build in LATENCY_OUT.
# The tag latency bound is checked for every payload of 1 to 1,000 bytes, and
# the rate buffer guarantee with a framer at the PHY rate. LATENCY_SOURCE
# names another tree (design.json, rtl and macros) to run the same bench on.
.PHONY: latency-test

LATENCY_OUT ?= $(BUILD)/latency
LATENCY_SOURCE ?= .
PHY_TEST_ARGS ?=

# Both modes run even when the first fails
latency-test:
	@command -v verilator > /dev/null || { echo "latency_test: FAIL verilator is not installed"; exit 1; }
	status=0; \
	LATENCY_SOURCE=$(LATENCY_SOURCE) tests/latency/run.sh $(LATENCY_OUT) +mode=latency || status=1; \
	LATENCY_SOURCE=$(LATENCY_SOURCE) tests/latency/run.sh $(LATENCY_OUT) +mode=phy $(PHY_TEST_ARGS) || status=1; \
	exit $$status
