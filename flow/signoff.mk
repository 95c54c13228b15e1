# SIGN-OFF
# make signoff builds the design to GDS, then runs the sign-off command whole
# in the background while every own check runs on the routed design. Each
# step runs even when an earlier one fails, and the target fails at the end if
# any step or the command failed.
.PHONY: signoff signoff-steps

FINAL_DB := $(BUILD)/6_final.odb

# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_LOG := $(LOGS)/signoff_steps.log

# Own checks on the routed design, by name and make goal
SIGNOFF_STEPS := \
  floorplan:check-floorplan@FLOORPLAN_DB=$(FINAL_DB)@CHECK_ROUTED=1@FLOORPLAN_PREFIX=routed \
  scan:check-scan@SCAN_DB=$(FINAL_DB) \
  chains:check-handoff-scan@SCAN_DB=$(FINAL_DB) \
  scan-sim:scan-sim@SCAN_DB=$(FINAL_DB)@SCAN_NETLIST=$(BUILD)/6_final.v \
  xcheck:xcheck \
  macro-shift:macro-shift@SCAN_DB=$(FINAL_DB) \
  secure:secure-test@SCAN_DB=$(FINAL_DB)@SECURE_NETLIST=$(BUILD)/6_final.v \
  layout:check-layout \
  stagger:check-stagger \
  clear:check-clear-timing \
  insertion:check-clock-insertion \
  pictures:place-pictures \
  ir-shift:check-ir-shift@SCAN_DB=$(FINAL_DB)@SCAN_NETLIST=$(BUILD)/6_final.v \
  sources:check-power-sources \
  spares:spare-report

# A revision adds checks of its own
SIGNOFF_EXTRA_STEPS ?=

signoff: $(FINAL_FILES)
	@mkdir -p $(LOGS)
	@: > $(SIGNOFF_LOG)
	@signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) > $(LOGS)/signoff_run.log 2>&1 & command=$$!; \
	failed=0; \
	for step in $(SIGNOFF_STEPS) $(SIGNOFF_EXTRA_STEPS); do \
	  name=$${step%%:*}; rest=$${step#*:}; goal=$${rest%%@*}; vars=$$(echo "$${rest#$$goal}" | tr '@' ' '); \
	  echo "== $$name: make $$goal $$vars"; \
	  if $(MAKE) --no-print-directory $$goal $$vars THREADS=$(THREADS); then \
	    echo "signoff: $$name: pass" >> $(SIGNOFF_LOG); \
	  else \
	    echo "signoff: $$name: FAIL" >> $(SIGNOFF_LOG); failed=1; \
	  fi; \
	done; \
	echo "== waiting for the sign-off command"; \
	wait $$command || true; \
	grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF|figures)' $(LOGS)/signoff_run.log || true; \
	verdict=$$(tail -n 1 $(LOGS)/signoff_run.log); \
	case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) echo "signoff: command: $$verdict" >> $(SIGNOFF_LOG);; \
	  *) echo "signoff: command: FAIL ($$verdict)" >> $(SIGNOFF_LOG); failed=1;; esac; \
	cat $(SIGNOFF_LOG); \
	if [ $$failed -ne 0 ]; then echo "signoff: FAIL, see $(SIGNOFF_LOG)"; exit 1; fi; \
	echo "signoff: every step passed or is listed as pending"
