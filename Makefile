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

.PHONY: all synth floorplan place scan cts route finish feed-points signoff images check-floorplan signoff-early signoff-ci test-model test-checks test-cases xcheck scan-shift-test ci clean FORCE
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

# Scan stitching by placement
$(BUILD_DIR)/3_scan.stamp: $(BUILD_DIR)/3_place.odb FORCE
	$(call write_stamp,$< $(FLOW_DIR)/stoat_img/scan.tcl $(STAGE_SCRIPTS) $(SDC_FILE),$(SDC_FILE))

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/3_scan.stamp
	$(call run_stage,3_scan,$(OPENROAD) $(FLOW_DIR)/stoat_img/scan.tcl)

scan: $(BUILD_DIR)/3_scan.odb

# Clock tree and timing repair
$(BUILD_DIR)/4_cts.stamp: $(BUILD_DIR)/3_scan.odb FORCE
	$(call write_stamp,$< $(FLOW_DIR)/stoat_img/cts.tcl $(STAGE_SCRIPTS) $(SDC_FILE) scripts/clock_report.tcl,$(SDC_FILE))

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.stamp
	$(call run_stage,4_cts,$(OPENROAD) $(FLOW_DIR)/stoat_img/cts.tcl)
	-CLOCK_ODB=$@ $(OPENROAD) -threads 4 scripts/clock_report.tcl > $(REPORT_DIR)/4_cts_clock.txt 2>&1
	@grep 'clock report: \(FAIL\|pass\)' $(REPORT_DIR)/4_cts_clock.txt || true

cts: $(BUILD_DIR)/4_cts.odb

# Global routing, repair and antennas
$(BUILD_DIR)/5_1_global.stamp: $(BUILD_DIR)/4_cts.odb FORCE
	$(call write_stamp,$< $(FLOW_DIR)/stoat_img/global_route.tcl $(STAGE_SCRIPTS) $(SDC_FILE),$(SDC_FILE))

$(BUILD_DIR)/5_1_global.odb: $(BUILD_DIR)/5_1_global.stamp
	$(call run_stage,5_1_global,$(OPENROAD) $(FLOW_DIR)/stoat_img/global_route.tcl)

# Detailed routing
$(BUILD_DIR)/5_route.stamp: $(BUILD_DIR)/5_1_global.odb FORCE
	$(call write_stamp,$< $(FLOW_DIR)/stoat_img/route.tcl $(STAGE_SCRIPTS) $(SDC_FILE),$(SDC_FILE))

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_route.stamp
	$(call run_stage,5_route,$(OPENROAD) $(FLOW_DIR)/stoat_img/route.tcl)

# Scripted ECO on the routed database, in two rounds
# The second round repairs what the first one's new routes gave away.
ECO_SCRIPTS := $(FLOW_DIR)/stoat_img/eco.tcl $(FLOW_DIR)/stoat_img/extract.tcl $(FLOW_DIR)/stoat_img/spef.tcl

$(BUILD_DIR)/5_2_eco.stamp: $(BUILD_DIR)/5_route.odb FORCE
	$(call write_stamp,$< $(ECO_SCRIPTS) $(STAGE_SCRIPTS) $(SDC_FILE),$(SDC_FILE))

$(BUILD_DIR)/5_2_eco.odb: $(BUILD_DIR)/5_2_eco.stamp
	$(call run_stage,5_2_eco,env ECO_INPUT=5_route ECO_OUTPUT=5_2_eco $(OPENROAD) $(FLOW_DIR)/stoat_img/eco.tcl)

$(BUILD_DIR)/5_3_eco.stamp: $(BUILD_DIR)/5_2_eco.odb FORCE
	$(call write_stamp,$< $(ECO_SCRIPTS) $(STAGE_SCRIPTS) $(SDC_FILE),$(SDC_FILE))

$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/5_3_eco.stamp
	$(call run_stage,5_3_eco,env ECO_INPUT=5_2_eco ECO_OUTPUT=5_3_eco $(OPENROAD) $(FLOW_DIR)/stoat_img/eco.tcl)

# Repeaters half way along detoured nets
$(BUILD_DIR)/5_4_eco.stamp: $(BUILD_DIR)/5_3_eco.odb FORCE
	$(call write_stamp,$< $(FLOW_DIR)/stoat_img/eco_detours.tcl $(FLOW_DIR)/stoat_img/clock_steps.tcl $(FLOW_DIR)/stoat_img/route_points.py $(ECO_SCRIPTS) $(STAGE_SCRIPTS) $(SDC_FILE),$(SDC_FILE))

$(BUILD_DIR)/5_4_eco.odb: $(BUILD_DIR)/5_4_eco.stamp
	$(call run_stage,5_4_eco,$(OPENROAD) $(FLOW_DIR)/stoat_img/eco_detours.tcl)

# Closing round: setup and hold on the extracted wires of the repeater stage
$(BUILD_DIR)/5_5_eco.stamp: $(BUILD_DIR)/5_4_eco.odb FORCE
	$(call write_stamp,$< $(FLOW_DIR)/stoat_img/eco_close.tcl $(FLOW_DIR)/stoat_img/eco_steps.tcl $(ECO_SCRIPTS) $(STAGE_SCRIPTS) $(SDC_FILE),$(SDC_FILE))

$(BUILD_DIR)/5_5_eco.odb: $(BUILD_DIR)/5_5_eco.stamp
	$(call run_stage,5_5_eco,env ECO_START=$(BUILD_DIR)/5_4_eco.odb $(OPENROAD) $(FLOW_DIR)/stoat_img/eco_close.tcl)

# Fanout limit after the closing round's antenna repair
$(BUILD_DIR)/5_6_eco.stamp: $(BUILD_DIR)/5_5_eco.odb FORCE
	$(call write_stamp,$< $(FLOW_DIR)/stoat_img/eco_fanout.tcl $(FLOW_DIR)/stoat_img/eco_steps.tcl $(FLOW_DIR)/stoat_img/clock_steps.tcl $(STAGE_SCRIPTS) $(SDC_FILE),$(SDC_FILE))

$(BUILD_DIR)/5_6_eco.odb: $(BUILD_DIR)/5_6_eco.stamp
	$(call run_stage,5_6_eco,$(OPENROAD) $(FLOW_DIR)/stoat_img/eco_fanout.tcl)

# Repeater half way along the clock trunk
$(BUILD_DIR)/5_7_eco.stamp: $(BUILD_DIR)/5_6_eco.odb FORCE
	$(call write_stamp,$< $(FLOW_DIR)/stoat_img/eco_trunk.tcl $(FLOW_DIR)/stoat_img/eco_steps.tcl $(FLOW_DIR)/stoat_img/clock_steps.tcl $(ECO_SCRIPTS) $(STAGE_SCRIPTS) $(SDC_FILE),$(SDC_FILE))

$(BUILD_DIR)/5_7_eco.odb: $(BUILD_DIR)/5_7_eco.stamp
	$(call run_stage,5_7_eco,$(OPENROAD) $(FLOW_DIR)/stoat_img/eco_trunk.tcl)

route: $(BUILD_DIR)/5_7_eco.odb

# Fill, final views and GDS
$(BUILD_DIR)/6_final.stamp: $(BUILD_DIR)/5_7_eco.odb FORCE
	$(call write_stamp,$< $(FLOW_DIR)/stoat_img/finish.tcl $(FLOW_DIR)/stoat_img/extract.tcl $(FLOW_DIR)/stoat_img/gds.py $(STAGE_SCRIPTS) $(SDC_FILE),$(SDC_FILE))

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.stamp
	$(call run_stage,6_final,$(OPENROAD) $(FLOW_DIR)/stoat_img/finish.tcl)
	@mkdir -p $(IMAGE_DIR)
	LAYOUT_DB=$@ IMAGE_DIR=$(IMAGE_DIR) $(OPENROAD) scripts/layout_png.tcl > $(LOG_DIR)/6_image.log 2>&1

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb
	$(call run_stage,6_gds,klayout -zz -r $(FLOW_DIR)/stoat_img/gds.py \
	  -rd design_def=$(BUILD_DIR)/6_final.def -rd gds_out=$@.part \
	  -rd platform=$(FLOW_HOME)/platforms/ihp-sg13g2 -rd sram_gds=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds)
	@mv $@.part $@

finish: $(BUILD_DIR)/6_final.gds

# Supply feed points for the drop analysis, from the floorplan's straps
feed-points: $(BUILD_DIR)/2_floorplan.odb
	openroad -python -no_splash scripts/feed_points.py $< signoff/$(DESIGN).power.toml

# Sign-off of every revision and the project's own checks
# Every check runs, and the target fails at the end if any of them failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv, SIGNOFF_ARGS=--release runs
# the release bars. The two can't go in one run: the tool compares a release
# with the record and stops with SIGNOFF ERROR, so record first. Each revision's sign-off starts once its layout and views
# are built, so that with make -j3 the base is signed off while the late
# changes are still being made. Each revision's failures are written to its
# status file, and the signoff target fails at the end on any of them.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 6
SIGNOFF_REVISIONS := base eco1 eco2
SIGNOFF_CONFIG_base := $(SIGNOFF_CONFIG)
SIGNOFF_CONFIG_eco1 := signoff/$(DESIGN)_eco1.toml
SIGNOFF_CONFIG_eco2 := signoff/$(DESIGN)_eco2.toml
SIGNOFF_BUILD_base := $(BUILD_DIR)
SIGNOFF_BUILD_eco1 := build/$(DESIGN)_eco1
SIGNOFF_BUILD_eco2 := build/$(DESIGN)_eco2
SIGNOFF_NEEDS_base := $(BUILD_DIR)/6_final.gds
SIGNOFF_NEEDS_eco1 := eco1-layout eco1-src build/$(DESIGN)_eco1/design.json
SIGNOFF_NEEDS_eco2 := eco2-layout eco2-src build/$(DESIGN)_eco2/design.json
SIGNOFF_STATUS := build/signoff_status
XCHECK_REPLACE_base :=
XCHECK_REPLACE_eco1 = $$(for file in build/$(DESIGN)_eco1/src/rtl/*.sv; do echo --replace $$file; done)
XCHECK_REPLACE_eco2 = $$(for file in build/$(DESIGN)_eco2/src/rtl/*.sv; do echo --replace $$file; done)
.PHONY: $(addprefix signoff-,$(SIGNOFF_REVISIONS))

# One revision: signoff run, the scan shift through every chain, the clock
# report, the trunk rule read back, the four-state checks of the netlist and the RTL, the floorplan and
# scan rules, and current density on the sign-off's drop analysis, with the
# output of each in the revision's status folder
define signoff_revision
signoff-$(1): $$(SIGNOFF_NEEDS_$(1)) views-$(1)
	@mkdir -p $(SIGNOFF_STATUS)/$(1)
	@failed=""; \
	echo "signoff: signoff run $$(SIGNOFF_CONFIG_$(1)) started, log in $(SIGNOFF_STATUS)/$(1)/signoff.log"; \
	start=$$$$(date +%s); \
	signoff run $$(SIGNOFF_CONFIG_$(1)) -j $$(SIGNOFF_JOBS) $$(SIGNOFF_ARGS) > $(SIGNOFF_STATUS)/$(1)/signoff.log 2>&1 \
	  || failed="$$$$failed $(1):signoff"; \
	echo "signoff: $(1) signoff run $$$$(( $$$$(date +%s) - start )) s: $$$$(tail -n 1 $(SIGNOFF_STATUS)/$(1)/signoff.log)"; \
	echo "signoff: scan shift on $$(SIGNOFF_BUILD_$(1))/6_final.v"; \
	scripts/scan_shift.sh $$(SIGNOFF_BUILD_$(1))/6_final.v > $(SIGNOFF_STATUS)/$(1)/scan_shift.log 2>&1 \
	  || failed="$$$$failed $(1):scan-shift"; \
	tail -n 3 $(SIGNOFF_STATUS)/$(1)/scan_shift.log; \
	echo "signoff: clock report on $$(SIGNOFF_BUILD_$(1))/6_final.odb"; \
	CLOCK_ODB=$$(SIGNOFF_BUILD_$(1))/6_final.odb CLOCK_SPEF_SLOW=$$(SIGNOFF_BUILD_$(1))/6_final_slow.spef \
	  CLOCK_SPEF_TYP=$$(SIGNOFF_BUILD_$(1))/6_final_typ.spef CLOCK_SPEF_FAST=$$(SIGNOFF_BUILD_$(1))/6_final_fast.spef \
	  $$(OPENROAD) -threads 4 scripts/clock_report.tcl > $(SIGNOFF_STATUS)/$(1)/clock_report.log 2>&1 \
	  || failed="$$$$failed $(1):clock-report"; \
	grep 'clock report: \(pass\|FAIL\)' $(SIGNOFF_STATUS)/$(1)/clock_report.log || true; \
	echo "signoff: trunk rule on $$(SIGNOFF_BUILD_$(1))/6_final.odb"; \
	$$(MAKE) --no-print-directory trunk-rule-$(1) TRUNK_DATABASE_$(1)=$$(SIGNOFF_BUILD_$(1))/6_final.odb \
	  > $(SIGNOFF_STATUS)/$(1)/trunk_rule.log 2>&1 || failed="$$$$failed $(1):trunk-rule"; \
	$$(MAKE) --no-print-directory trunk-rule-demo TRUNK_DEMO_DATABASE=$$(SIGNOFF_BUILD_$(1))/6_final.odb \
	  TRUNK_RULE_DIR=build/trunk_rule/demo_$(1) >> $(SIGNOFF_STATUS)/$(1)/trunk_rule.log 2>&1 \
	  || failed="$$$$failed $(1):trunk-rule-demo"; \
	grep '^trunk rule: \(PASS\|FAIL\|the check fails\)' $(SIGNOFF_STATUS)/$(1)/trunk_rule.log || true; \
	echo "signoff: four-state check of the $(1) netlist"; \
	XCHECK_BUILD=build/xcheck/$(1)_netlist scripts/xcheck.sh --netlist $$(SIGNOFF_BUILD_$(1))/6_final.v \
	  > $(SIGNOFF_STATUS)/$(1)/xcheck_netlist.log 2>&1 || failed="$$$$failed $(1):xcheck-netlist"; \
	tail -n 1 $(SIGNOFF_STATUS)/$(1)/xcheck_netlist.log; \
	echo "signoff: four-state check of the $(1) RTL"; \
	XCHECK_BUILD=build/xcheck/$(1)_rtl scripts/xcheck.sh $$(XCHECK_REPLACE_$(1)) \
	  > $(SIGNOFF_STATUS)/$(1)/xcheck_rtl.log 2>&1 || failed="$$$$failed $(1):xcheck"; \
	tail -n 1 $(SIGNOFF_STATUS)/$(1)/xcheck_rtl.log; \
	echo "signoff: floorplan and scan rules on the $(1) layout"; \
	openroad -python -no_splash -exit scripts/check_floorplan.py --final $$(SIGNOFF_BUILD_$(1))/6_final.odb \
	  > $(SIGNOFF_STATUS)/$(1)/check_floorplan.log 2>&1 || failed="$$$$failed $(1):check-floorplan"; \
	tail -n 1 $(SIGNOFF_STATUS)/$(1)/check_floorplan.log; \
	echo "signoff: current density of the $(1) supply grid and clock nets"; \
	$$(MAKE) --no-print-directory current-density-$(1) > $(SIGNOFF_STATUS)/$(1)/current_density.log 2>&1 \
	  || failed="$$$$failed $(1):current-density"; \
	grep -E '^current density: ($(1) (supply|clock) check|FAIL $(1):|$(1) PASS)' $(SIGNOFF_STATUS)/$(1)/current_density.log || true; \
	echo "$$$$failed" > $(SIGNOFF_STATUS)/$(1)/failed; \
	echo "signoff: $(1) done, failed:$$$${failed:- none}"
endef
$(foreach revision,$(SIGNOFF_REVISIONS),$(eval $(call signoff_revision,$(revision))))

signoff: $(addprefix signoff-,$(SIGNOFF_REVISIONS)) views
	@failed="$$(cat $(addsuffix /failed,$(addprefix $(SIGNOFF_STATUS)/,$(SIGNOFF_REVISIONS))))"; \
	echo "signoff: floorplan and scan rules of the base stages"; \
	$(MAKE) --no-print-directory check-floorplan || failed="$$failed base:check-floorplan-stages"; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  echo "signoff: $$revision: $$(tail -n 1 $(SIGNOFF_STATUS)/$$revision/signoff.log)"; \
	done; \
	failed="$$(echo $$failed)"; \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi; \
	echo "signoff: the project's own checks passed; only SIGNOFF PASS above signs a revision off"

# Layout picture
images: $(BUILD_DIR)/3_place.odb
	@mkdir -p $(IMAGE_DIR)
	LAYOUT_DB=$< IMAGE_DIR=$(IMAGE_DIR) $(OPENROAD) scripts/layout_png.tcl

# Floorplan and scan rules
check-floorplan: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/3_place.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py $(BUILD_DIR) $(FLOW_DIR)/stoat_img/setup.tcl

# Sign-off steps that CI runs
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

signoff-early: $(BUILD_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $<

# Reference model tests
test-model:
	python3 -m pytest -q model

# View, current density and power report checks on made-up inputs, and the kit's limits
test-checks:
	python3 -m pytest -q tests/views tests/test_current_density.py tests/test_power_report.py
	python3 scripts/current_density.py limits $(CURRENT_LIMITS)

# Committed test cases against the generator
test-cases:
	python3 model/make_cases.py --check

# Four-state run of the RTL, no control output unknown after reset
xcheck:
	scripts/xcheck.sh

# Scan tracer and shift simulation on their own small netlist
scan-shift-test:
	scripts/scan_shift.sh tests/scan/stoat_img_chains.v

ci: test-model test-checks test-cases xcheck scan-shift-test signoff-ci eco1-contrast eco2-contrast place check-floorplan signoff-early

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# Late changes and hand-off views
-include eco/eco.mk flow/eco.mk flow/views.mk flow/model_check.mk flow/antenna.mk flow/current_density.mk flow/power_report.mk flow/trunk_rule.mk
