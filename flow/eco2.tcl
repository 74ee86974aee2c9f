# SECOND ECO PASS
# The ECO stage's script again, from the first pass's routed database and on
# its extracted wires, ending with at most one mending round (see PASSES in the
# ECO stage's script), and then the flop flavours for setup on its last
# extraction (flow/eco_flavour.tcl).
set eco_from eco
set eco_to eco2
set eco_prefix eco2_
set eco_mend_rounds 1

# The second pass repairs setup without buffering. After one pass its setup
# misses are a few ps, and rebuffering builds a net's new tree from the net's
# global route, which can reach fewer pins than the net has (RSZ-0074), and
# then the repair stops the pass. Sizing, Vt swaps, cloning and the flop
# flavours remain.
rename repair_timing repair_timing_all_moves
proc repair_timing {args} {
  if {[lsearch -exact $args -setup] >= 0 && [lsearch -exact $args -skip_buffering] < 0} { lappend args -skip_buffering }
  uplevel 1 [list repair_timing_all_moves {*}$args]
}

source flow/eco.tcl
source flow/eco_flavour.tcl
