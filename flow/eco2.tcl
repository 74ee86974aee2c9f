# SECOND ECO PASS
# The ECO stage's script again, from the first pass's routed database and on
# its extracted wires, ending with at most one mending round (see PASSES in the
# ECO stage's script), and then the flop flavours for setup on its last
# extraction (flow/eco_flavour.tcl).
set eco_from eco
set eco_to eco2
set eco_prefix eco2_
set eco_mend_rounds 1

# The second pass leaves setup to the flop flavours, and a hold repair that
# stops on RSZ-0074 is logged and the pass goes on to route what it changed.
# After the first pass the setup misses are a few ps. The resizer times each
# net that it edits on a tree built from the net's global route, and in the
# second pass that route can reach fewer pins than the net has (RSZ-0074 on
# nets of the rst_n paths, with and without buffering), which stops the
# repair where it stands.
rename repair_timing repair_timing_tool
proc repair_timing {args} {
  if {[lsearch -exact $args -setup] >= 0} {
    puts "ECO setup repair ($args) is left to the flop flavours in the second pass"
    return
  }
  if {[catch {uplevel 1 [list repair_timing_tool {*}$args]} message]} {
    if {![string match *RSZ-0074* $message]} { error $message }
    puts "ECO hold repair ($args) stopped on RSZ-0074: $message"
  }
}

source flow/eco.tcl
source flow/eco_flavour.tcl
