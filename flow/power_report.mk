# Stoat-IMG workload power breakdown

POWER_REPORT_DIR ?= build/power_report
POWER_REVISIONS := base eco1 eco2
POWER_SIGNOFF_base ?= build/signoff/$(DESIGN)
POWER_SIGNOFF_eco1 ?= build/signoff/$(DESIGN)_eco1
POWER_SIGNOFF_eco2 ?= build/signoff/$(DESIGN)_eco2
POWER_THREADS ?= 4
POWER_OPENROAD := openroad -no_init -no_splash -exit -threads $(POWER_THREADS)

# POWER_SIGNOFF_DIR, where given, is the sign-off folder of the revision made
power_signoff = $(or $(POWER_SIGNOFF_DIR),$(POWER_SIGNOFF_$(1)))

.PHONY: test-power-report $(addprefix power-report-,$(POWER_REVISIONS))

# Check the report on made-up inputs, for CI
test-power-report:
	python3 -m pytest -q tests/test_power_report.py

# Report one revision
# $(1) is the revision and $(2) its sign-off folder, whose power table,
# activity and layout the report reads.
define power_report_revision
$(POWER_REPORT_DIR)/$(1)/dump.tsv: $(2)/layout/final.odb scripts/power_report_dump.tcl
	@echo "power report: $(1) dump started"
	@mkdir -p $$(@D)
	@if env POWER_ODB=$$< POWER_DUMP=$$@.part $(POWER_OPENROAD) scripts/power_report_dump.tcl > $$(@D)/dump.log 2>&1; then \
	  grep '^power report:' $$(@D)/dump.log; \
	else \
	  tail -n 20 $$(@D)/dump.log; echo "power report: FAIL $(1) dump, log in $$(@D)/dump.log"; exit 1; \
	fi
	@mv $$@.part $$@

$(POWER_REPORT_DIR)/$(1)/report.txt: $(POWER_REPORT_DIR)/$(1)/dump.tsv $(2)/power/instances.tsv \
  $(2)/activity/activity.tcl scripts/power_report.py
	@rm -f $$@
	@env POWER_INSTANCES=$(2)/power/instances.tsv POWER_DUMP=$$< POWER_ACTIVITY=$(2)/activity/activity.tcl \
	  POWER_REPORT=$$@.part python3 scripts/power_report.py
	@mv $$@.part $$@

power-report-$(1): $(POWER_REPORT_DIR)/$(1)/report.txt
endef

$(foreach revision,$(POWER_REVISIONS),$(eval $(call power_report_revision,$(revision),$(call power_signoff,$(revision)))))
