source flow/load.tcl
open_stage pins

# TAPS
# Rows are cut 2 um around each macro. The kit's well-tap distance is 25 um
# along a row, with a tap at both ends of every row segment.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 2

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} { incr taps }
}
puts "TAPS $taps"

save_stage taps
