# SPARE CELLS
# Free and used spares of each kind, the farthest standard cell from a free
# spare of each kind and the spare area, on the final database unless
# SPARE_DB names another
.PHONY: spare-report spare-report-selftest

SPARE_DB ?= $(BUILD)/6_final.odb
SPARE_DISTANCE_UM ?= 25
SPARE_SELFTEST ?= $(BUILD)/spare_selftest
SPARE_BAD_KINDS := cluster used name bare

spare-report: $(SPARE_DB)
	@mkdir -p $(LOGS)
	@rm -f $(LOGS)/spare_report.log $(BUILD)/reports/spare_report.txt
	SPARE_DB=$< SPARE_DISTANCE_UM=$(SPARE_DISTANCE_UM) $(OPENROAD) scripts/spare_report.tcl > $(LOGS)/spare_report.log 2>&1 || true
	@grep -E '^(spare_report: |check spare_)' $(LOGS)/spare_report.log || true
	python3 scripts/own_checks.py --prefix layout $(LOGS)/spare_report.log signoff/pending

# SELF-TEST
# Each bad copy is reported in a build folder of its own, to keep the report
# of the good database. Which kinds go past the bound once a cluster is
# deleted or used up depends on the database, so any kind failing by
# distance will do.
spare-report-selftest: $(SPARE_DB)
	rm -rf $(SPARE_SELFTEST)
	@mkdir -p $(SPARE_SELFTEST)
	for kind in $(SPARE_BAD_KINDS); do \
	  GOOD_ODB=$< BAD_KIND=$$kind BAD_ODB=$(SPARE_SELFTEST)/bad_$$kind.odb $(OPENROAD) tests/selftest/bad_spares.tcl \
	    > $(SPARE_SELFTEST)/bad_$$kind.log 2>&1 || { tail -n 5 $(SPARE_SELFTEST)/bad_$$kind.log; exit 1; }; \
	  grep '^bad_database:' $(SPARE_SELFTEST)/bad_$$kind.log; \
	  BUILD_DIR=$(SPARE_SELFTEST)/$$kind SPARE_DB=$(SPARE_SELFTEST)/bad_$$kind.odb SPARE_DISTANCE_UM=$(SPARE_DISTANCE_UM) \
	    $(OPENROAD) scripts/spare_report.tcl > $(SPARE_SELFTEST)/report_$$kind.log 2>&1 || true; \
	done
	status=0; \
	for kind in cluster used; do \
	  distance=$$(sed -n 's/^check \(spare_[a-z0-9]*\): FAIL \(farthest cell .*\)$$/selftest: \1 fails as it should: \2/p' \
	    $(SPARE_SELFTEST)/report_$$kind.log); \
	  if [ -n "$$distance" ]; then echo "$$distance"; \
	  else echo "selftest: FAIL no kind fails by distance in $(SPARE_SELFTEST)/report_$$kind.log"; status=1; fi; \
	done; \
	python3 tests/layout/expect_fail.py $(SPARE_SELFTEST)/report_name.log spare_names || status=1; \
	python3 tests/layout/expect_fail.py $(SPARE_SELFTEST)/report_bare.log spare_area || status=1; \
	exit $$status
