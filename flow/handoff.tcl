source flow/load.tcl
set handoff_dir $build_dir/handoff
read_db $build_dir/final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [outline] width height notch_x notch_y margin
set clearance [microns [[odb::dbIntProperty_find $block notch_clearance] getValue]]

# NETLIST WITHOUT PHYSICAL CELLS
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $handoff_dir/dmp_logic.v

# ABSTRACT
# The tool's pins are kept. Its obstructions are written again: it covers the
# whole box on every layer that the database names, M8, M9 and the notch
# included, which would keep the chip's straps off the block and its wires
# off the LLR pins.
write_abstract_lef -bloat_occupied_layers $build_dir/dmp_tool.lef
set channel [open $build_dir/dmp_tool.lef]
set text [read $channel]
close $channel
set start [string first "\n  OBS\n" $text]
if {$start < 0} { error "the tool's abstract has no OBS section" }

# The block's wires reach up to the notch clearance into the notch, so each
# layer is obstructed over the L and a strip of that width along the notch's
# inner edges. The strip opens in front of each LLR pin on the pin's own layer,
# one pitch to each side, so that the chip can reach the pin from the notch.
set windows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set pitch [microns [[$tech findLayer $layer] getPitch]]
      lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x0 y0 x1 y1
      if {abs($x1 - $notch_x) < 1e-3 && $y0 >= $notch_y} {
        dict lappend windows $layer west [expr {$y0 - $pitch}] [expr {$y1 + $pitch}]
      } elseif {abs($y1 - $notch_y) < 1e-3 && $x0 >= $notch_x} {
        dict lappend windows $layer south [expr {$x0 - $pitch}] [expr {$x1 + $pitch}]
      }
    }
  }
}
set edge_x [expr {$notch_x + $clearance}]
set edge_y [expr {$notch_y + $clearance}]
proc strip {layer edge low high from to} {
  global windows
  set spans {}
  if {[dict exists $windows $layer]} {
    foreach {side start end} [dict get $windows $layer] {
      if {$side eq $edge} { lappend spans [list $start $end] }
    }
  }
  set pieces {}
  set at $from
  foreach span [lsort -real -index 0 $spans] {
    lassign $span start end
    if {$start > $at} { lappend pieces $at $start }
    set at [expr {max($at, $end)}]
  }
  if {$at < $to} { lappend pieces $at $to }
  set rects {}
  foreach {start end} $pieces {
    if {$edge eq "west"} {
      lappend rects [list $low $start $high $end]
    } else {
      lappend rects [list $start $low $end $high]
    }
  }
  return $rects
}
set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set rects [list [list 0 0 $width $notch_y] [list 0 $notch_y $notch_x $height]]
  lappend rects {*}[strip $layer west $notch_x $edge_x $notch_y $height]
  lappend rects {*}[strip $layer south $notch_y $edge_y $edge_x $width]
  append obstructions "    LAYER $layer ;\n"
  foreach rect $rects { append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}$rect] }
}
append obstructions "  END\nEND $design\n\nEND LIBRARY\n"
set channel [open $handoff_dir/dmp.lef w]
puts -nonewline $channel "[string range $text 0 $start]$obstructions"
close $channel
puts [format "HANDOFF abstract %.2f x %.2f um, M1 to M7 obstructed over the L and %.2f um into the notch, %d windows at LLR pins" \
  $width $height $clearance [expr {[llength [join [dict values $windows]]] / 3}]]

# OUTLINE FOR THE CHECK
set channel [open $build_dir/handoff_outline.txt w]
puts $channel [list $width $height $notch_x $notch_y $clearance]
close $channel
