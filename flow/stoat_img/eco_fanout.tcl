# Stoat-IMG fanout limit after the last antenna repair
# The antenna repair of the closing round puts a diode on a net without
# looking at its fanout: on rebuild-03 it made scan_enable_buffer_1_46 drive
# 8 gates and a diode, one over Liberty's limit of 8. A net over the limit
# keeps its diodes and nearest gates and gives the rest to a buffer at their
# centre, and only the changed nets are routed again. No timing repair runs
# here.
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/stoat_img/setup.tcl
source $::env(FLOW_DIR)/stoat_img/extract.tcl
source $::env(FLOW_DIR)/stoat_img/eco_steps.tcl
source $::env(FLOW_DIR)/stoat_img/clock_steps.tcl

set fanout_input 5_5_eco
set fanout_stage 5_6_eco
open_stage $fanout_input
set ::clock_tree_built 1
apply_settings
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set cells_before [cell_states]
set nets_before [net_pins]
global_route -start_incremental

set fanout_limit 8
# A clock leaf over the limit gives all its registers to a buffer beside them
# In run rebuild-04 (first build), the antenna repair of the closing round put
# diodes on clock_leaf_split_net26393, which drove 7 registers of the FIFO's
# synchronizers. Splitting it by distance, as a data net is split, gave 5 of
# them a buf_4 of their own and 0.64 ns more clock at the slow corner, so that
# hold between clk_fmt registers failed by 0.294 ns (0.082 ns at the fast
# corner). A leaf split as the repeater stage splits its leaves moves every
# register of the leaf by the same buffer step, and its diodes are taken out.
set leaf_splits [split_diode_leaves $fanout_limit]
set split_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set loads {}
  set diodes 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] eq $diode_cell} {
      incr diodes
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] + $diodes <= $fanout_limit} {
    continue
  }
  # The net keeps its diodes, the buffer and its nearest gates, and room for
  # one more diode, which the antenna repair of the new routes may add: a
  # split that kept 7 gates and the buffer got a diode again (9 loads).
  lassign [centre [[$net getFirstOutput] getInst]] driver_x driver_y
  set ranked [lsort -real -index 0 [lmap load $loads {
    lassign [centre [$load getInst]] x y
    list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $load $x $y
  }]]
  set far [lrange $ranked [expr {max(1, $fanout_limit - 2 - $diodes)}] end]
  set xs [lmap item $far {lindex $item 2}]
  set ys [lmap item $far {lindex $item 3}]
  set names [lmap item $far {
    string cat [[[lindex $item 1] getInst] getName] / [[[lindex $item 1] getMTerm] getName]
  }]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [find_pins $names] \
    -location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] \
    -buffer_name eco_fanout_close -net_name eco_fanout_close_net]
  if {[$net getSigType] eq "CLOCK"} {
    [[[$block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
  }
  puts "eco: [$net getName] had [llength $loads] loads, [llength $far] moved to [get_full_name $buffer]"
  incr split_count
}
puts "eco: $split_count nets split for fanout, $leaf_splits clock leaves split beside their registers"

set rerouted [route_change $fanout_stage $cells_before $nets_before]
save_stage $fanout_stage
report_cells $fanout_stage
