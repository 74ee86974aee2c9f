# SPLIT WIRE ENDS IN PINS
# The router routes the die in windows whose edges lie on gcell lines, and it
# saves a wire that crosses an edge as two pieces that end on that edge. When
# a later session routes a window with the same edge, a piece that ends there
# inside a pin of its own net brings the pin into the window, and the router
# stops on it (DRT-1231) if none of the pin's access points lies inside the
# window. Each net with a piece that ends on a gcell line inside one of its
# own pins is returned, also where the pin has access points on both sides of
# the line, since they are not read here.
proc split_end_nets {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  foreach axis {x y} lines [list [$grid getGridX] [$grid getGridY]] {
    foreach line $lines { dict set gcell_lines $axis $line 1 }
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    # Ends of wire pieces on a gcell line
    set ends {}
    set path_itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        set box [$shape getBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set layer [[$shape getTechLayer] getName]
        # Both ends of a piece are read along both axes: in run r11 a 3 nm M2
        # piece, from the gcell line to a via inside the pin, was taller than
        # long, and read by its shape alone it hid the end that stopped the
        # router (DRT-1231).
        set y [expr {($y0 + $y1) / 2}]
        foreach x [list $x0 $x1] {
          if {[dict exists $gcell_lines x $x]} { lappend ends [list $layer $x $y] }
        }
        set x [expr {($x0 + $x1) / 2}]
        foreach y [list $y0 $y1] {
          if {[dict exists $gcell_lines y $y]} { lappend ends [list $layer $x $y] }
        }
      }
    }
    if {![llength $ends]} continue

    # Pins of the net that hold such an end
    foreach iterm [$net getITerms] {
      set bbox [$iterm getBBox]
      foreach end $ends {
        lassign $end layer x y
        if {$x < [$bbox xMin] || $x > [$bbox xMax] || $y < [$bbox yMin] || $y > [$bbox yMax]} continue
        if {[pin_shape_holds $iterm $layer $x $y]} {
          lappend found [list [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $layer $x $y]
        }
      }
    }
  }
  return $found
}

# Pin shapes are placed by the cell's orientation: standard cells are R0, MX,
# MY or R180.
proc pin_shape_holds {iterm layer x y} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] origin_x origin_y
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
      if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
      if {$x >= $origin_x + $x0 && $x <= $origin_x + $x1 && $y >= $origin_y + $y0 && $y <= $origin_y + $y1} { return 1 }
    }
  }
  return 0
}
