# SECOND ECO PASS
# The ECO stage's script again, from the first pass's routed database and on
# its extracted wires, ending with at most one mending round (see PASSES in the
# ECO stage's script), and then the flop flavours for setup on its last
# extraction (flow/eco_flavour.tcl).
set eco_from eco
set eco_to eco2
set eco_prefix eco2_
set eco_mend_rounds 1
source flow/eco.tcl
source flow/eco_flavour.tcl
