# Workload power estimate on a stage database
# Inputs: POWER_ODB (a stage database), POWER_ACTIVITY (the activity script of a
# sign-off run, whose names are those of its layout), optional POWER_SPEF.
# Cells that the activity does not name take what the timer propagates to them
# from the named pins, so a rebuilt clock tree is estimated from its gates' and
# ports' activity.
foreach name {POWER_ODB POWER_ACTIVITY} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "power estimate: FAIL, $name is not set or missing"
    exit 1
  }
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $sram_dir/lib/${sram}_typ_1p20V_25C.lib
}
read_db $::env(POWER_ODB)

# Estimate wires
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "power estimate: wires from $::env(POWER_SPEF)"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layers {Metal4 Metal5}
  estimate_parasitics -placement
  puts "power estimate: wires estimated from placement"
}

# Load the ports and the workload's activity
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] eq "output"} {
    set_load -pin_load 0.020 $port
  }
}
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
report_power -digits 4

# Sum the clock network by master
# A clock cell is one that drives a net marked as clock, gates included.
set clock_power [dict create]
set clock_count [dict create]
set total 0.0
foreach sta_inst [sta::network_leaf_instances] {
  set inst [sta::sta_to_db_inst $sta_inst]
  set power [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]
  set total [expr {$total + $power}]
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict incr clock_count $master
      if {![dict exists $clock_power $master]} {
        dict set clock_power $master 0.0
      }
      dict set clock_power $master [expr {[dict get $clock_power $master] + $power}]
      break
    }
  }
}
set clock_total 0.0
dict for {master power} $clock_power {
  puts [format "power estimate: clock %-24s %5d cells %7.3f mW" $master [dict get $clock_count $master] [expr {$power * 1e3}]]
  set clock_total [expr {$clock_total + $power}]
}
puts [format "power estimate: clock cells %.3f mW" [expr {$clock_total * 1e3}]]
puts [format "power estimate: total %.3f mW" [expr {$total * 1e3}]]
