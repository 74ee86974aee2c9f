source flow/load.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "pdn"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
lassign [outline] width height notch_x notch_y margin

# CHIP STRAPS
# The chip's M8 straps run east to west at 20 um for each net, VDD and VSS
# 10 um apart. The block is fed where they cross its own M7 straps.
set pitch 20.0
set first {VDD 5.0 VSS 15.0}

puts "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set low [microns [$box yMin]]
      set high [microns [$box yMax]]
      for {set y [dict get $first $net]} {$y < $height} {set y [expr {$y + $pitch}]} {
        if {$y <= $low || $y >= $high} continue
        if {$x >= $notch_x && $y >= $notch_y} continue
        lappend points [format {["M7", %.3f, %.3f]} $x $y]
      }
    }
  }
  if {![llength $points]} { error "no M7 strap of $net meets the chip's straps" }
  puts "sources.$net = \["
  foreach point [lsort -dictionary $points] { puts "  $point," }
  puts "\]"
}
