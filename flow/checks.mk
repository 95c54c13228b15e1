# LAYOUT CHECKS
# Hold-buffer area, SLVT share, the stagger between shift groups and the
# settling of scan_en, on the final database unless LAYOUT_DB and LAYOUT_SPEF
# name others
.PHONY: check-layout check-stagger check-layout-selftest

LAYOUT_DB ?= $(BUILD)/6_final.odb
LAYOUT_SPEF ?= $(BUILD)/6_final.spef
LAYOUT_SELFTEST ?= $(BUILD)/layout_selftest
STAGGER_CORNERS := ss ff tt

check-layout: $(LAYOUT_DB)
	@mkdir -p $(LOGS)
	CHECK_ODB=$< $(OPENROAD) scripts/check_layout.tcl > $(LOGS)/check_layout.log 2>&1 || true
	python3 scripts/own_checks.py --prefix layout $(LOGS)/check_layout.log signoff/pending

# One corner per session, because generated-clock latencies mix corners when
# several are loaded
check-stagger: $(LAYOUT_DB)
	@mkdir -p $(LOGS)
	for corner in $(STAGGER_CORNERS); do \
	  CORNER=$$corner CHECK_ODB=$< CHECK_SPEF=$(LAYOUT_SPEF) $(OPENROAD) scripts/check_stagger.tcl \
	    > $(LOGS)/check_stagger_$$corner.log 2>&1 || true; \
	done
	status=0; \
	for corner in $(STAGGER_CORNERS); do \
	  python3 scripts/own_checks.py --prefix layout $(LOGS)/check_stagger_$$corner.log signoff/pending || status=1; \
	done; \
	exit $$status

# CLOCK INSERTION
# Insertion delay of each shift group at SS, TT and FF on the routed design,
# a report with no limit, and the macros' clock lead at FF, which the
# specification bounds (check macro_lead). MACRO_LEAD_MIN and MACRO_LEAD_MAX
# move the bound for the self-test only.
.PHONY: check-clock-insertion

INSERTION_DB ?= $(BUILD)/6_final.odb
INSERTION_SPEF ?= $(BUILD)/6_final.spef

check-clock-insertion: $(INSERTION_DB) $(INSERTION_SPEF)
	@mkdir -p $(LOGS)
	CHECK_ODB=$(INSERTION_DB) CHECK_SPEF=$(INSERTION_SPEF) $(OPENROAD) scripts/clock_insertion.tcl \
	  > $(LOGS)/clock_insertion.log 2>&1 || echo "clock_insertion: FAIL openroad exited with $$?" >> $(LOGS)/clock_insertion.log
	@grep '^clock_insertion: ' $(LOGS)/clock_insertion.log || true
	@grep '^check macro_lead: ' $(LOGS)/clock_insertion.log || true
	@grep -q '^clock_insertion: wrote ' $(LOGS)/clock_insertion.log && ! grep -q '^clock_insertion: FAIL' $(LOGS)/clock_insertion.log \
	  || { echo "clock_insertion: FAIL, see $(LOGS)/clock_insertion.log"; exit 1; }
	@grep -q '^check macro_lead: ' $(LOGS)/clock_insertion.log || { echo "clock_insertion: FAIL no macro_lead result"; exit 1; }
	python3 scripts/own_checks.py --prefix clock $(LOGS)/clock_insertion.log signoff/pending

# PLACEMENT PICTURES
# Cells coloured by shift group and by RTL unit, and the clock network by
# shift group, from the final database unless PLACE_DB names another. The
# pictures take the stage number of the database (6_place_groups.png from
# 6_final.odb).
.PHONY: place-pictures

PLACE_DB ?= $(BUILD)/6_final.odb
PLACE_PREFIX = $(BUILD)/$(firstword $(subst _, ,$(notdir $(PLACE_DB))))_place

place-pictures: export QT_QPA_PLATFORM := offscreen
place-pictures: $(PLACE_DB)
	@mkdir -p $(LOGS)
	@rm -f $(PLACE_PREFIX)_groups.png $(PLACE_PREFIX)_units.png $(PLACE_PREFIX)_clock.png $(PLACE_PREFIX)_spares.png
	PLACE_DB=$< PLACE_PREFIX=$(PLACE_PREFIX) $(OPENROAD) -python scripts/place_pictures.py \
	  > $(LOGS)/place_pictures.log 2>&1 || { tail -n 5 $(LOGS)/place_pictures.log; exit 1; }
	@grep '^place_pictures: ' $(LOGS)/place_pictures.log
	@test -s $(PLACE_PREFIX)_groups.png && test -s $(PLACE_PREFIX)_units.png && test -s $(PLACE_PREFIX)_clock.png \
	  && test -s $(PLACE_PREFIX)_spares.png \
	  || { echo "place_pictures: FAIL, a picture is missing"; exit 1; }

# SELF-TEST
# Each check must fail on a database broken for it. A check that passes
# there, or fails without measuring, fails the target. The stagger and
# settle databases have rewired nets, so they come with their own estimated
# parasitics.
define bad_database
	GOOD_ODB=$< BAD_KIND=$(1) BAD_ODB=$(LAYOUT_SELFTEST)/bad_$(1).odb BAD_SPEF=$(LAYOUT_SELFTEST)/bad_$(1).spef \
	  $(OPENROAD) tests/layout/bad_database.tcl \
	  > $(LAYOUT_SELFTEST)/bad_$(1).log 2>&1 || { tail -n 5 $(LAYOUT_SELFTEST)/bad_$(1).log; exit 1; }
	@grep '^bad_database:' $(LAYOUT_SELFTEST)/bad_$(1).log
endef

check-layout-selftest: $(LAYOUT_DB)
	@mkdir -p $(LAYOUT_SELFTEST)
	$(call bad_database,slvt)
	$(call bad_database,hold)
	$(call bad_database,stagger)
	$(call bad_database,settle)
	CHECK_ODB=$(LAYOUT_SELFTEST)/bad_slvt.odb $(OPENROAD) scripts/check_layout.tcl \
	  > $(LAYOUT_SELFTEST)/check_slvt.log 2>&1 || true
	CHECK_ODB=$(LAYOUT_SELFTEST)/bad_hold.odb $(OPENROAD) scripts/check_layout.tcl \
	  > $(LAYOUT_SELFTEST)/check_hold.log 2>&1 || true
	for corner in $(STAGGER_CORNERS); do \
	  CORNER=$$corner CHECK_ODB=$(LAYOUT_SELFTEST)/bad_stagger.odb CHECK_SPEF=$(LAYOUT_SELFTEST)/bad_stagger.spef \
	    $(OPENROAD) scripts/check_stagger.tcl > $(LAYOUT_SELFTEST)/check_stagger_$$corner.log 2>&1 || true; \
	  CORNER=$$corner CHECK_ODB=$(LAYOUT_SELFTEST)/bad_settle.odb CHECK_SPEF=$(LAYOUT_SELFTEST)/bad_settle.spef \
	    $(OPENROAD) scripts/check_stagger.tcl > $(LAYOUT_SELFTEST)/check_settle_$$corner.log 2>&1 || true; \
	done
	status=0; \
	python3 tests/layout/expect_fail.py $(LAYOUT_SELFTEST)/check_slvt.log slvt_share || status=1; \
	python3 tests/layout/expect_fail.py $(LAYOUT_SELFTEST)/check_hold.log hold_buffers || status=1; \
	for corner in $(STAGGER_CORNERS); do \
	  python3 tests/layout/expect_fail.py $(LAYOUT_SELFTEST)/check_stagger_$$corner.log \
	    stagger_$${corner}_01 stagger_$${corner}_12 stagger_$${corner}_23 || status=1; \
	  python3 tests/layout/expect_fail.py $(LAYOUT_SELFTEST)/check_settle_$$corner.log \
	    scan_enable_settle_$$corner scan_mode_settle_$$corner || status=1; \
	done; \
	exit $$status

# CLEAR TIMING
# The secure entry's clear at SS and FF on the routed design, with capture's
# constraints and its done flag at 0. The self-test shortens the period so
# that the clear's paths must fail.
.PHONY: check-clear-timing check-clear-timing-selftest

CLEAR_CORNERS := ss ff

check-clear-timing: $(LAYOUT_DB)
	@mkdir -p $(LOGS)
	for corner in $(CLEAR_CORNERS); do \
	  CORNER=$$corner CHECK_ODB=$< CHECK_SPEF=$(LAYOUT_SPEF) $(OPENROAD) scripts/check_clear_timing.tcl \
	    > $(LOGS)/check_clear_timing_$$corner.log 2>&1 || true; \
	done
	status=0; \
	for corner in $(CLEAR_CORNERS); do \
	  grep '^clear_timing: ' $(LOGS)/check_clear_timing_$$corner.log || true; \
	  python3 scripts/own_checks.py --prefix layout $(LOGS)/check_clear_timing_$$corner.log signoff/pending || status=1; \
	done; \
	exit $$status

check-layout-selftest: check-clear-timing-selftest

check-clear-timing-selftest: $(LAYOUT_DB)
	@mkdir -p $(LAYOUT_SELFTEST)
	CORNER=ss CLEAR_PERIOD=100 CHECK_ODB=$< CHECK_SPEF=$(LAYOUT_SPEF) $(OPENROAD) scripts/check_clear_timing.tcl \
	  > $(LAYOUT_SELFTEST)/check_clear_short.log 2>&1 || true
	python3 tests/layout/expect_fail.py $(LAYOUT_SELFTEST)/check_clear_short.log clear_ss_macro_setup clear_ss_counter_setup
