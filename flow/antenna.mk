# Stoat-IMG abstract antenna check on a bad copy

ANTENNA_BAD_PIN ?= cor_data[12]

# Check a copy of the abstract without one input's gate area
# The copy's check must fail on that pin and on nothing else. The target runs
# on every make, so that the abstract check is seen to fail each time.
define antenna_revision
$(VIEWS_DIR)/work/$(1)/antenna_bad/failed_check: $(VIEWS_DIR)/$(1)/$(DESIGN).lef $(VIEWS_DIR)/work/$(1)/ports.txt FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	awk -v pin='$(ANTENNA_BAD_PIN)' '$$$$1 == "PIN" { name = $$$$2 } !(name == pin && $$$$1 == "ANTENNAGATEAREA")' \
	  $(VIEWS_DIR)/$(1)/$(DESIGN).lef > $$(@D)/$(DESIGN).lef
	@if [ $$$$(wc -l < $$(@D)/$(DESIGN).lef) -ne $$$$(( $$$$(wc -l < $(VIEWS_DIR)/$(1)/$(DESIGN).lef) - 1 )) ]; then \
	  echo "views: FAIL the copy of $(1)'s abstract does not lack exactly one line"; exit 1; \
	fi
	$$(call views_session,$(1) rejection of a bad abstract,$(VIEWS_DIR)/work/$(1)/logs/check_antenna_bad.log, \
	  ! env VIEW_LEF=$$(@D)/$(DESIGN).lef VIEW_PORTS=$(VIEWS_DIR)/work/$(1)/ports.txt \
	  VIEW_PINS_CSV=$$(@D)/$(DESIGN)_pins.csv VIEW_PINS_TABLE=$$(@D)/pins.rst \
	  $(VIEWS_OPENROAD) scripts/views/check_abstract.tcl)
	@grep -Fx 'views: input pin $(ANTENNA_BAD_PIN) has no ANTENNAGATEAREA' $(VIEWS_DIR)/work/$(1)/logs/check_antenna_bad.log
	@grep -Fx 'views: FAIL 0 lines not understood and 1 antenna figures missing or wrong in the pin sections' \
	  $(VIEWS_DIR)/work/$(1)/logs/check_antenna_bad.log > $$@
	@echo "views: $(1) abstract check fails as it must on the copy in $$(@D)"
endef

$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call antenna_revision,$(revision))))
