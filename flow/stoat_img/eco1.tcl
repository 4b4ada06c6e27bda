# Stoat-IMG round half to even
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/stoat_img/setup.tcl
source $::env(FLOW_DIR)/stoat_img/extract.tcl
source $::env(FLOW_DIR)/stoat_img/eco_steps.tcl

set stage eco1
set start $::env(ECO_START)
file mkdir $build_dir/logs
open_start $start
set block [ord::get_db_block]
set before [timing_figures ${stage}_start]
report_corner_slack ${stage}_start
set cells_start [cell_states]
set nets_start [net_pins]

# Start the incremental global route ahead of any change
# A net that is made before this gets no route guide, and the detailed router
# then leaves it unrouted without a word.
global_route -start_incremental

# Find the rounder's input registers and the loads of their low bits
set plan $build_dir/${stage}_plan.txt
set liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
exec openroad -python -no_splash $::env(FLOW_DIR)/stoat_img/rounding_points.py find $start $liberty $plan >@stdout 2>@1

set registers [dict create]
set loads [dict create]
set stream [open $plan]
while {[gets $stream line] >= 0} {
  set rest [lassign [split $line " "] kind]
  switch $kind {
    shift {
      dict set registers "shift [lindex $rest 0]" [lrange $rest 1 end]
    }
    sticky {
      dict set registers "[lindex $rest 0] sticky" [lrange $rest 1 end]
    }
    bit {
      dict set registers "[lindex $rest 0] [lindex $rest 1]" [lrange $rest 2 end]
    }
    load {
      dict lappend loads "[lindex $rest 0] [lindex $rest 1]" [lrange $rest 2 end]
    }
  }
}
close $stream

# Return the net on a register's inverted output, made if it is free
proc inverted_output {register} {
  lassign $register name true_net inverted_net
  if {$inverted_net ne "-"} {
    return $inverted_net
  }
  set net [odb::dbNet_create [ord::get_db_block] ${name}_inverted]
  [[[ord::get_db_block] findInst $name] findITerm Q_N] connect $net
  return [$net getName]
}

# Copy each inverted shift bit for the new gates
# The true shift bits reach the rounder through a deep buffer tree and start
# its slowest paths, which any new load there would slow down. The new gates
# take the shift registers' inverted outputs instead, which drive only the scan
# path, through one new buffer each in the middle of the rounder.
set insts {}
dict for {key pins} $loads {
  foreach load $pins {
    lappend insts [$block findInst [lindex $load 0]]
  }
}
lassign [centre_of $insts] x y
foreach bit {0 1} {
  add_cell eco1_shift_$bit sg13g2_buf_4 $x $y \
    [list A [inverted_output [dict get $registers "shift $bit"]] X eco1_shift_inverted_$bit]
}

# Gate the half bit of each component with the tie rule
# No net of the netlist carries the half bit alone, so each of the three bits
# that can be the half bit (bit s for the shift s, with 3 taken as 2) is
# cleared on its way into the rounder when it is the half bit and neither the
# sticky bit nor the kept LSB (bit s+1) is set. The rounder then adds the
# increment of round half to even, and a bit that is not the half bit at the
# current shift passes unchanged.
set new_cells {eco1_shift_0 eco1_shift_1}
for {set c 0} {$c < 8} {incr c} {
  set insts {}
  foreach bit {0 1 2} {
    foreach load [dict get $loads "$c $bit"] {
      lappend insts [$block findInst [lindex $load 0]]
    }
  }
  lassign [centre_of $insts] x y
  set sticky_inverted [inverted_output [dict get $registers "$c sticky"]]
  set bits {}
  set bits_inverted {}
  foreach bit {0 1 2 3} {
    lappend bits [lindex [dict get $registers "$c $bit"] 1]
    lappend bits_inverted [inverted_output [dict get $registers "$c $bit"]]
  }

  # Round the tie up only with the sticky bit or an odd LSB
  add_cell eco1_tie_${c}_0 sg13g2_nand2_1 $x $y \
    [list A $sticky_inverted B [lindex $bits_inverted 1] Y eco1_round_up_${c}_0]
  add_cell eco1_tie_${c}_1 sg13g2_nand3b_1 $x $y \
    [list A_N eco1_shift_inverted_0 B $sticky_inverted C [lindex $bits_inverted 2] Y eco1_round_up_${c}_1]
  add_cell eco1_tie_${c}_2 sg13g2_nand3b_1 $x $y \
    [list A_N eco1_shift_inverted_1 B $sticky_inverted C [lindex $bits_inverted 3] Y eco1_round_up_${c}_2]

  # Gate the bits and move the rounder's loads behind the gates
  foreach bit {0 1 2} {
    add_cell eco1_half_${c}_$bit sg13g2_and2_2 $x $y \
      [list A [lindex $bits $bit] B eco1_round_up_${c}_$bit X eco1_half_bit_${c}_$bit]
    foreach load [dict get $loads "$c $bit"] {
      move_pin {*}$load eco1_half_bit_${c}_$bit
    }
    lappend new_cells eco1_tie_${c}_$bit eco1_half_${c}_$bit
  }
}
puts "eco: [llength $new_cells] cells added to the rounder"

# Check the edit against the start by simulation
# The start, with each half bit cleared where the new rule rounds down, must
# give every register, clock gate, SRAM and port the inputs that the edit gives.
save_stage ${stage}_edit
exec openroad -python -no_splash $::env(FLOW_DIR)/stoat_img/rounding_points.py check $start $liberty \
  $build_dir/${stage}_edit.odb >@stdout 2>@1
file delete $build_dir/${stage}_edit.odb

# Repair, place and route the change
repair_change [changed_cells $cells_start [cell_states]] [changed_nets $cells_start $nets_start]
set rerouted [route_change ${stage}_route $cells_start $nets_start]
extract_change ${stage}_route
set routed [timing_figures ${stage}_route]

# Repair again what the extracted wires show
# The second round starts from the routed state, so that only its own changes
# are placed and routed again.
if {[llength [new_misses $before $routed]] > 0} {
  set cells_round [cell_states]
  set nets_round [net_pins]
  global_route -start_incremental
  repair_change [changed_cells $cells_start $cells_round] [changed_nets $cells_start $nets_start]
  set rerouted [lsort -unique [concat $rerouted [route_change ${stage}_repair $cells_round $nets_round]]]
  extract_change ${stage}_repair
}

# Finish and report
finish_change
set after [timing_figures ${stage}_final]
report_change $stage $cells_start $rerouted $before $after [new_misses $before $after]
