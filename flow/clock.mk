# CLOCK NETWORK REPORT
# Stage delays of each group's clock, clock and data slew, the worst setup
# endpoints and the power split, on the final database unless NETWORK_DB and
# NETWORK_SPEF name others. The activity and the power figure come from a
# sign-off run of the same database. Shift mode runs first, in a session of
# its own, since the sign-off SDC helper takes one mode per session.
.PHONY: clock-report

NETWORK_DB ?= $(BUILD)/6_final.odb
NETWORK_SPEF ?= $(BUILD)/6_final.spef
NETWORK_ACTIVITY ?= build/signoff/$(DESIGN)/activity/activity.tcl
NETWORK_SIGNOFF ?= build/signoff/$(DESIGN)/report.json
NETWORK_RUN = NETWORK_DB=$(NETWORK_DB) NETWORK_SPEF=$(NETWORK_SPEF) NETWORK_ACTIVITY=$(NETWORK_ACTIVITY) \
  NETWORK_SIGNOFF=$(NETWORK_SIGNOFF) $(OPENROAD) scripts/clock_network.tcl

clock-report: $(NETWORK_DB) $(NETWORK_SPEF)
	@mkdir -p $(LOGS)
	@rm -f $(LOGS)/clock_network.log $(BUILD)/reports/clock_network.txt $(BUILD)/reports/clock_network.rst
	NETWORK_MODE=shift $(NETWORK_RUN) > $(LOGS)/clock_network_shift.log 2>&1 \
	  || echo "clock_network: FAIL shift session, openroad exited with $$?" >> $(LOGS)/clock_network_shift.log
	@grep '^clock_network: ' $(LOGS)/clock_network_shift.log || true
	@grep -q '^clock_network: shift mode wrote ' $(LOGS)/clock_network_shift.log \
	  && ! grep -q '^clock_network: FAIL' $(LOGS)/clock_network_shift.log \
	  || { echo "clock_network: FAIL, see $(LOGS)/clock_network_shift.log"; exit 1; }
	NETWORK_MODE=func $(NETWORK_RUN) > $(LOGS)/clock_network.log 2>&1 \
	  || echo "clock_network: FAIL func session, openroad exited with $$?" >> $(LOGS)/clock_network.log
	@grep '^clock_network: ' $(LOGS)/clock_network.log || true
	@grep -q '^clock_network: wrote ' $(LOGS)/clock_network.log && ! grep -q '^clock_network: FAIL' $(LOGS)/clock_network.log \
	  || { echo "clock_network: FAIL, see $(LOGS)/clock_network.log"; exit 1; }

# SCAN_EN SLEW
# The worst slews at SS on the scan_en tree, on the final database with
# sign-off's SS parasitics unless SCAN_EN_DB and SCAN_EN_SPEF name others
.PHONY: scan-en-slew
SCAN_EN_DB ?= $(BUILD)/6_final.odb
SCAN_EN_SPEF ?= build/signoff/$(DESIGN)/parasitics/SS.spef

scan-en-slew: $(SCAN_EN_DB)
	@mkdir -p $(LOGS) $(BUILD)/reports
	SCAN_EN_DB=$< SCAN_EN_SPEF=$(SCAN_EN_SPEF) $(OPENROAD) scripts/scan_en_slew.tcl > $(LOGS)/scan_en_slew.log 2>&1 \
	  || { grep -E '^(scan_en_slew|\[ERROR|Error)' $(LOGS)/scan_en_slew.log; exit 1; }
	grep '^scan_en_slew' $(LOGS)/scan_en_slew.log | tee $(BUILD)/reports/scan_en_slew.txt
