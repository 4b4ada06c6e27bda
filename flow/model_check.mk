# Stoat-IMG timing models against flat timing

# Arc shifted in the demonstration, and the shift in ns
# The shift is twenty times the setup tolerance of the judge.
MODEL_CHECK_ALTERED := cor_valid setup_rising rise_constraint
MODEL_CHECK_ALTERED_KEY := setup:clk_core:cor_valid:rise
MODEL_CHECK_SHIFT := 0.100

.PHONY: $(addprefix models-compare-,$(VIEWS_REVISIONS))

# Compare the models of one revision with its flat timing
# $(1) is the revision, $(2) its routed build directory.
define model_check_revision
MODEL_TABLES_$(1) := $(foreach corner,$(VIEWS_CORNERS),\
  $(VIEWS_DIR)/work/$(1)/compare/flat_$(corner).txt $(VIEWS_DIR)/work/$(1)/compare/model_$(corner).txt)

# Time the routed block flat, one corner a session
$(VIEWS_DIR)/work/$(1)/compare/flat_%.txt: $(VIEWS_DIR)/work/$(1)/model.sdc $(VIEWS_DIR)/work/$(1)/views.stamp
	@mkdir -p $$(@D)
	$$(call views_session,$(1) $$* flat timing for the model,$(VIEWS_DIR)/work/$(1)/logs/compare_flat_$$*.log, \
	  env VIEW_SIDE=flat VIEW_CORNER=$$* VIEW_DATABASE=$(2)/6_final.odb VIEW_SDC=$(VIEWS_DIR)/work/$(1)/model.sdc \
	  VIEW_SPEF=$(2)/6_final_$$*.spef VIEW_OUTPUT=$$@ $(VIEWS_OPENROAD) scripts/views/compare_models.tcl)

# Time the routed block flat with the sign-off's derate
$(VIEWS_DIR)/work/$(1)/compare/derated_%.txt: $(VIEWS_DIR)/work/$(1)/model.sdc $(VIEWS_DIR)/work/$(1)/views.stamp
	@mkdir -p $$(@D)
	$$(call views_session,$(1) $$* derated flat timing,$(VIEWS_DIR)/work/$(1)/logs/compare_derated_$$*.log, \
	  env VIEW_SIDE=derated VIEW_CORNER=$$* VIEW_DATABASE=$(2)/6_final.odb VIEW_SDC=$(VIEWS_DIR)/work/$(1)/model.sdc \
	  VIEW_SPEF=$(2)/6_final_$$*.spef VIEW_OUTPUT=$$@ $(VIEWS_OPENROAD) scripts/views/compare_models.tcl)

# Time each model in a wrapper
$(VIEWS_DIR)/work/$(1)/compare/model_%.txt: $(VIEWS_DIR)/$(1)/$(DESIGN)_%.lib $(VIEWS_DIR)/work/$(1)/model.sdc
	@mkdir -p $$(@D)
	$$(call views_session,$(1) $$* model timing,$(VIEWS_DIR)/work/$(1)/logs/compare_model_$$*.log, \
	  env VIEW_SIDE=model VIEW_CORNER=$$* VIEW_MODEL=$$< VIEW_SDC=$(VIEWS_DIR)/work/$(1)/model.sdc \
	  VIEW_OUTPUT=$$@ $(VIEWS_STA) scripts/views/compare_models.tcl)

# Show that the judge catches one altered arc
# The altered copy stays in the work folder, and the step runs whenever the
# comparison below does.
$(VIEWS_DIR)/work/$(1)/models_compare_demo: $$(MODEL_TABLES_$(1)) $(VIEWS_DIR)/$(1)/$(DESIGN)_slow.lib
	@rm -rf $(VIEWS_DIR)/work/$(1)/compare/altered
	@mkdir -p $(VIEWS_DIR)/work/$(1)/compare/altered
	python3 scripts/views/compare_models.py alter $(VIEWS_DIR)/$(1)/$(DESIGN)_slow.lib \
	  $(VIEWS_DIR)/work/$(1)/compare/altered/$(DESIGN)_slow.lib \
	  --pin $(word 1,$(MODEL_CHECK_ALTERED)) --timing-type $(word 2,$(MODEL_CHECK_ALTERED)) \
	  --table $(word 3,$(MODEL_CHECK_ALTERED)) --add $(MODEL_CHECK_SHIFT)
	$$(call views_session,$(1) altered model timing,$(VIEWS_DIR)/work/$(1)/logs/compare_altered.log, \
	  env VIEW_SIDE=model VIEW_CORNER=slow VIEW_MODEL=$(VIEWS_DIR)/work/$(1)/compare/altered/$(DESIGN)_slow.lib \
	  VIEW_SDC=$(VIEWS_DIR)/work/$(1)/model.sdc VIEW_OUTPUT=$(VIEWS_DIR)/work/$(1)/compare/altered/model_slow.txt \
	  $(VIEWS_STA) scripts/views/compare_models.tcl)
	@if python3 scripts/views/compare_models.py judge $(VIEWS_DIR)/work/$(1)/compare/flat_slow.txt \
	  $(VIEWS_DIR)/work/$(1)/compare/altered/model_slow.txt \
	  --expect-failure $(MODEL_CHECK_ALTERED_KEY) > $$@.part; then \
	  cat $$@.part; mv $$@.part $$@; \
	else \
	  cat $$@.part; echo "views: FAIL $(1) altered model, the judge does not catch exactly $(MODEL_CHECK_ALTERED_KEY)"; exit 1; \
	fi

# Judge every arc at every corner
$(VIEWS_DIR)/work/$(1)/models_compare: $$(MODEL_TABLES_$(1)) $(VIEWS_DIR)/work/$(1)/models_compare_demo
	@if python3 scripts/views/compare_models.py judge $$(MODEL_TABLES_$(1)) > $$@.part; then \
	  cat $$@.part; mv $$@.part $$@; \
	else \
	  cat $$@.part; echo "views: FAIL $(1) timing models differ from flat timing"; exit 1; \
	fi

# Report what the derate adds to each arc class
# The models carry no derate, so the chip adds these margins to the arcs.
$(VIEWS_DIR)/work/$(1)/models_margins: $(foreach corner,$(VIEWS_CORNERS),\
  $(VIEWS_DIR)/work/$(1)/compare/derated_$(corner).txt $(VIEWS_DIR)/work/$(1)/compare/model_$(corner).txt)
	python3 scripts/views/compare_models.py margins $$@.part $$^
	@mv $$@.part $$@

models-compare-$(1): $(VIEWS_DIR)/work/$(1)/models_compare $(VIEWS_DIR)/work/$(1)/models_margins
endef

$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call model_check_revision,$(revision),$(VIEWS_SOURCE_$(revision)))))
