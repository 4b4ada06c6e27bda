# Stoat-IMG synthesis
yosys -import

set top stoat_img
set out_dir $::env(BUILD_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs [list \
  $sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_dir/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib]

# Map every flop to sg13g2_dfrbp_1, whose scan twin is sg13g2_sdfrbp_1
set dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl*
}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Read cells and SRAMs as library cells
read_liberty -lib -overwrite $cell_lib
foreach lib $macro_libs {
  read_liberty -lib -overwrite $lib
}

# Read the RTL, package first
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Keep hand-instantiated cells and macros
setattr -set keep 1 t:sg13g2_slgcp_1 t:RM_IHPSG13_*

# Keep the rounder a module of its own through mapping, so that its cells carry
# its name for the density cap at placement and for the rounding change.
set rounder stoat_rounder\$*
setattr -mod -set keep_hierarchy 1 $rounder

# Elaborate and map to generic gates
synth -top $top -booth -run :fine
synth -top $top -noabc -run fine:check \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Name every flop after its register bit, then flatten
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_*SR*
flatten
opt -purge

# Map flops and latches
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay
# The default script gives slow logic on this kit. This is the delay-oriented script
# of the stock flow's area setting without its buffering, which placement repairs
# with real wires.
set abc_script "+&get,-n;&st;&dch;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&put;topo;stime,-c;upsize,-c;dnsize,-c"
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -script $abc_script -liberty $cell_lib {*}$dont_use_args -constr $constraints -D $::env(CLOCK_PERIOD_PS)

# Name the rounder's cells and flatten it
yosys rename -enumerate -pattern cell_% $rounder/t:*
setattr -mod -unset keep_hierarchy $rounder
flatten

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
check -assert -mapped

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# Report cells and area
set liberty_args [list -liberty $cell_lib]
foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
tee -q -o $report_dir/synth_stat.txt stat {*}$liberty_args

# Count logic cells with and without buffers and ties
proc cell_figures {selection} {
  global cell_lib
  set modules [dict get [tee -q -s result.json stat -json -liberty $cell_lib {*}$selection] modules]
  set figures [lindex $modules 1]
  return [list [dict get $figures num_cells] [dict get $figures area]]
}
lassign [cell_figures t:sg13g2_*] logic_cells logic_area
lassign [cell_figures {t:sg13g2_buf_* t:sg13g2_tiehi t:sg13g2_tielo}] extra_cells extra_area
lassign [cell_figures t:sg13g2_*dfrbp*] flop_cells flop_area
lassign [cell_figures t:sg13g2_slgcp_1] gate_cells gate_area
set macro_cells [llength [split [string trim [tee -q -s result.string select -list t:RM_IHPSG13_*]] "\n"]]

set report [open $report_dir/synth_cells.txt w]
puts $report [format "%-36s %8s %14s" figure cells area_um2]
puts $report [format "%-36s %8d %14.1f" "logic cells" $logic_cells $logic_area]
puts $report [format "%-36s %8d %14.1f" "logic cells without buffers and ties" \
  [expr {$logic_cells - $extra_cells}] [expr {$logic_area - $extra_area}]]
puts $report [format "%-36s %8d %14.1f" "buffers and ties" $extra_cells $extra_area]
puts $report [format "%-36s %8d %14.1f" "flops" $flop_cells $flop_area]
puts $report [format "%-36s %8d %14.1f" "clock gates" $gate_cells $gate_area]
puts $report [format "%-36s %8d" "macros" $macro_cells]
close $report
puts [exec cat $report_dir/synth_cells.txt]

