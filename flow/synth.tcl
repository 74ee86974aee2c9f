yosys -import
source flow/setup.tcl
file mkdir $build_dir $report_dir

# LIBRARIES
# Kit cells and macros are black boxes here, and the RTL instantiates both.
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}$macro_libs
set blackboxes {}
foreach master [concat $macro_masters ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L] {
  lappend blackboxes --blackboxed-module $master
}

# RTL
read_slang --threads $threads --top $design --compat=vcs --ignore-assertions {*}$blackboxes {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# COARSE
# No ABC pass inside synth: the 8x8 products reach ABC as plain gates.
synth -top $design -flatten -noabc -run :fine
synth -top $design -noabc -run fine:check
chformal -remove
delete t:\$print

# REGISTER NAMES
splitnets
yosys rename -wire t:\$_DFF* t:\$_SDFF* t:\$_DFFE* t:\$_SDFFE* t:\$_SDFFCE*
opt -purge

# FLOPS
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC
set liberty_args {}
foreach lib $logic_libs { lappend liberty_args -liberty $lib }
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $driver_cell"
puts $channel "set_load 4.0"
close $channel
# ABC sees neither wires nor the macros' late outputs, and at the full period it
# recovers area by turning adders into ripple chains. Half the period keeps the
# fast structures: unplaced WNS went from -201 to -4 ps with 3% fewer cells.
abc -D 500 {*}$liberty_args {*}$dont_use_args -constr $constraint_file
splitnets
opt_clean -purge

# TIES AND FEEDTHROUGHS
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y

# REPORTS
tee -o $report_dir/synth_check.txt check
set area_args {}
foreach lib [concat $cell_libs $macro_libs] { lappend area_args -liberty $lib }
tee -o $report_dir/synth_stat.txt stat {*}$area_args
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $build_dir/synth.v

# CELL COUNT
set counts [dict create]
set channel [open $report_dir/synth_stat.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+|fake\S+)\s*$} $line -> count cell]} { dict incr counts $cell $count }
}
close $channel
set total 0
set buffers 0
set flops 0
set macros 0
set slvt 0
dict for {cell count} $counts {
  if {[string match fake* $cell]} { incr macros $count; continue }
  incr total $count
  if {[string match BUFx* $cell]} { incr buffers $count }
  if {[string match DFF* $cell]} { incr flops $count }
  if {[string match *_SL $cell]} { incr slvt $count }
}
set channel [open $report_dir/synth_cells.txt w]
puts $channel [format "%-28s %8d" "standard cells" $total]
puts $channel [format "%-28s %8d" "buffers" $buffers]
puts $channel [format "%-28s %8d" "logic cells, buffers aside" [expr {$total - $buffers}]]
puts $channel [format "%-28s %8d" "flops" $flops]
puts $channel [format "%-28s %8d" "macros" $macros]
puts $channel [format "%-28s %8.1f" "SLVT share (%)" [expr {100.0 * $slvt / max($total, 1)}]]
close $channel
