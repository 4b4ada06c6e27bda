# Stoat-IMG hand-off views

VIEWS_DIR ?= build/views
VIEWS_SOURCE_base ?= build/stoat_img
VIEWS_SOURCE_eco1 ?= build/stoat_img_eco1
VIEWS_SOURCE_eco2 ?= build/stoat_img_eco2
VIEWS_REVISIONS := base eco1 eco2
VIEWS_CORNERS := slow typ fast
VIEWS_THREADS ?= 4
VIEWS_OPENROAD := openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_STA := sta -no_splash -exit
VIEWS_SCRIPTS := flow/views.mk $(sort $(wildcard scripts/views/*.tcl scripts/views/*.py))
# The mode constraints source the sign-off's clock arrival procedures, so
# those count among the views' inputs.
VIEWS_SDC_INPUTS := constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc /opt/signoff/sdc.tcl

.PHONY: views $(addprefix views-,$(VIEWS_REVISIONS))

# Compare every revision's pins with the base's
# The late changes keep the floorplan, so a revision whose pins differ from
# the base's can't replace it at the chip.
views: $(addprefix views-,$(VIEWS_REVISIONS))
	@for revision in $(filter-out base,$(VIEWS_REVISIONS)); do \
	  if cmp -s $(VIEWS_DIR)/base/$(DESIGN)_pins.csv $(VIEWS_DIR)/$$revision/$(DESIGN)_pins.csv; then \
	    echo "views: $$revision has the base's pins and supply straps"; \
	  else \
	    diff $(VIEWS_DIR)/base/$(DESIGN)_pins.csv $(VIEWS_DIR)/$$revision/$(DESIGN)_pins.csv | head -n 20 || true; \
	    echo "views: FAIL $$revision's pins differ from the base's"; exit 1; \
	  fi; \
	done

# Stamp a revision's views by content
# The stamp is written as the flow's stage stamps are, but kept out of the
# revision's own build directory, which another make may be writing.
define views_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Run one tool session, log it and record its runtime
define views_session
	@echo "views: $(1) started"
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); \
	if $(3) > $(2) 2>&1; then \
	  grep -h '^views: \(PASS\|.* to .* ns$$\|.* constrained endpoints\|.* abstract pins\|.*worst .* slack\)' $(2) || true; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(dir $(2))runtime.txt; \
	else \
	  tail -n 30 $(2); echo "views: $(1) failed, log in $(2)"; exit 1; \
	fi
endef

# Build the views of one revision
# $(1) is the revision, $(2) its routed build directory.
define views_revision
VIEWS_INPUTS_$(1) := $(2)/6_final.gds $(2)/6_final.odb $(2)/6_final.def $(2)/6_final.v \
  $(foreach corner,$(VIEWS_CORNERS),$(2)/6_final_$(corner).spef)

# The netlist, the DEF and the wires are written by the stage that writes the
# database, so that with make -j they wait for it.
$(2)/6_final.def $(2)/6_final.v $(foreach corner,$(VIEWS_CORNERS),$(2)/6_final_$(corner).spef): $(2)/6_final.odb ;

$(VIEWS_DIR)/work/$(1)/views.stamp: $$(VIEWS_INPUTS_$(1)) FORCE
	$$(call views_stamp,$$(VIEWS_INPUTS_$(1)) $(VIEWS_SCRIPTS) $(VIEWS_SDC_INPUTS),$(VIEWS_CORNERS))

# Copy the layout and the wires
$(VIEWS_DIR)/$(1)/$(DESIGN).gds: $(VIEWS_DIR)/work/$(1)/views.stamp
	@mkdir -p $$(@D)
	cp $(2)/6_final.gds $$@.part
	@mv $$@.part $$@

$(VIEWS_DIR)/$(1)/$(DESIGN)_%.spef: $(VIEWS_DIR)/work/$(1)/views.stamp
	@mkdir -p $$(@D)
	cp $(2)/6_final_$$*.spef $$@.part
	@mv $$@.part $$@

# Write the abstract and the netlists
$(VIEWS_DIR)/$(1)/$(DESIGN).lef $(VIEWS_DIR)/$(1)/$(DESIGN).v $(VIEWS_DIR)/$(1)/$(DESIGN)_pg.v \
  $(VIEWS_DIR)/work/$(1)/ports.txt &: $(VIEWS_DIR)/work/$(1)/views.stamp
	@mkdir -p $(VIEWS_DIR)/$(1)
	$$(call views_session,$(1) abstract,$(VIEWS_DIR)/work/$(1)/logs/abstract.log, \
	  env VIEW_DATABASE=$(2)/6_final.odb VIEW_DIR=$(VIEWS_DIR)/$(1) VIEW_PORTS=$(VIEWS_DIR)/work/$(1)/ports.txt \
	  $(VIEWS_OPENROAD) scripts/views/abstract.tcl)

# Read the abstract back and list its pins
$(VIEWS_DIR)/$(1)/$(DESIGN)_pins.csv $(VIEWS_DIR)/work/$(1)/pins.rst &: \
  $(VIEWS_DIR)/$(1)/$(DESIGN).lef $(VIEWS_DIR)/work/$(1)/ports.txt
	$$(call views_session,$(1) abstract check,$(VIEWS_DIR)/work/$(1)/logs/check_abstract.log, \
	  env VIEW_LEF=$(VIEWS_DIR)/$(1)/$(DESIGN).lef VIEW_PORTS=$(VIEWS_DIR)/work/$(1)/ports.txt \
	  VIEW_PINS_CSV=$(VIEWS_DIR)/$(1)/$(DESIGN)_pins.csv VIEW_PINS_TABLE=$(VIEWS_DIR)/work/$(1)/pins.rst \
	  $(VIEWS_OPENROAD) scripts/views/check_abstract.tcl)

# Write each mode's constraints with every value resolved
# Sign-off holds scan_en and scan_mode low in the functional mode, and so do
# the written constraints.
$(VIEWS_DIR)/$(1)/$(DESIGN).func.sdc $(VIEWS_DIR)/work/$(1)/func.counts &: $(VIEWS_DIR)/work/$(1)/views.stamp
	@mkdir -p $(VIEWS_DIR)/$(1)
	$$(call views_session,$(1) func constraints,$(VIEWS_DIR)/work/$(1)/logs/sdc_func.log, \
	  env STOAT_TEST_PINS=held VIEW_SOURCE=$(2) VIEW_SDC=constraints/$(DESIGN).func.sdc \
	  VIEW_OUTPUT=$(VIEWS_DIR)/$(1)/$(DESIGN).func.sdc VIEW_COUNTS=$(VIEWS_DIR)/work/$(1)/func.counts \
	  $(VIEWS_OPENROAD) scripts/views/sdc.tcl)

$(VIEWS_DIR)/$(1)/$(DESIGN).shift.sdc $(VIEWS_DIR)/work/$(1)/shift.counts &: $(VIEWS_DIR)/work/$(1)/views.stamp
	@mkdir -p $(VIEWS_DIR)/$(1)
	$$(call views_session,$(1) shift constraints,$(VIEWS_DIR)/work/$(1)/logs/sdc_shift.log, \
	  env -u STOAT_TEST_PINS VIEW_SOURCE=$(2) VIEW_SDC=constraints/$(DESIGN).shift.sdc \
	  VIEW_OUTPUT=$(VIEWS_DIR)/$(1)/$(DESIGN).shift.sdc VIEW_COUNTS=$(VIEWS_DIR)/work/$(1)/shift.counts \
	  $(VIEWS_OPENROAD) scripts/views/sdc.tcl)

# Check that each mode's file stands alone
$(VIEWS_DIR)/work/$(1)/%.sdc_check: $(VIEWS_DIR)/$(1)/$(DESIGN).%.sdc $(VIEWS_DIR)/work/$(1)/%.counts \
  $(VIEWS_DIR)/$(1)/$(DESIGN).v
	python3 scripts/views/check_sdc.py $(VIEWS_DIR)/$(1)/$(DESIGN).$$*.sdc
	$$(call views_session,$(1) $$* constraints check,$(VIEWS_DIR)/work/$(1)/logs/check_sdc_$$*.log, \
	  env VIEW_SDC=$(VIEWS_DIR)/$(1)/$(DESIGN).$$*.sdc VIEW_NETLIST=$(VIEWS_DIR)/$(1)/$(DESIGN).v \
	  VIEW_SPEF=$(2)/6_final_slow.spef VIEW_COUNTS=$(VIEWS_DIR)/work/$(1)/$$*.counts VIEW_OUTPUT=$$@.part \
	  $(VIEWS_STA) scripts/views/check_sdc.tcl)
	@mv $$@.part $$@

# Write a timing model at each corner, each in a session of its own
$(VIEWS_DIR)/work/$(1)/model.sdc: $(VIEWS_DIR)/$(1)/$(DESIGN).func.sdc
	python3 scripts/views/check_sdc.py $$< --model $$@.part
	@mv $$@.part $$@

$(VIEWS_DIR)/$(1)/$(DESIGN)_%.lib: $(VIEWS_DIR)/work/$(1)/model.sdc $(VIEWS_DIR)/work/$(1)/views.stamp
	$$(call views_session,$(1) $$* timing model,$(VIEWS_DIR)/work/$(1)/logs/model_$$*.log, \
	  env VIEW_CORNER=$$* VIEW_DATABASE=$(2)/6_final.odb VIEW_SDC=$(VIEWS_DIR)/work/$(1)/model.sdc \
	  VIEW_SPEF=$(2)/6_final_$$*.spef VIEW_OUTPUT=$$@.part $(VIEWS_OPENROAD) scripts/views/model.tcl)
	@mv $$@.part $$@

# Read the models back and compare their corners
$(VIEWS_DIR)/work/$(1)/models_check: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(DESIGN)_$(corner).lib) \
  $(VIEWS_DIR)/work/$(1)/ports.txt
	$$(call views_session,$(1) timing model check,$(VIEWS_DIR)/work/$(1)/logs/check_models.log, \
	  env VIEW_PORTS=$(VIEWS_DIR)/work/$(1)/ports.txt VIEW_WORK_DIR=$(VIEWS_DIR)/work/$(1) \
	  VIEW_MODEL_SLOW=$(VIEWS_DIR)/$(1)/$(DESIGN)_slow.lib VIEW_MODEL_TYP=$(VIEWS_DIR)/$(1)/$(DESIGN)_typ.lib \
	  VIEW_MODEL_FAST=$(VIEWS_DIR)/$(1)/$(DESIGN)_fast.lib \
	  $(VIEWS_STA) scripts/views/check_models.tcl)
	@cp $(VIEWS_DIR)/work/$(1)/logs/check_models.log $$@

views-$(1): $(VIEWS_DIR)/$(1)/$(DESIGN).gds $(VIEWS_DIR)/$(1)/$(DESIGN).lef $(VIEWS_DIR)/$(1)/$(DESIGN).v \
  $(VIEWS_DIR)/$(1)/$(DESIGN)_pg.v $(VIEWS_DIR)/$(1)/$(DESIGN)_pins.csv \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(DESIGN)_$(corner).spef $(VIEWS_DIR)/$(1)/$(DESIGN)_$(corner).lib) \
  $(VIEWS_DIR)/work/$(1)/func.sdc_check $(VIEWS_DIR)/work/$(1)/shift.sdc_check $(VIEWS_DIR)/work/$(1)/models_check \
  $(VIEWS_DIR)/work/$(1)/models_compare $(VIEWS_DIR)/work/$(1)/models_margins \
  $(VIEWS_DIR)/work/$(1)/antenna_bad/failed_check
	@echo "views: $(1) from $(2) in $(VIEWS_DIR)/$(1)"
	@ls -l $(VIEWS_DIR)/$(1)
endef

$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call views_revision,$(revision),$(VIEWS_SOURCE_$(revision)))))
