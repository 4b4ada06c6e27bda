# Stoat-IMG clock trunk repeater
# The clock root beside the clk_core port drives the trunk to the clock centre
# alone: on the extracted wires of rebuild-03, 1.9 mm of wide trunk wire and
# 0.32 pF, 0.225 ns of wire delay at the slow corner, and a slew of 0.44 ns at
# the centre buffers' inputs, which made them take 0.32 ns on the way to every
# clk_core sink. A repeater half way along the trunk halves each wire's
# length and sharpens the centre's input slew. Every clk_core sink then
# arrives earlier by the same time, so the skew and the setup and hold of
# paths between registers stay as they are, and the port budgets, which the
# constraints count from the mean clock arrival, move with the tree.
#
# The repeater stands on the trunk's line of half length: every point whose
# Manhattan distances to the root and to the centre are each half of the
# root-to-centre distance, inside the box between them. Of those points it
# takes the one farthest from any SRAM and from the core's edge, so that the
# two new wires run in a channel and neither goes round a macro row.
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/stoat_img/setup.tcl
source $::env(FLOW_DIR)/stoat_img/extract.tcl
source $::env(FLOW_DIR)/stoat_img/eco_steps.tcl
source $::env(FLOW_DIR)/stoat_img/clock_steps.tcl

set trunk_input 5_6_eco
set trunk_stage 5_7_eco
set repeater_cell sg13g2_buf_16
set min_clearance 20.0
open_stage $trunk_input
set ::clock_tree_built 1
apply_settings
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set cells_before [cell_states]
set nets_before [net_pins]
global_route -start_incremental

# The trunk from the clock root to the centre
set root [$block findInst clock_root]
if {$root eq "NULL"} {
  error "eco: no clock_root buffer"
}
set trunk [[$root findITerm X] getNet]
set loads [load_names $trunk]
if {[llength $loads] == 0} {
  error "eco: [$trunk getName] has no loads"
}
foreach name $loads {
  if {![string match clock_centre* $name]} {
    error "eco: [$trunk getName] drives $name, not only the clock centre"
  }
}
set ndr [$trunk getNonDefaultRule]
if {$ndr eq "NULL"} {
  error "eco: [$trunk getName] has no wide-wire rule"
}
lassign [centre $root] root_x root_y
lassign [centre_of [lmap name $loads {$block findInst [lindex [split $name /] 0]}]] load_x load_y
set span_x [expr {abs($load_x - $root_x)}]
set span_y [expr {abs($load_y - $root_y)}]
set half [expr {($span_x + $span_y) / 2.0}]
set sign_x [expr {$load_x >= $root_x ? 1 : -1}]
set sign_y [expr {$load_y >= $root_y ? 1 : -1}]

# Distance from a point to the macros and the core's edge, in microns
set core [$block getCoreArea]
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
      [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
  }
}
proc clearance {x y} {
  global core micron keep_out
  set best [expr {min($x - [$core xMin] / $micron, [$core xMax] / $micron - $x,
                      $y - [$core yMin] / $micron, [$core yMax] / $micron - $y)}]
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
    set best [expr {min($best, hypot($dx, $dy))}]
  }
  return $best
}

# Walk the line of half length in 1 um steps
set chosen {}
for {set step_y 0} {$step_y <= min($span_y, $half)} {incr step_y} {
  set step_x [expr {$half - $step_y}]
  if {$step_x < 0 || $step_x > $span_x} {
    continue
  }
  set x [expr {$root_x + $sign_x * $step_x}]
  set y [expr {$root_y + $sign_y * $step_y}]
  set room [clearance $x $y]
  if {$chosen eq "" || $room > [lindex $chosen 0]} {
    set chosen [list $room $x $y]
  }
}
if {$chosen eq "" || [lindex $chosen 0] < $min_clearance} {
  error "eco: no point on the trunk's half-length line has $min_clearance um of room"
}
lassign $chosen room x y
puts [format "eco: trunk from %.0f %.0f to %.0f %.0f um, %.0f um long; repeater at %.0f %.0f um, %.0f um from any macro" \
  $root_x $root_y $load_x $load_y [expr {2 * $half}] $x $y $room]

# insert_buffer appends a number to the names that it is given
set repeater [insert_buffer -buffer_cell $repeater_cell -load_pins [find_pins $loads] -location [list $x $y] \
  -buffer_name clock_trunk_repeater -net_name clock_trunk_net]
set repeater [$block findInst [get_full_name $repeater]]
set repeated [[$repeater findITerm X] getNet]
$repeated setSigType CLOCK
$repeated setNonDefaultRule $ndr
puts "eco: [$repeater getName] drives [$repeated getName] to [llength $loads] centre buffers, rule [$ndr getName]"

set rerouted [route_change $trunk_stage $cells_before $nets_before]
extract_change $trunk_stage

# Report the trunk at every corner on the extracted wires
set file [open_report $trunk_stage trunk "$trunk_stage: clock trunk repeater, extracted wires"]
set stream [open $file a]
puts $stream [format "repeater %s (%s) at %.1f %.1f um" [$repeater getName] $repeater_cell {*}[centre $repeater]]
puts $stream "nets rerouted [llength $rerouted]: [lsort $rerouted]"
foreach scene [sta::scenes] {
  foreach pin [list clock_root/X [$repeater getName]/A [$repeater getName]/X {*}$loads] {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 4 [get_pins $pin]
    set text [sta::redirect_string_end]
    if {![regexp {\(clk_core \^\) r [0-9.-]+:([0-9.-]+)} $text -> arrival]} {
      error "eco: no rising clk_core arrival at $pin in $scene: [string trim $text]"
    }
    puts $stream [format "%-5s %-34s arrival %.3f ns" $scene $pin $arrival]
  }
}
close $stream
puts [exec cat $file]
tee -file $::report_dir/${trunk_stage}_electrical.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_corner_slack $trunk_stage
report_cells $trunk_stage
