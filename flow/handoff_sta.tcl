source flow/setup.tcl
set handoff_dir $build_dir/handoff
set corner $::env(CORNER)
set mode $::env(MODE)
set faults {}

# CELLS AND MACROS AT THE CORNER
# The kit's suppression file is written for OpenROAD.
suppress_msg 1212
foreach vt $vts {
  foreach lib [corner_libs $vt $corner] { read_liberty $lib }
}
foreach lib $macro_libs { read_liberty $lib }

# TIMING MODEL
# Each data input needs a setup and a hold arc, each output a clock-to-output
# arc, and each clock its tree's insertion.
set model dmp_func_$corner
read_liberty $handoff_dir/$model.lib
if {![llength [get_lib_cells -quiet $model/$design]]} { error "$model.lib holds no cell $design" }
set channel [open $handoff_dir/$model.lib]
set text [read $channel]
close $channel
set arcs [dict create]
foreach {- name body} [regexp -all -inline {pin\("([^"]+?)"\) \{(.*?)\n    \}} $text] {
  dict set arcs $name [lsort -unique [regexp -all -inline {timing_type : \w+} $body]]
  if {[regexp {direction : input} $body] && [regexp {clock : true} $body]} {
    set insertion {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set pattern [string map [list TYPE $type] {timing_type : TYPE;\s+cell_rise\(scalar\) \{\s+values\("([-0-9.]+)"\)}]
      if {![regexp $pattern $body -> value]} {
        lappend faults "$name has no $type"
        continue
      }
      lappend insertion [format %.1f $value]
    }
    puts "CHECK $model $name tree insertion (rise) [join $insertion { to }] ps"
  }
}

# NETLIST AND PARASITICS
read_verilog $handoff_dir/dmp_logic.v
link_design $design
set ports [get_ports *]
foreach port $ports {
  set name [get_full_name $port]
  if {![dict exists $arcs $name]} { lappend faults "$model has no pin $name" }
}
foreach name [dict keys $arcs] {
  if {$name ni {VDD VSS} && ![llength [get_ports -quiet $name]]} { lappend faults "$model pin $name is no port" }
}
read_spef $handoff_dir/dmp_$corner.spef
# A driver with no load has no parasitics to annotate: the CTS dummy loads,
# unread inputs and unused macro outputs.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
regexp {Found (\d+) unannotated drivers} $report -> unannotated
set loaded 0
foreach line [split $report \n] {
  if {![string match { *} $line]} continue
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend faults "dmp_$corner.spef leaves $name unannotated"
    incr loaded
  }
}
puts "CHECK dmp_$corner.spef: $unannotated drivers unannotated, $loaded of them with a load"

# CONSTRAINTS
# Any warning while reading, such as a name that matches nothing, fails.
set result [with_output_to_variable messages [list read_sdc $handoff_dir/dmp_$mode.sdc]]
puts -nonewline $messages
if {$result ne ""} { error "dmp_$mode.sdc: $result" }
if {[regexp -nocase {warning|error} $messages]} { lappend faults "dmp_$mode.sdc reads with warnings" }
if {[llength [all_clocks]] != 2} { lappend faults "dmp_$mode.sdc defines [llength [all_clocks]] clocks" }
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "CHECK %s %s: setup %.1f ps, hold %.1f ps, on dmp_logic.v and dmp_%s.spef" $mode $corner $setup $hold $corner]

# ARCS AGAINST PATHS
# The model is of the func mode. A port with a path in the netlist needs an
# arc in the model, and a port with none, such as scan_en under case analysis,
# an unread input or a constant output, has none.
if {$mode eq "func"} {
  set bare {}
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in {clk axi_clk} || ![dict exists $arcs $name]} continue
    set types [dict get $arcs $name]
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max]
      set needed {setup hold}
    } else {
      set paths [find_timing_paths -to $port -path_delay max]
      set needed {edge}
    }
    foreach kind $needed {
      set has [string match *${kind}* $types]
      if {[llength $paths] && !$has} { lappend faults "$model: $name has a path but no $kind arc" }
      if {![llength $paths] && $has} { lappend faults "$model: $name has a $kind arc but no path" }
    }
    if {![llength $paths]} { lappend bare $name }
  }
  puts "CHECK $model: [llength $bare] ports without a path or an arc: [join $bare {, }]"
}

if {[llength $faults]} {
  foreach fault $faults { puts "FAIL $fault" }
  exit 1
}
puts "PASS $model.lib, dmp_$corner.spef and dmp_$mode.sdc read"
