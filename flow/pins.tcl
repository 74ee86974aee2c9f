source flow/load.tcl
open_stage macros
lassign [outline] width height notch_x notch_y margin

# The nearest track of a routing layer to a point, in um, across the layer's
# preferred direction: x on a vertical layer, y on a horizontal one.
proc nearest_track {layer_name x y} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
    set at [dbu $x]
  } else {
    set tracks [$grid getGridY]
    set at [dbu $y]
  }
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $at) < abs($best - $at)} { set best $track }
  }
  if {[$layer getDirection] eq "VERTICAL"} { return [list [microns $best] $y] }
  return [list $x [microns $best]]
}

# Pins of one edge, spread evenly between two points along it. Pins on the
# die edge are pulled inside it and onto their layer's tracks by the pin
# placer; those on the notch edges are given as their centres, half a pin
# length inside the L, and are put on the nearest track here, since the placer
# keeps such a location as it is. Run r9's notch pins kept theirs: 66 of them
# lay between two tracks, the router warned that they had no pin on its grid
# (DRT-0421), and its second ECO pass stopped on the connectivity of one of
# them (DRT-0206, llr_data[67]).
proc spread {names layer x0 y0 x1 y1 {where die}} {
  set count [llength $names]
  set index 0
  foreach name $names {
    set fraction [expr {($index + 0.5) / $count}]
    set location [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    if {$where eq "die"} {
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [nearest_track $layer {*}$location]
    }
    incr index
  }
}

proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

# EQUALIZER, WEST EDGE
# Each lane's symbol and error bits face its own stripe, lane 0 north. The
# shared valids sit between the subcarriers.
set stripe [expr {$height / 4.0}]
foreach lane {0 1 2 3} {
  set low [expr {16 * $lane}]
  set high [expr {$low + 15}]
  set top [expr {$height - $lane * $stripe - 1.0}]
  spread [concat [bits eq_sym_data $low $high] [bits eq_err_data $low $high]] M4 0 $top 0 [expr {$top - $stripe + 2.0}]
}
spread {eq_sym_valid eq_err_valid} M4 0 [expr {$height / 2.0 + 0.5}] 0 [expr {$height / 2.0 - 0.5}]

# DECODER, NOTCH EDGES
set west [expr {$notch_x - 0.042}]
set south [expr {$notch_y - 0.042}]
spread [bits llr_data 0 63] M4 $west [expr {$notch_y + 3.0}] $west [expr {$height - 1.0}] notch
spread [bits llr_data 64 127] M5 [expr {$notch_x + 3.0}] $south [expr {$width - 1.0}] $south notch
spread {llr_valid llr_last llr_ready} M4 $west [expr {$notch_y + 0.3}] $west [expr {$notch_y + 1.5}] notch

# CLOCKS, RESETS AND SCAN ENABLE, SOUTH EDGE AT THE CORNER
spread {axi_rst_n rst_n scan_en clk axi_clk} M5 [expr {$notch_x - 2.5}] 0 [expr {$notch_x + 2.5}] 0

# AXI, SOUTH EDGE OF THE ARM
set axi {axi_awvalid axi_awready}
lappend axi {*}[bits axi_awaddr 0 15] axi_wvalid axi_wready {*}[bits axi_wdata 0 31] {*}[bits axi_wstrb 0 3]
lappend axi axi_bvalid axi_bready {*}[bits axi_bresp 0 1] axi_arvalid axi_arready {*}[bits axi_araddr 0 15]
lappend axi axi_rvalid axi_rready {*}[bits axi_rdata 0 31] {*}[bits axi_rresp 0 1]
set axi_west [expr {$notch_x + 0.45 * ($width - $notch_x)}]
set axi_east [expr {$width - 5.0}]
spread $axi M5 $axi_west 0 $axi_east 0

# SCAN, SOUTH EDGE
# Chains 0 to 6 start and end under their strip of the die, chain 7 beside
# the AXI pins. M3 keeps them off the AXI pins' tracks.
for {set chain 0} {$chain < 7} {incr chain} {
  set x [expr {($chain + 0.5) * $width / 7.0}]
  spread [list "scan_in\[$chain\]" "scan_out\[$chain\]"] M3 [expr {$x - 0.5}] 0 [expr {$x + 0.5}] 0
}
set x [expr {($axi_west + $axi_east) / 2.0}]
spread {{scan_in[7]} {scan_out[7]}} M3 [expr {$x - 0.5}] 0 [expr {$x + 0.5}] 0

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

save_stage pins
