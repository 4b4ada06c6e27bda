# Stoat-IMG closing round on the routed database
# The repeater stage restructures the clock centre after its timing repairs,
# so the layout that it routes is first timed on extracted wires here. This
# round mends setup and hold on those wires and changes nothing in the tree:
# its nets are routed again only where a cell moved, was sized or was added.
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/stoat_img/setup.tcl
source $::env(FLOW_DIR)/stoat_img/extract.tcl
source $::env(FLOW_DIR)/stoat_img/eco_steps.tcl

set close_input 5_4_eco
set close_stage 5_5_eco
open_stage $close_input
set ::clock_tree_built 1
apply_settings
set_propagated_clock [all_clocks]

# Time the extracted wires
exec env EXTRACT_STAGE=$close_input openroad -no_init -no_splash -exit $::env(FLOW_DIR)/stoat_img/spef.tcl \
  > $build_dir/logs/${close_stage}_extract.log 2>@1
read_corners $close_input
report_corner_slack ${close_stage}_extracted
set before [timing_figures ${close_stage}_start]
set cells_before [cell_states]
set nets_before [net_pins]

# Pull buffers to the weak drivers of the failing paths
# On rebuild-03's repeater stage the worst paths ended in a single-drive
# gate that drove a long wire to a buffer beside its load (_55819_, an
# xnor2_1, drove 51 fF at 0.685 ns of slew into place15539 ahead of
# u_engine.y_im_q[69]). On every path within the margin of setup, a buffer
# that is the only load of a single- or double-drive gate's long net moves
# next to that gate, so that the buffer drives the long wire, and a single- or
# double-drive buffer becomes a buf_4. No net changes,
# so the moved cells keep their extracted wires until they are routed again;
# the setup repair of the earlier rounds, which read such changed nets as
# having no wire, ended each round worse than it reported. A buffer is
# pulled once in the round. Returns the number pulled.
set pull_margin 0.1
set pull_reach 40.0
set pulled {}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc pull_buffers {} {
  set count 0
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $::pull_margin \
      -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [$iterm getInst]
      set net [$iterm getNet]
      if {[$net getSigType] ne "SIGNAL" || ![regexp {_[12]$} [[$driver getMaster] getName]]} {
        continue
      }
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1} {
        continue
      }
      set buffer [[lindex $loads 0] getInst]
      if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || [lsearch -exact $::pulled [$buffer getName]] >= 0} {
        continue
      }
      lassign [centre $driver] driver_x driver_y
      lassign [centre $buffer] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance < $::pull_reach} {
        continue
      }
      $buffer setLocation [expr {int($driver_x * $::micron)}] [expr {int($driver_y * $::micron)}]
      $buffer setPlacementStatus PLACED
      if {[regexp {^sg13g2_buf_[12]$} [[$buffer getMaster] getName]]} {
        replace_cell [get_cells [$buffer getName]] sg13g2_buf_4
      }
      lappend ::pulled [$buffer getName]
      incr count
      puts [format "eco: %s pulled %.0f um to %s (%s), path slack %.3f ns" [$buffer getName] $distance \
        [$driver getName] [[$driver getMaster] getName] [get_property $path slack]]
    }
  }
  puts "eco: $count buffers pulled to their drivers"
  return $count
}

# Give back clock delay above the launch registers of the failing paths
# The engine's scaled_q paths are some forty gates deep with no weak stage,
# and their capture leaves already carry the delay that the rounder's reserve
# allows. Their launch registers sit below tree delay buffers (on rebuild-03,
# clock_delay_61223340 above the product leaves of sum_re_q[4]). For each
# failing endpoint, the nearest delay buffer above its launch register that
# drives nothing else is taken out, where every register below it can spare
# the step on the paths that it captures and stays within the skew window.
proc clock_pins_under {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_buf_} $master]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {$master ne $::diode_cell} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}
proc register_setup_slack {clock_pins {names {D SCD}}} {
  set worst 1e30
  foreach clock_pin $clock_pins {
    set inst [get_cells -of_objects $clock_pin]
    if {[get_property $inst ref_name] ne $::scan_flop} {
      continue
    }
    foreach name $names {
      set slack [get_property [get_pins [get_full_name $inst]/$name] slack_max]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
proc core_latest {} {
  return [tcl::mathfunc::max {*}[lmap pin [all_registers -clock clk_core -clock_pins] {
    get_property $pin arrival_max_rise}]]
}
set delay_step 0.13
set skew_margin 0.05
set skew_window 0.55
set given_back {}
proc give_back_launches {} {
  set core_latest [core_latest]
  # The paths are read first: a change to the netlist frees them.
  set launches {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set launch_cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$launch_cell eq "" || [get_property $launch_cell ref_name] ne $::scan_flop} {
      continue
    }
    foreach pin [get_pins -of_objects $launch_cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend launches [list [sta::sta_to_db_pin $pin] [get_full_name $launch_cell] [get_property $path slack]]
      }
    }
  }
  set count 0
  foreach launch $launches {
    lassign $launch iterm launch_name path_slack
    while {1} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        break
      }
      set driver [[$net getFirstOutput] getInst]
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        break
      }
      if {[regexp {^(clock_delay|eco_delay|eco_late)_} [$driver getName]] && [llength [$net getITerms]] == 2} {
        set below [clock_pins_under $net]
        if {[llength $below] == 0} {
          break
        }
        set first [tcl::mathfunc::min {*}[lmap pin $below {get_property $pin arrival_max_rise}]]
        set capture [register_setup_slack $below]
        if {$capture > $::delay_step + $::skew_margin && $first - $::delay_step >= $core_latest - $::skew_window} {
          foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
              set source [$input getNet]
              $load disconnect
              $load connect $source
            }
          }
          lappend ::given_back [$driver getName]
          incr count
          puts [format "eco: %s taken out above %s, path slack %.3f ns, capture slack below %.3f ns" \
            [$driver getName] $launch_name $path_slack $capture]
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $net
        }
        break
      }
      set iterm $input
    }
  }
  puts "eco: $count clock delay buffers given back above launch registers"
  return $count
}

# Delay the clock of the capture registers of the failing paths
# A failing endpoint whose launch register has no delay buffer of its own to
# give back can still gain from a later capture clock. The leaf that drives
# the capture register takes one delay buffer ahead of its driver where every
# register on the leaf can spare the step on the paths that it launches, the
# leaf's latest register stays no later than the latest clk_core sink, so that
# the insertion delay and the skew window hold, and the rounder keeps its
# reserve to its result registers. The leaf must drive registers alone.
set rounder_reserve 0.80
set capture_delays 0
proc delay_captures {} {
  set core_latest [core_latest]
  set block [ord::get_db_block]
  set leaves {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set capture_cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$capture_cell eq "" || [get_property $capture_cell ref_name] ne $::scan_flop} {
      continue
    }
    set clock_iterm [[sta::sta_to_db_inst $capture_cell] findITerm CLK]
    set net [$clock_iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]] && [lsearch -exact $leaves [$driver getName]] < 0} {
      lappend leaves [$driver getName]
    }
  }
  set count 0
  foreach name $leaves {
    set driver [$block findInst $name]
    set net [[$driver findITerm X] getNet]
    set pins {}
    set pure 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {$master eq $::scan_flop} {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      } elseif {$master ne $::diode_cell} {
        set pure 0
      }
    }
    if {!$pure || [llength $pins] == 0} {
      continue
    }
    set last [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    set capture [register_setup_slack $pins D]
    set launch [register_setup_slack $pins {Q Q_N}]
    if {$capture >= 0 || $launch <= $::delay_step + $::skew_margin || $last + $::delay_step > $core_latest} {
      continue
    }
    set input [$driver findITerm A]
    lassign [centre $driver] x y
    set buffer eco_close_delay_$::capture_delays
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $name/A] -location [list $x $y] \
      -buffer_name $buffer -net_name ${buffer}_net
    [[$driver findITerm A] getNet] setSigType CLOCK
    incr ::capture_delays
    if {[rounder_slack] < $::rounder_reserve} {
      # Take the buffer out again: the leaf driver's input goes back to its source
      set new_net [[$driver findITerm A] getNet]
      set new_buffer [[$new_net getFirstOutput] getInst]
      set source [[$new_buffer findITerm A] getNet]
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $source
      odb::dbInst_destroy $new_buffer
      odb::dbNet_destroy $new_net
      puts [format "eco: %s not delayed, the rounder would keep %.3f ns" $name [rounder_slack]]
      continue
    }
    incr count
    puts [format "eco: %s later by a delay buffer, capture %.3f ns, launch %.3f ns, latest register %.3f ns" \
      $name $capture $launch $last]
  }
  puts "eco: $count capture leaves delayed"
  return $count
}

# Size up the gates of the failing paths
# Each gate on a failing path takes the next drive of its function where the
# kit has one, and keeps it only where the endpoint gains and neither the
# worst setup slack nor the fast corner's hold gets worse. Registers keep
# their size. The paths within the round's target are read, and a cell can
# grow once in each pass. Sizing changes no net, so the nets keep their extracted wires,
# and the pin capacitance that the larger cell adds to its driver is timed at
# once.
set size_gain 0.002
set sized {}
proc next_size {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> function drive]} {
    return ""
  }
  foreach larger {2 4 8 16} {
    if {$larger > $drive && [get_lib_cells -quiet */${function}_$larger] ne ""} {
      return ${function}_$larger
    }
  }
  return ""
}
proc size_paths {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set trials {}
  set ::sized {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $::close_target -group_path_count 100 \
      -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set inst [$iterm getInst]
      if {[lsearch -exact $::sized [$inst getName]] >= 0 || [lsearch -exact $::pulled [$inst getName]] >= 0} {
        continue
      }
      lappend trials [list [$inst getName] $endpoint]
    }
  }
  set count 0
  foreach trial [lsort -unique $trials] {
    lassign $trial name endpoint
    if {[lsearch -exact $::sized $name] >= 0} {
      continue
    }
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set larger [next_size $master]
    if {$larger eq "" || [regexp {^sg13g2_(s?df|s?lgcp|dl)} $master]} {
      continue
    }
    set end_before [get_property [get_pins $endpoint] slack_max]
    set setup_before [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
    set hold_before [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
    replace_cell $cell $larger
    set end_after [get_property [get_pins $endpoint] slack_max]
    set setup_after [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
    set hold_after [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
    if {$end_after > $end_before + $::size_gain && $setup_after >= $setup_before - 1e-4
        && $hold_after >= min($hold_before, $::hold_floor)} {
      lappend ::sized $name
      incr count
      puts [format "eco: %s sized %s to %s, %s %.3f to %.3f ns" $name $master $larger $endpoint $end_before $end_after]
    } else {
      replace_cell $cell $master
    }
  }
  puts "eco: $count cells sized up on failing paths"
  return $count
}
set hold_floor 0.08

# Give slow register clock pins a buffer beside them
# Sign-off holds every register clock pin to 150 ps of slew at the typical
# corner, and the timer reads the slow corner here, about 1.3 times slower. On
# the first record of run release-03 ten pins missed it: the 8 registers that
# u_engine.u_source_gate drives by itself (0.268 ns at the slow corner, a gate
# being a weak driver) and the two flops of u_fmt_reset_sync, 1,288 um from
# their leaf driver (0.234 ns). The slow pins of such a leaf move to a buf_8 at
# their centre, and the hold repair of the pass covers the step that they
# take. A limit of 0.19 ns also moved the latest clk_core sink (0.192 ns, which
# passes at the typical corner) and took the skew to 0.699 ns.
set register_slew_limit 0.20
proc mend_clock_slews {} {
  set slow [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] eq $::scan_flop && [get_property $pin slew_max] > $::register_slew_limit} {
      dict lappend slow [[$iterm getNet] getName] $pin
    }
  }
  set count 0
  dict for {name pins} $slow {
    set insts [lmap pin $pins {[sta::sta_to_db_pin $pin] getInst}]
    lassign [centre_of $insts] x y
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -location [list $x $y] -buffer_name eco_close_leaf -net_name eco_close_leaf_net]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    incr count
    puts [format "eco: %d register clock pins of %s moved to %s" [llength $pins] $name [$buffer getName]]
  }
  puts "eco: $count clock leaves mended for slew"
  return $count
}

# Repair hold with clock nets held
# The margin covers the nets that are routed again. Clock nets and their
# drivers are left alone, so that the tree keeps its extracted balance.
proc repair_hold_held {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_timing -hold -hold_margin 0.08
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# Mend, route and extract in passes
# Each pass reads the worst paths on the extracted wires of the one before,
# so that a path that a change leaves short, or a launch with a second delay
# buffer above it, is seen again. A pass routes and extracts only what it
# changed. The round stops at the setup target, after a pass that found
# nothing to change or gained nothing, or after three passes.
set close_target 0.05
set close_passes 3
set rerouted {}
set setup_before [dict get $before "slow setup"]
for {set pass 1} {$pass <= $close_passes} {incr pass} {
  set pass_cells [cell_states]
  set pass_nets [net_pins]
  global_route -start_incremental
  set changes [expr {[mend_clock_slews] + [pull_buffers] + [give_back_launches] + [delay_captures] + [size_paths]}]
  repair_hold_held
  set rerouted [lsort -unique [concat $rerouted [route_change $close_stage $pass_cells $pass_nets]]]
  extract_change $close_stage
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  puts [format "eco: closing pass %d, %d changes, slow setup %.3f ns (was %.3f ns)" $pass $changes $setup $setup_before]
  if {$setup >= $close_target || $changes == 0 || $setup <= $setup_before} {
    break
  }
  set setup_before $setup
}

set after [timing_figures $close_stage]
report_change $close_stage $cells_before $rerouted $before $after [new_misses $before $after]
report_cells $close_stage
