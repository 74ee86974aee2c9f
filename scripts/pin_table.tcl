source flow/load.tcl
read_db $build_dir/final.odb
set block [ord::get_db_block]
lassign [outline] width height notch_x notch_y margin
set run $::env(RUN)

# PINS BY BUS
set interfaces {eq_ Equalizer llr_ Decoder clk Clocks axi_clk Clocks rst_n Resets axi_rst_n Resets scan_ Test axi_ AXI4-Lite}
set buses [dict create]
set scalars {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    lassign [list $name 0] bus bit
    lappend scalars $name
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x < 1.0} {
    set edge "west"
  } elseif {$y < 1.0} {
    set edge "south"
  } elseif {abs($x - $notch_x) < 1.0 && $y > $notch_y} {
    set edge "notch, west"
  } elseif {abs($y - $notch_y) < 1.0 && $x > $notch_x} {
    set edge "notch, south"
  } else {
    error "$name at ($x, $y) is on no edge of the L"
  }
  set interface ""
  foreach {prefix label} $interfaces {
    if {$name eq $prefix || ($prefix ne "clk" && [string match ${prefix}* $name])} { set interface $label; break }
  }
  if {$interface eq ""} { error "$name belongs to no interface" }
  dict lappend buses $bus [list $bit $x $y [[$box getTechLayer] getName] $edge [string tolower [$bterm getIoType]] $interface]
}

# RUNS OF BITS
# A bus is split where its edge or its layer changes, where it turns back, or
# where two bits lie more than 1.5 times the bus's median step apart. Pins sit
# on tracks, so the steps within a run differ by up to one track and the pitch
# is their mean.
set rows {}
proc add_row {bus series} {
  global rows scalars
  lassign [lindex $series 0] low x0 y0 layer edge direction interface
  lassign [lindex $series end] high x1 y1
  if {$bus in $scalars} {
    set name $bus
  } elseif {$low == $high} {
    set name "$bus\[$low\]"
  } else {
    set name "$bus\[$high:$low\]"
  }
  set pitch [expr {[llength $series] > 1 ? [format %.2f [expr {hypot($x1 - $x0, $y1 - $y0) / ([llength $series] - 1)}]] : ""}]
  set along [expr {[string match *west $edge] ? $y0 : $x0}]
  set last [expr {[llength $series] > 1 ? [format "%.3f, %.3f" $x1 $y1] : ""}]
  lappend rows [list $interface $edge $along $name $direction $layer [format "%.3f, %.3f" $x0 $y0] $last $pitch]
}
dict for {bus pins} $buses {
  set pins [lsort -integer -index 0 $pins]
  set steps {}
  foreach previous [lrange $pins 0 end-1] pin [lrange $pins 1 end] {
    lappend steps [expr {[lindex $pin 1] - [lindex $previous 1] + [lindex $pin 2] - [lindex $previous 2]}]
  }
  set sizes [lsort -real [lmap step $steps { expr {abs($step)} }]]
  set median [expr {[llength $sizes] ? [lindex $sizes [expr {[llength $sizes] / 2}]] : 0}]
  set series [list [lindex $pins 0]]
  set heading 0
  foreach pin [lrange $pins 1 end] step $steps {
    lassign [lindex $series end] - - - previous_layer previous_edge
    lassign $pin - - - layer edge
    set turned [expr {$heading * $step < 0}]
    set heading [expr {$step > 0 ? 1 : -1}]
    if {$layer ne $previous_layer || $edge ne $previous_edge || $turned || abs($step) > 1.5 * $median} {
      set heading 0
      add_row $bus $series
      set series {}
    }
    lappend series $pin
  }
  add_row $bus $series
}

# SUPPLY PINS
set supplies {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set count 0
  set widths {}
  set xs {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr count
      lappend widths [format %.3f [microns [expr {[$box xMax] - [$box xMin]}]]]
      lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set layer [[$box getTechLayer] getName]
    }
  }
  set xs [lsort -real $xs]
  lappend supplies [list $net $layer $count [join [lsort -unique -real $widths] {, }] [format %.3f [lindex $xs 0]] [format %.3f [lindex $xs end]]]
}

# TABLES
set order {Equalizer Decoder Clocks Resets AXI4-Lite Test}
set edges {west {notch, west} {notch, south} south}
set rows [lsort -command {apply {{a b} {
  global order edges
  foreach index {0 1} list [list $order $edges] {
    set difference [expr {[lsearch -exact $list [lindex $a $index]] - [lsearch -exact $list [lindex $b $index]]}]
    if {$difference} { return $difference }
  }
  set direction [expr {[lindex $a 1] eq "west" || [lindex $a 1] eq "notch, west" ? -1 : 1}]
  return [expr {$direction * ([lindex $a 2] < [lindex $b 2] ? -1 : [lindex $a 2] > [lindex $b 2])}]
}}} $rows]
set channel [open doc/pin_table.rst w]
puts $channel "The tables are written by ``scripts/pin_table.tcl`` (``make pin-table RUN=$run``) from the final"
puts $channel "database of run $run. Positions are pin centres in um from the lower left corner of the die."
puts $channel "A bus is listed in runs of evenly spaced bits, the first pin being its lowest bit."
puts $channel ""
puts $channel ".. list-table:: Signal pins (run $run)"
puts $channel "   :header-rows: 1"
puts $channel ""
foreach heading {interface edge pins direction layer "first pin" "last pin" "pitch (um)"} {
  puts $channel [expr {$heading eq "interface" ? "   * - $heading" : "     - $heading"}]
}
foreach row $rows {
  lassign $row interface edge - name direction layer first last pitch
  puts $channel "   * - $interface"
  foreach value [list $edge "``$name``" $direction $layer $first $last $pitch] { puts $channel [string trimright "     - $value"] }
}
puts $channel ""
puts $channel ".. list-table:: Supply pins (run $run)"
puts $channel "   :header-rows: 1"
puts $channel ""
foreach heading {net layer straps "width (um)" "westmost x (um)" "eastmost x (um)"} {
  puts $channel [expr {$heading eq "net" ? "   * - $heading" : "     - $heading"}]
}
foreach supply $supplies {
  lassign $supply net layer count width west east
  puts $channel "   * - ``$net``"
  foreach value [list $layer $count $width $west $east] { puts $channel "     - $value" }
}
close $channel
puts "PINS [llength $rows] rows of signal pins written to doc/pin_table.rst"
