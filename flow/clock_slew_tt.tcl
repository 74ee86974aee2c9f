# CLOCK SLEW AT TT
# Sign-off holds every clock pin to 60 ps at TT, and the ECO stage times at SS
# and FF only. This session of its own reads a stage's database and an
# extraction of it with the TT libraries, and writes one line for each clock
# net with a register clock pin over LIMIT ps: the net, its worst such pin and
# that pin's slew. Its last line counts the register clock pins read, which
# must not be 0. Sign-off judges the flops' clock pins, not the tree's own
# buffers, and so does this list.
# Times are in the libraries' unit, ps.
#   STAGE  the database, build/dmp/STAGE.odb
#   SPEF   its extraction
#   LIMIT  in ps
#   OUT    the list
source flow/load.tcl
read_db $build_dir/$::env(STAGE).odb
source $platform_dir/liberty_suppressions.tcl
foreach vt $vts {
  foreach lib [corner_libs $vt TT] { read_liberty $lib }
}
foreach lib $macro_libs { read_liberty $lib }
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

set limit $::env(LIMIT)
set pins 0
set worst {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  incr pins
  set slew [get_property $pin slew_max]
  if {$slew <= $limit} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  set name [$net getName]
  if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 1]} {
    dict set worst $name [list [get_full_name $pin] $slew]
  }
}
set lines {}
dict for {name found} $worst {
  lassign $found pin slew
  lappend lines [format "%s %s %.1f" $name $pin $slew]
}
set channel [open $::env(OUT).part w]
foreach line $lines { puts $channel $line }
puts $channel "pins $pins"
close $channel
file rename -force $::env(OUT).part $::env(OUT)
puts "CLOCK SLEW TT: [llength $lines] clock nets with a pin over $limit ps, of $pins clock pins"
