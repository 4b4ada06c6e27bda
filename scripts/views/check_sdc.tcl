# Standalone SDC read-back
source [file dirname [info script]]/kit.tcl

set sdc [input_file VIEW_SDC]
set netlist [input_file VIEW_NETLIST]
set spef [input_file VIEW_SPEF]
set expected_file [input_file VIEW_COUNTS]
set counts_file [setting VIEW_OUTPUT]

# Read the slow corner's Liberty, the netlist and the constraints alone
read_corner_libraries slow
puts "views: reading $netlist"
read_verilog $netlist
link_design stoat_img
puts "views: reading $sdc"
read_sdc $sdc

# Count the constrained endpoints without wires
write_endpoint_counts $counts_file

# Time the slow corner with its extracted wires
puts "views: reading $spef"
read_spef -corner slow $spef
write_worst_slack $counts_file slow

# Compare with the session that read the project's constraints
proc read_lines {file} {
  set stream [open $file r]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  return $lines
}
set expected [read_lines $expected_file]
set found [read_lines $counts_file]
set failures 0
for {set index 0} {$index < max([llength $expected], [llength $found])} {incr index} {
  set want [lindex $expected $index]
  set got [lindex $found $index]
  if {[lindex $want 0] eq "slack" && [lrange $want 0 2] eq [lrange $got 0 2]} {
    set same [expr {abs([lindex $want 3] - [lindex $got 3]) <= 0.001}]
  } else {
    set same [expr {$want eq $got}]
  }
  if {!$same} {
    puts "views: expected '$want', found '$got'"
    incr failures
  }
}
if {$failures > 0} {
  fail "$failures differences from the project's constraints"
}
puts "views: PASS $sdc times the same endpoints and slack as the project's constraints"
