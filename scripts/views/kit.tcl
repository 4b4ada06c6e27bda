# Hand-off view helpers

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# Stop the session with a failure
proc fail {message} {
  puts "views: FAIL $message"
  exit 1
}

# Return an input from the environment, which must name an existing file
proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file exists $::env($name)]} {
    fail "$::env($name) is missing"
  }
  return $::env($name)
}

# Return a setting from the environment
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# Read the Liberty files of the given corners, each as a corner of its own
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    if {![dict exists $::corner_files $corner]} {
      fail "unknown corner $corner"
    }
    lassign [dict get $::corner_files $corner] cell_lib sram_suffix
    set files [list $::platform_dir/lib/$cell_lib.lib]
    foreach sram $::srams {
      lappend files $::sram_dir/lib/${sram}_$sram_suffix.lib
    }
    foreach file $files {
      if {![file exists $file]} {
        fail "$file is missing"
      }
      read_liberty -corner $corner $file
    }
  }
}

# Write the constrained endpoints of each check and clock, and the
# unconstrained ones by name, for a comparison between sessions
proc write_endpoint_counts {file} {
  set stream [open $file w]
  foreach delay {max min} {
    set endpoints [dict create]
    foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set clock [get_property $path endpoint_clock]
      set clock_name [expr {$clock eq "NULL" || $clock eq "" ? "unclocked" : [get_name $clock]}]
      dict set endpoints $clock_name [get_full_name [get_property $path endpoint]] 1
    }
    set total 0
    foreach clock_name [lsort [dict keys $endpoints]] {
      set count [dict size [dict get $endpoints $clock_name]]
      incr total $count
      puts $stream "$delay $clock_name $count"
    }
    puts "views: $delay delay, $total constrained endpoints"
  }
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -verbose
  set text [sta::redirect_string_end]
  set unconstrained {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "Warning:*" $line]} {
      lappend unconstrained $line
    }
  }
  puts $stream "unconstrained [llength $unconstrained]"
  foreach name [lsort $unconstrained] {
    puts $stream "  $name"
  }
  close $stream
  puts "views: [llength $unconstrained] unconstrained endpoints"
}

# Append the worst setup and hold slack of a corner
proc write_worst_slack {file corner} {
  set scene [sta::find_scene $corner]
  set stream [open $file a]
  foreach delay {max min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]]
    puts $stream [format "slack %s %s %.4f" $corner $delay $slack]
    puts [format "views: %s corner, worst %s slack %.3f ns" $corner [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
  }
  close $stream
}
