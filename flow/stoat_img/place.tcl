# Stoat-IMG placement
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/stoat_img/setup.tcl

open_stage 2_floorplan
apply_settings

# Split the tie cells and buffer the ports
set tie_library [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 5 $tie_library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 $tie_library/sg13g2_tiehi/L_HI
buffer_ports

# Place globally for timing
set density 0.55
global_placement -density $density -timing_driven -pad_left 1 -pad_right 1

# Place each SRAM's capture registers beside its data outputs
# Every A_DOUT pin that drives one register alone gets that register in one of
# the two rows next to the SRAM's pin edge, straight across from the pin, so
# that each read net is one short wire ahead of the repair. This follows global
# placement, because registers fixed at the pins before it drew the read logic
# into the channels and cost the engine 0.7 ns of slack (run place-05).
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / $micron}]
set site_width [expr {[$site getWidth] / $micron}]
set core [$block getCoreArea]
set halo_y [[odb::dbDoubleProperty_find $block stoat_halo_y] getValue]

# Take out the buffers that the placer's own repair put between an SRAM output
# and its one register, since the register now stands at the pin
set chain_buffers {}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set chain {}
    for {set depth 0} {$depth < 4} {incr depth} {
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        break
      }
      set buffer [[lindex $loads 0] getInst]
      lappend chain [$buffer getName]
      set net [[$buffer findITerm X] getNet]
    }
    if {[llength $chain] > 0 && [llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $scan_flop} {
      lappend chain_buffers {*}$chain
    }
  }
}
puts "place: [llength $chain_buffers] buffers between SRAM outputs and their registers"
if {[llength $chain_buffers] > 0} {
  remove_buffers {*}$chain_buffers
}

foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set box [$sram getBBox]
  set targets {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ne $scan_flop} {
      continue
    }
    lassign [centre $iterm] x y
    lappend targets [list [[lindex $loads 0] getInst] $x $y]
  }
  if {[llength $targets] == 0} {
    continue
  }
  set targets [lsort -real -index 1 $targets]
  set faces_down [expr {abs([lindex $targets 0 2] - [$box yMin] / $micron) < abs([lindex $targets 0 2] - [$box yMax] / $micron)}]
  if {$faces_down} {
    set first_row [expr {[$box yMin] / $micron - $halo_y - $row_height}]
    set step [expr {-$row_height}]
  } else {
    set first_row [expr {[$box yMax] / $micron + $halo_y}]
    set step $row_height
  }
  set row_ends {-1e30 -1e30}
  set index 0
  foreach target $targets {
    lassign $target inst x y
    set row [expr {$index % 2}]
    set width [expr {[[$inst getMaster] getWidth] / $micron}]
    set left [expr {max($x - $width / 2, [lindex $row_ends $row])}]
    set left [expr {[$core xMin] / $micron + ceil(($left - [$core xMin] / $micron) / $site_width - 1e-6) * $site_width}]
    set bottom [expr {$first_row + $row * $step}]
    set bottom [expr {[$core yMin] / $micron + round(($bottom - [$core yMin] / $micron) / $row_height) * $row_height}]
    $inst setLocation [expr {round($left * $micron)}] [expr {round($bottom * $micron)}]
    $inst setPlacementStatus PLACED
    lset row_ends $row [expr {$left + $width}]
    incr index
  }
  puts [format "place: %d capture registers beside %s" [llength $targets] [$sram getName]]
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair setup paths before legalization
repair_setup

# Cap the density of the rounder
# Each rounder cell keeps two free sites on either side through legalization, which
# holds the rounder below about 60% and leaves room beside it for the rounding change.
# The global placer reads no padding of single instances, so it is set here only.
set rounder_cells [get_cells -quiet u_engine.u_rounder.*]
if {[llength $rounder_cells] == 0} {
  error "place: no cells of u_engine.u_rounder"
}
set_placement_padding -instances $rounder_cells -left 2 -right 2

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage 3_place
report_timing_summary 3_place
report_cells 3_place
report_rounder 3_place

# Estimate congestion from a global route
set file [open_report 3_place congestion "3_place: global route on the placed cells"]
tee -file $file -append [list global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $report_dir/3_place_congestion.rpt]

report_detours 3_place

# Render the congestion map of that route
file mkdir $build_dir/images
save_image -width 1200 -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Layers/TopMetal1 false} $build_dir/images/3_place_congestion.png
