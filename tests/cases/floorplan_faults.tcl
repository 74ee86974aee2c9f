# Bank 0 moved into the notch, a statistics macro turned upside down, an
# equalizer pin moved to the north edge, the top core M6 VDD strap raised
# into the LLR pins on the notch's south edge, and an LLR pin set off its track.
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

# Run r3's grid left this strap's north edge 0.045 um over the pins' south end.
set pin_bottom [[[lindex [[$block findBTerm {llr_data[64]}] getBPins] 0] getBBox] yMin]
set top_strap {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box getWireShapeType] ne "STRIPE"} continue
    if {[$box yMax] > $pin_bottom || [$box xMax] < [dbu $notch_x]} continue
    if {![llength $top_strap] || [$box yMax] > [[lindex $top_strap 1] yMax]} { set top_strap [list $swire $box] }
  }
}
lassign $top_strap swire box
set rise [expr {$pin_bottom + [dbu 0.045] - [$box yMax]}]
odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $rise}] [$box xMax] [expr {[$box yMax] + $rise}] STRIPE
odb::dbSBox_destroy $box

# One LLR pin on the notch's south edge set half a track pitch off its M5
# track, as run r9's pin placement left 66 of the notch pins.
set pin_box [[lindex [[$block findBTerm {llr_data[70]}] getBPins] 0] getBBox]
place_pin -pin_name {llr_data[70]} -layer M5 -location [list \
  [expr {[microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] + 0.024}] \
  [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
