# SECOND ECO PASS
# The ECO stage's script again, from the first pass's routed database and on
# its extracted wires, ending with up to two mending rounds: see PASSES in the
# ECO stage's script.
set eco_from eco
set eco_to eco2
set eco_prefix eco2_
set eco_mend_rounds 2
source flow/eco.tcl
