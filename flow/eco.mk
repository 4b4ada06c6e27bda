# Late changes on the routed database

# ECO_THREADS is set in eco/eco.mk, which make reads first (4 threads): a
# stage's routing repeats exactly only at the same thread count.
ECO_STEP_SCRIPTS := $(FLOW_DIR)/stoat_img/eco_steps.tcl $(FLOW_DIR)/stoat_img/extract.tcl \
  $(FLOW_DIR)/stoat_img/spef.tcl $(STAGE_SCRIPTS)
ECO_SCRIPTS_eco1 := $(FLOW_DIR)/stoat_img/eco1.tcl $(FLOW_DIR)/stoat_img/rounding_points.py
ECO_SCRIPTS_eco2 := $(FLOW_DIR)/stoat_img/eco2.tcl

.PHONY: eco1-layout eco2-layout

# One revision's layout, changed from the finished layout of the one before
# $(1) revision, $(2) start database without its suffix
# The logs and reports go to the revision's folder. The folder variables are
# private, so that a start that make builds first keeps its own folders.
define eco_layout
build/stoat_img_$(1)/6_final.stamp build/stoat_img_$(1)/6_final.odb build/stoat_img_$(1)/6_final.gds: \
  private LOG_DIR := build/stoat_img_$(1)/logs
build/stoat_img_$(1)/6_final.stamp build/stoat_img_$(1)/6_final.odb build/stoat_img_$(1)/6_final.gds: \
  private REPORT_DIR := build/stoat_img_$(1)/reports

# The stamp takes the start with its extracted wires, the scripts and the
# netlist of the patched RTL, which the layout is proved against.
build/stoat_img_$(1)/6_final.stamp: $(2).odb build/stoat_img_$(1)/1_synth.v FORCE
	$$(call write_stamp,$(2).odb $(2)_slow.spef $(2)_typ.spef $(2)_fast.spef build/stoat_img_$(1)/1_synth.v \
	  $$(ECO_SCRIPTS_$(1)) $$(ECO_STEP_SCRIPTS) $$(FLOW_DIR)/stoat_img/gds.py $$(SDC_FILE),$(2) $$(SDC_FILE))

build/stoat_img_$(1)/6_final.odb: build/stoat_img_$(1)/6_final.stamp
	$$(call run_stage,$(1),env BUILD_DIR=build/stoat_img_$(1) ECO_START=$(2).odb NUM_THREADS=$$(ECO_THREADS) \
	  $$(OPENROAD) -threads $$(ECO_THREADS) $$(FLOW_DIR)/stoat_img/$(1).tcl)

build/stoat_img_$(1)/6_final.gds: build/stoat_img_$(1)/6_final.odb
	$$(call run_stage,$(1)_gds,klayout -zz -r $$(FLOW_DIR)/stoat_img/gds.py \
	  -rd design_def=build/stoat_img_$(1)/6_final.def -rd gds_out=$$@.part \
	  -rd platform=$$(FLOW_HOME)/platforms/ihp-sg13g2 -rd sram_gds=$$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds)
	@mv $$@.part $$@

$(1)-layout: build/stoat_img_$(1)/6_final.gds
endef

$(eval $(call eco_layout,eco1,$(BUILD_DIR)/6_final))
$(eval $(call eco_layout,eco2,build/stoat_img_eco1/6_final))
