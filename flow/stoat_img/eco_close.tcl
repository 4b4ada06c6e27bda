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

# Start the incremental global route ahead of any change
global_route -start_incremental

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
# having no wire, ended each round worse than it reported.
set pull_margin 0.1
set pull_reach 40.0
set pulled {}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $pull_margin \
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
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || [lsearch -exact $pulled [$buffer getName]] >= 0} {
      continue
    }
    lassign [centre $driver] driver_x driver_y
    lassign [centre $buffer] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance < $pull_reach} {
      continue
    }
    $buffer setLocation [expr {int($driver_x * $micron)}] [expr {int($driver_y * $micron)}]
    $buffer setPlacementStatus PLACED
    if {[regexp {^sg13g2_buf_[12]$} [[$buffer getMaster] getName]]} {
      replace_cell [get_cells [$buffer getName]] sg13g2_buf_4
    }
    lappend pulled [$buffer getName]
    puts [format "eco: %s pulled %.0f um to %s (%s), path slack %.3f ns" [$buffer getName] $distance \
      [$driver getName] [[$driver getMaster] getName] [get_property $path slack]]
  }
}
puts "eco: [llength $pulled] buffers pulled to their drivers"

# Give back clock delay above the launch registers of the failing paths
# The engine's scaled_q paths are some forty gates deep with no weak stage,
# and their capture leaves already carry the delay that the rounder's reserve
# allows. Their launch registers sit below tree delay buffers (on rebuild-03,
# clock_delay_61223340 above the product leaves of sum_re_q[4]). For each
# failing endpoint, the nearest delay buffer above its launch register that
# drives nothing else is taken out, where every register below it can spare
# the step on the paths that it captures and stays within the skew window.
# Sizing up the cells of these paths, tried first with the extracted wires
# read again after each pass, found 3 cells to size in four passes.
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
proc register_setup_slack {clock_pins} {
  set worst 1e30
  foreach clock_pin $clock_pins {
    set inst [get_cells -of_objects $clock_pin]
    if {[get_property $inst ref_name] ne $::scan_flop} {
      continue
    }
    foreach name {D SCD} {
      set slack [get_property [get_pins [get_full_name $inst]/$name] slack_max]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
set delay_step 0.13
set skew_margin 0.05
set skew_window 0.55
set given_back {}
set core_latest [tcl::mathfunc::max {*}[lmap pin [all_registers -clock clk_core -clock_pins] {
  get_property $pin arrival_max_rise}]]
# The paths are read first: a change to the netlist frees them.
set launches {}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set launch_cell [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {$launch_cell eq "" || [get_property $launch_cell ref_name] ne $scan_flop} {
    continue
  }
  foreach pin [get_pins -of_objects $launch_cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend launches [list [sta::sta_to_db_pin $pin] [get_full_name $launch_cell] [get_property $path slack]]
    }
  }
}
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
      if {$capture > $delay_step + $skew_margin && $first - $delay_step >= $core_latest - $skew_window} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            set source [$input getNet]
            $load disconnect
            $load connect $source
          }
        }
        lappend given_back [$driver getName]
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
puts "eco: [llength $given_back] clock delay buffers given back above launch registers"

# Repair hold with clock nets held
# The margin covers the nets that are routed again. Clock nets and their
# drivers are left alone, so that the tree keeps its extracted balance.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_timing -hold -hold_margin 0.08
foreach net $held {
  $net setDoNotTouch 0
}

# Legalize and route the changed cells and nets, then extract
set rerouted [route_change $close_stage $cells_before $nets_before]
extract_change $close_stage
set after [timing_figures $close_stage]
report_change $close_stage $cells_before $rerouted $before $after [new_misses $before $after]
report_cells $close_stage
