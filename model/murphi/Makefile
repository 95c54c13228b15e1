RUMUR ?= rumur
CC ?= cc
THREADS ?= 3
BUILD ?= $(abspath $(CURDIR)/../../build/murphi)

MESSAGES := $(CURDIR)/txsec_messages.m
PIPELINE := $(CURDIR)/txsec_pn_pipeline.m

# $(1) run name, $(2) model, $(3) sed edits of its constants, $(4) line the log must contain
define verify
	mkdir -p $(BUILD)
	sed $(3) $(2) > $(BUILD)/$(1).m
	$(RUMUR) --quiet --deadlock-detection stuck --threads $(THREADS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	timeout 300 $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || true
	@grep -E 'states, .* rules fired' $(BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*/$(1): /'
	@grep -q '$(4)' $(BUILD)/$(1).log || { echo "$(1): expected '$(4)'"; tail -30 $(BUILD)/$(1).log; exit 1; }
endef

.PHONY: model messages messages-stale-idle pn-pipeline pn-no-forward pn-no-bypass

model: messages messages-stale-idle pn-pipeline pn-no-forward pn-no-bypass

messages:
	$(call verify,messages,$(MESSAGES),-e '',No error found)

# Idle report taken without waiting for the last job push to reach the AES side
messages-stale-idle:
	$(call verify,messages_stale_idle,$(MESSAGES),-e 's/IDLE_AFTER_PUSH: true;/IDLE_AFTER_PUSH: false;/',unexpected install start)

pn-pipeline:
	$(call verify,pn_pipeline,$(PIPELINE),-e '',No error found)

# Back-to-back requests with only the bypass register
pn-no-forward:
	$(call verify,pn_no_forward,$(PIPELINE),-e 's/FORWARD_WRITE_STAGE: true;/FORWARD_WRITE_STAGE: false;/',slot read does not return the counter)

# Two cycles between requests without any bypass
pn-no-bypass:
	$(call verify,pn_no_bypass,$(PIPELINE),-e 's/GAP: 1;/GAP: 2;/' -e 's/FORWARD_WRITE_STAGE: true;/FORWARD_WRITE_STAGE: false;/' -e 's/BYPASS_CYCLES: 1;/BYPASS_CYCLES: 0;/',slot read does not return the counter)
