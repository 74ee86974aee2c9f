# CLOCK SLEW AT TT
# Sign-off holds every clock pin to 60 ps at TT, and the ECO stage times at SS
# and FF only. This session of its own reads a stage's database and an
# extraction of it with the TT libraries, and writes one line for each clock
# net with an input pin over LIMIT ps: the net, its worst pin and that pin's
# slew in ps. Its last line counts the clock pins read, which must not be 0.
# A clock pin is any input pin of a net that the tree marks as a clock.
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
set lines {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    incr pins
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [$iterm getName]
    }
  }
  if {$worst > $limit} { lappend lines [format "%s %s %.1f" [$net getName] $worst_pin $worst] }
}
set channel [open $::env(OUT).part w]
foreach line $lines { puts $channel $line }
puts $channel "pins $pins"
close $channel
file rename -force $::env(OUT).part $::env(OUT)
puts "CLOCK SLEW TT: [llength $lines] clock nets with a pin over $limit ps, of $pins clock pins"
