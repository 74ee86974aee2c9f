# Bank 0 moved into the notch, a statistics macro turned upside down and an
# equalizer pin moved to the north edge.
set block [ord::get_db_block]
lassign [outline] width height notch_x notch_y margin
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$name eq "u_llr_buffer.g_bank\[0\].u_ram.u_macro"} {
    $inst setPlacementStatus PLACED
    $inst setLocation [dbu [expr {$notch_x + 20.0}]] [dbu [expr {$notch_y + 20.0}]]
  }
  if {$name eq "g_lane\[2\].u_stats.u_ram.u_macro"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
  }
}
place_pin -pin_name {eq_sym_data[5]} -layer M5 -location [list 20.0 $height] -force_to_die_boundary
