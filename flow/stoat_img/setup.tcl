# Stoat-IMG libraries and settings
set design stoat_img
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(NUM_THREADS)

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
foreach sram $srams {
  lappend lef_files $sram_dir/lef/$sram.lef
}

# Read Liberty for every corner
define_corners slow typ fast
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
dict for {corner names} $corner_files {
  lassign $names cell_lib sram_suffix
  read_liberty -corner $corner $platform_dir/lib/$cell_lib.lib
  foreach sram $srams {
    read_liberty -corner $corner $sram_dir/lib/${sram}_$sram_suffix.lib
  }
}

# Cells kept out of mapping and repair
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_dfrbpq_* sg13g2_sdfrbpq_* sg13g2_sdfrbp_2 sg13g2_sdfbbp_1
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
}
set scan_flop sg13g2_sdfrbp_1

# Antenna diode
set diode_cell sg13g2_antennanp

# Fill cells, without decap
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

# Routing layers
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set supply_pin_layer TopMetal1

# Global routing capacity held back on each layer
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
