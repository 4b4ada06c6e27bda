# Stoat-IMG implementation flow

DESIGN := stoat_img
NUM_THREADS ?= 8
BUILD_DIR ?= build/$(DESIGN)
FLOW_DIR := flow
SDC_FILE ?= constraints/$(DESIGN).func.sdc
CLOCK_PERIOD_PS ?= 7500
RTL_FILES ?= rtl/stoat_pkg.sv $(filter-out rtl/stoat_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

LOG_DIR := $(BUILD_DIR)/logs
REPORT_DIR := $(BUILD_DIR)/reports
IMAGE_DIR := $(BUILD_DIR)/images
STAGE_SCRIPTS := $(FLOW_DIR)/stoat_img/setup.tcl $(wildcard $(FLOW_DIR)/lib/*.tcl)

export FLOW_DIR BUILD_DIR NUM_THREADS SDC_FILE CLOCK_PERIOD_PS RTL_FILES
export YOSYS_MAX_THREADS := $(NUM_THREADS)
export QT_QPA_PLATFORM := offscreen
# Yosys's ABC can hang on a long temporary path.
export TMPDIR := /tmp

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
OPENROAD := openroad -no_init -no_splash -exit

.PHONY: all synth floorplan place images check-floorplan signoff-early signoff-ci test-model test-cases xcheck scan-shift-test ci clean FORCE
.DELETE_ON_ERROR:

all: place

# Content stamps
# A stamp is rewritten only when the hash of its inputs or settings changes, so a
# stage reruns on a change of content and never on a mere change of date.
define write_stamp
	@mkdir -p $(@D) $(LOG_DIR) $(REPORT_DIR)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# Run one stage, log it and record its runtime
define run_stage
	@echo "stage: $(1) started"
	@start=$$(date +%s); \
	if $(2) > $(LOG_DIR)/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(REPORT_DIR)/runtime.txt; \
	else \
	  tail -n 40 $(LOG_DIR)/$(1).log; echo "stage: $(1) failed, log in $(LOG_DIR)/$(1).log"; exit 1; \
	fi
endef

# Synthesis
$(BUILD_DIR)/1_synth.stamp: FORCE
	$(call write_stamp,$(FLOW_DIR)/synth.tcl $(RTL_FILES),$(CLOCK_PERIOD_PS) $(RTL_FILES))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp
	$(call run_stage,1_synth,yosys -c $(FLOW_DIR)/synth.tcl)

synth: $(BUILD_DIR)/1_synth.v

# Floorplan, pins, scan replacement and power grid
$(BUILD_DIR)/2_floorplan.stamp: $(BUILD_DIR)/1_synth.v FORCE
	$(call write_stamp,$< $(FLOW_DIR)/stoat_img/floorplan.tcl $(FLOW_DIR)/stoat_img/pdn.tcl $(STAGE_SCRIPTS) $(SDC_FILE),$(SDC_FILE))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.stamp
	$(call run_stage,2_floorplan,$(OPENROAD) $(FLOW_DIR)/stoat_img/floorplan.tcl)

floorplan: $(BUILD_DIR)/2_floorplan.odb

# Placement
$(BUILD_DIR)/3_place.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call write_stamp,$< $(FLOW_DIR)/stoat_img/place.tcl $(STAGE_SCRIPTS) $(SDC_FILE),$(SDC_FILE))

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.stamp
	$(call run_stage,3_place,$(OPENROAD) $(FLOW_DIR)/stoat_img/place.tcl)

place: $(BUILD_DIR)/3_place.odb

# Clock tree, routing and finishing follow here as stages 4_cts, 5_route and
# 6_final, each from the database of the stage before.

# Layout picture
images: $(BUILD_DIR)/3_place.odb
	@mkdir -p $(IMAGE_DIR)
	LAYOUT_DB=$< IMAGE_DIR=$(IMAGE_DIR) $(OPENROAD) scripts/layout_png.tcl

# Floorplan and scan rules
check-floorplan: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/3_place.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py $(BUILD_DIR) $(FLOW_DIR)/stoat_img/setup.tcl

# Sign-off steps that CI runs
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

signoff-early: $(BUILD_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $<

# Reference model tests
test-model:
	python3 -m pytest -q model

# Committed test cases against the generator
test-cases:
	python3 model/make_cases.py --check

# Four-state run of the RTL, no control output unknown after reset
xcheck:
	scripts/xcheck.sh

# Scan tracer and shift simulation on their own small netlist
scan-shift-test:
	scripts/scan_shift.sh tests/scan/stoat_img_chains.v

ci: test-model test-cases xcheck scan-shift-test signoff-ci place check-floorplan signoff-early

clean:
	rm -rf $(BUILD_DIR)

FORCE:
