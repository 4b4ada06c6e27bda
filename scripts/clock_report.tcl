# Clock insertion delay, skew and leaf sizes

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures {}

proc check {passed message} {
  if {$passed} {
    puts "clock report: pass  $message"
  } else {
    puts "clock report: FAIL  $message"
    lappend ::failures $message
  }
}

proc stop {message} {
  puts "clock report: $message"
  puts "clock report: FAIL"
  exit 1
}

# Inputs and limits
set database [setting CLOCK_ODB ""]
set sdc_file [setting CLOCK_SDC constraints/stoat_img.func.sdc]
set max_insertion [setting CLOCK_MAX_INSERTION 3.0]
set max_skew [setting CLOCK_MAX_SKEW 0.6]
set max_fanout [setting CLOCK_MAX_FANOUT 8]
set max_event_sinks [setting CLOCK_MAX_EVENT_SINKS 6]
if {$database eq ""} {
  puts "usage: CLOCK_ODB=DATABASE \[CLOCK_SDC=FILE\] \[CLOCK_SPEF_SLOW=FILE CLOCK_SPEF_TYP=FILE CLOCK_SPEF_FAST=FILE\]"
  puts "       \[CLOCK_MAX_INSERTION=NS CLOCK_MAX_SKEW=NS CLOCK_MAX_FANOUT=N CLOCK_MAX_EVENT_SINKS=N\]"
  puts "       openroad -no_init -exit scripts/clock_report.tcl"
  stop "CLOCK_ODB is not set"
}
foreach file [list $database $sdc_file] {
  if {![file exists $file]} {
    stop "$file is missing"
  }
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# Read the database, the views of every corner and the constraints
puts "clock report: reading $database"
read_db $database
define_corners {*}[dict keys $corners]
dict for {corner names} $corners {
  lassign $names cell_lib sram_suffix
  set files [list $platform_dir/lib/$cell_lib.lib]
  foreach sram $srams {
    lappend files $sram_lib_dir/${sram}_$sram_suffix.lib
  }
  foreach file $files {
    if {![file exists $file]} {
      stop "$file is missing"
    }
    read_liberty -corner $corner $file
  }
}
puts "clock report: reading $sdc_file"
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Read the parasitics of every corner, or estimate them from placement
source $platform_dir/setRC.tcl
set spef_files {}
dict for {corner names} $corners {
  set spef [setting CLOCK_SPEF_[string toupper $corner] ""]
  if {$spef ne ""} {
    if {![file exists $spef]} {
      stop "$spef is missing"
    }
    dict set spef_files $corner $spef
  }
}
if {[dict size $spef_files] == 0} {
  puts "clock report: no SPEF given, so wire parasitics are estimated from placement"
  estimate_parasitics -placement
} elseif {[dict size $spef_files] == [dict size $corners]} {
  dict for {corner spef} $spef_files {
    puts "clock report: reading $spef for the $corner corner"
    read_spef -corner $corner $spef
  }
} else {
  stop "a SPEF is given for [join [dict keys $spef_files] {, }] only, so give one for every corner or none"
}

# Collect the clock pins of the registers and the SRAMs
proc clock_sinks {clock} {
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  return $sinks
}

set sinks(clk_core) [clock_sinks clk_core]
set sinks(clk_fmt) [clock_sinks clk_fmt]
set sram_count 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"]] {
  if {[get_property $pin lib_pin_name] eq "A_CLK"} {
    dict set sinks(clk_core) [get_full_name $pin] $pin
    incr sram_count
  }
}
check [expr {$sram_count == 10}] "$sram_count SRAM clock pins found, 10 expected"
foreach clock {clk_core clk_fmt} {
  puts "clock report: $clock has [dict size $sinks($clock)] register and SRAM clock pins"
  if {[dict size $sinks($clock)] == 0} {
    stop "no clock pins found for $clock"
  }
}

# Find the latest and earliest rising arrival over the pins of a clock.
# Both figures use the late arrival, derated as the constraints set, so they
# are the pessimistic reading of the targets.
proc arrival_spread {clock corner pins} {
  set latest {-1e9 none}
  set earliest {1e9 none}
  foreach {name pin} $pins {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r \[0-9.-\]+:(\[0-9.-\]+)" $text -> arrival]} {
      stop "no rising $clock arrival at $name in the $corner corner: [string trim $text]"
    }
    if {$arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
    if {$arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $name]
    }
  }
  return [list $latest $earliest]
}

# Report insertion delay and skew at every corner
dict for {corner names} $corners {
  foreach clock {clk_core clk_fmt} {
    lassign [arrival_spread $clock $corner $sinks($clock)] latest earliest
    lassign $latest insertion latest_pin
    lassign $earliest first earliest_pin
    set skew [expr {$insertion - $first}]
    set line1 [format "%-4s %s insertion delay %.3f ns at %s" $corner $clock $insertion $latest_pin]
    set line2 [format "%-4s %s skew %.3f ns, earliest %.3f ns at %s" $corner $clock $skew $first $earliest_pin]
    if {$clock eq "clk_core"} {
      check [expr {$insertion <= $max_insertion}] "$line1 (limit $max_insertion)"
      check [expr {$skew <= $max_skew}] "$line2 (limit $max_skew)"
    } else {
      puts "clock report: info  $line1"
      puts "clock report: info  $line2"
    }
  }
}

# Walk the clock networks from the clock ports
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc tree_below {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]
          || ([regexp {^sg13g2_s?lgcp_} $master] && $pin eq "CLK")} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return $nets
}

set block [ord::get_db_block]
set clock_nets {}
foreach port {clk_core clk_fmt} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "no net on the clock port $port"
  }
  lappend clock_nets {*}[tree_below [$bterm getNet]]
}

# Largest fanout of any clock net
set widest ""
set widest_fanout 0
foreach net $clock_nets {
  set fanout [llength [net_loads $net]]
  if {$fanout > $widest_fanout} {
    set widest_fanout $fanout
    set widest [$net getName]
  }
}
check [expr {$widest_fanout <= $max_fanout}] \
  "largest clock net fanout $widest_fanout on $widest, [llength $clock_nets] clock nets (limit $max_fanout)"

# Sink count of every clock gate's output net
set gates {}
foreach net $clock_nets {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^sg13g2_s?lgcp_} [[[$driver getInst] getMaster] getName]]} {
    lappend gates [list [[$driver getInst] getName] [$net getName] [llength [net_loads $net]]]
  }
}
puts "clock report: [llength $gates] clock gates in the clock networks"
foreach gate [lsort -index 0 $gates] {
  lassign $gate name net fanout
  puts [format "clock report: info  gate %s drives %s, %d sinks" $name $net $fanout]
}

# Leaf of the rounder's event-flag gate
set event_gates [lsearch -all -inline -index 0 -glob $gates "u_engine.u_rounder.*"]
check [expr {[llength $event_gates] == 1}] "[llength $event_gates] clock gate in u_engine.u_rounder, 1 expected"
foreach gate $event_gates {
  set gate_inst [$block findInst [lindex $gate 0]]
  foreach net [tree_below [output_net $gate_inst]] {
    set registers 0
    foreach iterm [net_loads $net] {
      if {![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      check [expr {$registers <= $max_event_sinks}] \
        "rounder event leaf [$net getName] has $registers sinks (limit $max_event_sinks)"
    }
  }
}

# Result
if {[llength $failures] > 0} {
  puts "clock report: [llength $failures] checks failed"
  puts "clock report: FAIL"
  exit 1
}
puts "clock report: PASS"
exit 0
