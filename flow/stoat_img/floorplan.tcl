# Stoat-IMG floorplan
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/stoat_img/setup.tcl

open_netlist $build_dir/1_synth.v
apply_settings

# Replace flops by scan flops
# This must come before the power grid, because scan_replace fails on IHP once the grid exists.
scan_replace
set flops [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" *]
puts "scan: [llength $flops] flops, [llength [get_cells -quiet -filter "ref_name == $scan_flop" *]] of them $scan_flop"

# Sum cell and macro area
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core at 46% starting utilization and 1.5:1, long side east-west
set utilization 0.46
set aspect 1.5
set site [[[ord::get_db] findLib sg13g2_stdcell] findSite CoreSite]
set site_width [expr {[$site getWidth] / double($micron)}]
set row_height [expr {[$site getHeight] / double($micron)}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_target / $aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_height * $aspect / $site_width) * $site_width}]
puts [format "core: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

# Leave a margin for pin access, on the site grid in x and the row grid in y,
# in the same proportion as the core so that the outline keeps 1.5:1
set margin_y [expr {3 * $row_height}]
set margin_x [expr {round($margin_y * $aspect / $site_width) * $site_width}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
apply_layers

# Snap a point to the site grid in x and the row grid in y
proc snap_x {x} {
  global core_llx site_width
  return [expr {$core_llx + floor(($x - $core_llx) / $site_width + 1e-6) * $site_width}]
}
proc snap_y {y} {
  global core_lly row_height
  return [expr {$core_lly + floor(($y - $core_lly) / $row_height + 1e-6) * $row_height}]
}

# Find the banks and window tables
# Names in the database escape the brackets of generate blocks.
set banks [dict create]
set tables [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist" && [regexp {u_crossbar\.g_bank\\?\[(\d+)\\?\]\.} $name -> index]} {
    dict set banks $index $inst
  } elseif {$master eq "RM_IHPSG13_1P_256x16_c2_bm_bist" && [regexp {u_apodizer\.g_lane\\?\[(\d+)\\?\]\.} $name -> index]} {
    dict set tables $index $inst
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} || [lsort -integer [dict keys $tables]] ne {0 1}} {
  error "floorplan: expected banks 0 to 7 and window tables 0 and 1, found banks [dict keys $banks] and tables [dict keys $tables]"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($micron)}]
set bank_height [expr {[$bank_master getHeight] / double($micron)}]
set table_master [[dict get $tables 0] getMaster]
set table_width [expr {[$table_master getWidth] / double($micron)}]
set table_height [expr {[$table_master getHeight] / double($micron)}]

# Place a macro with its lower left corner at a snapped point
proc place_at {inst x y orientation} {
  global micron
  place_macro -macro_name [$inst getName] -location [list [snap_x $x] [snap_y $y]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro: %-40s %-3s at %8.2f %8.2f" [$inst getName] $orientation \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
}

# Set out the bank field
# Two columns of four banks stand near the east edge with the spine between them,
# and the west strip takes the rest of the width. Pins are on the south edge in R0,
# so rows 3 and 2 face channel P and rows 1 and 0 face channel Q. Banks 0 to 3
# (half 0, read together) line channel P and banks 4 to 7 (half 1) channel Q, so
# that each channel completes the first read-mux level of its own half and sends
# only two words to the spine. Wires between the channels and the middle band can
# only run upright beside the banks, because the banks block Metal2 to Metal4. The
# spine carries most of them, and a corridor at the east edge takes those of the
# east ends of the channels, which overflowed with the banks flush against that edge.
set spine 280.0
set east_corridor 60.0
set channel_p 240.0
set channel_q 240.0
set column_x [list \
  [expr {$core_urx - $east_corridor - 2 * $bank_width - $spine}] \
  [expr {$core_urx - $east_corridor - $bank_width}]]
set row_y [list \
  $core_lly \
  [expr {$core_lly + $bank_height + $channel_q}] \
  [expr {$core_ury - 2 * $bank_height - $channel_p}] \
  [expr {$core_ury - $bank_height}]]
set row_orientation {MX R0 MX R0}
set west_strip [expr {[lindex $column_x 0] - $core_llx}]
set middle_band [expr {[lindex $row_y 2] - [lindex $row_y 1] - $bank_height}]
puts [format "floorplan: west strip %.1f um, spine %.1f um, middle band %.1f um" $west_strip $spine $middle_band]
if {$west_strip < 300 || $middle_band < 2 * $table_height} {
  error "floorplan: core too small for the bank field"
}
dict for {index inst} $banks {
  set half [expr {$index / 4}]
  set column [expr {($index % 4) / 2}]
  set row [expr {$half == 0 ? 3 - $index % 2 : 1 - $index % 2}]
  place_at $inst [lindex $column_x $column] [lindex $row_y $row] [lindex $row_orientation $row]
}

# Set the window tables across the apodizer
# They stand against the west edge, centred on the middle band, with their pins
# facing the gap that holds the apodizer and the correlator pins.
set window_gap 140.0
set middle_y [expr {([lindex $row_y 1] + $bank_height + [lindex $row_y 2]) / 2}]
place_at [dict get $tables 0] $core_llx [expr {$middle_y + $window_gap / 2}] R0
place_at [dict get $tables 1] $core_llx [expr {$middle_y - $window_gap / 2 - $table_height}] MX

# Cut rows under the macros and their keep-outs
set halo_x 10.0
set halo_y 10.0
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
odb::dbDoubleProperty_create $block stoat_halo_x $halo_x
odb::dbDoubleProperty_create $block stoat_halo_y $halo_y

# Place the pins
# The correlator enters at the window gap, the formatter leaves at the middle of the
# east edge, clocks and resets come in at the southwest corner, and scan pins use the
# south edge of the west strip.
set cor_pins [get_ports {cor_valid cor_ready cor_data[*] cor_side[*]}]
set fmt_pins [get_ports {fmt_valid fmt_ready fmt_data[*] fmt_index[*] fmt_last}]
set corner_pins [get_ports {clk_core rst_core_n clk_fmt rst_fmt_n}]
set scan_pins [get_ports {scan_en scan_mode scan_in[*] scan_out[*]}]
set cor_span 120.0
set fmt_span 120.0
set_io_pin_constraint -pin_names $cor_pins \
  -region [format "left:%.2f-%.2f" [expr {$middle_y - $cor_span / 2}] [expr {$middle_y + $cor_span / 2}]]
set_io_pin_constraint -pin_names $fmt_pins \
  -region [format "right:%.2f-%.2f" [expr {$middle_y - $fmt_span / 2}] [expr {$middle_y + $fmt_span / 2}]]
set_io_pin_constraint -pin_names $corner_pins \
  -region [format "left:%.2f-%.2f" $core_lly [expr {$core_lly + 30}]]
set_io_pin_constraint -pin_names $scan_pins \
  -region [format "bottom:%.2f-%.2f" [expr {$core_llx + 40}] [expr {$core_llx + $west_strip - 40}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Build the power grid
source $::env(FLOW_DIR)/stoat_img/pdn.tcl

report_cells 2_floorplan
save_stage 2_floorplan
