source flow/load.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "detail_place"}]
open_stage $stage
read_sdc $sdc_func
if {[info exists ::env(CASE)]} { source $::env(CASE) }
set block [ord::get_db_block]
lassign [outline] width height notch_x notch_y margin
set faults 0

proc report {name problems {figure ""}} {
  global faults
  if {[llength $problems]} {
    incr faults
    puts "FAIL $name: [join [lrange $problems 0 9] {; }][expr {[llength $problems] > 10 ? " and [expr {[llength $problems] - 10}] more" : ""}]"
  } else {
    puts "PASS $name$figure"
  }
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { return {} }
  return [box_um [[lindex [$bterm getBPins] 0] getBBox]]
}

proc near {a b} { return [expr {abs($a - $b) < 0.01}] }

# UTILIZATION OVER THE L
# Cells, taps and macros over the core's L, fill left out, which stops a margin short of the
# notch. Placement starts at 46%, and the placer's repair may add a little.
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set l_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - $notch_x + $margin) * ($core_y1 - $notch_y + $margin)}]
set used 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set used [expr {$used + [master_area [$inst getMaster]]}]
}
set utilization [expr {100.0 * $used / $l_area}]
set problems {}
if {$utilization < 44.0 || $utilization > 50.0} { lappend problems [format "%.1f%% of the L, outside 44%% to 50%%" $utilization] }
report utilization $problems [format " (%.1f%% of %.0f um2)" $utilization $l_area]

# NOTCH
set keep_x [expr {$notch_x - $margin}]
set keep_y [expr {$notch_y - $margin}]
set problems {}
foreach inst [$block getInsts] {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$x1 > $keep_x + 0.001 && $y1 > $keep_y + 0.001} { lappend problems "[$inst getName] is placed in the notch" }
}
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  if {$x1 > $keep_x + 0.001 && $y1 > $keep_y + 0.001} { lappend problems "row [$row getName] enters the notch" }
}
set covered 0
foreach blockage [$block getBlockages] {
  lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
  if {![$blockage isSoft] && $x0 <= $keep_x + 0.001 && $y0 <= $keep_y + 0.001 && $x1 >= $width - 0.001 && $y1 >= $height - 0.001} { set covered 1 }
}
if {!$covered} { lappend problems "no hard placement blockage covers the notch" }
# The obstructions may stand off the notch's edges by the floorplan's pin
# clearance, at most 0.1 um.
set clearance_property [odb::dbIntProperty_find $block notch_clearance]
set clearance [expr {$clearance_property eq "NULL" ? 0.0 : min([microns [$clearance_property getValue]], 0.1)}]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    lassign [box_um $box] x0 y0 x1 y1
    if {$x0 <= $notch_x + $clearance + 0.001 && $y0 <= $notch_y + $clearance + 0.001 && $x1 >= $width - 0.001 && $y1 >= $height - 0.001} { set covered 1 }
  }
  if {!$covered} { lappend problems "no routing obstruction over the notch on [$layer getName]" }
}
report notch $problems

# PIN SIDES
set problems {}
set stripe [expr {$height / 4.0}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $name]
  if {![llength $box]} { lappend problems "$name has no pin"; continue }
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set bit -1
  regexp {\[(\d+)\]$} $name -> bit
  set south [near $y0 0]
  switch -glob $name {
    eq_sym_valid - eq_err_valid {
      set good [near $x0 0]
    }
    eq_* {
      set lane [expr {$bit / 16}]
      set good [expr {[near $x0 0] && $y <= $height - $lane * $stripe && $y >= $height - ($lane + 1) * $stripe}]
    }
    llr_data* {
      if {$bit < 64} {
        set good [expr {[near $x1 $notch_x] && $y > $notch_y}]
      } else {
        set good [expr {[near $y1 $notch_y] && $x > $notch_x}]
      }
    }
    llr_valid - llr_last - llr_ready {
      set good [expr {hypot($x - $notch_x, $y - $notch_y) < 5.0}]
    }
    axi_clk - axi_rst_n - clk - rst_n - scan_en {
      set good [expr {$south && abs($x - $notch_x) < 10.0}]
    }
    axi_* {
      set good [expr {$south && $x > $notch_x}]
    }
    scan_* {
      set good $south
    }
    default {
      set good 0
    }
  }
  if {!$good} { lappend problems [format "%s at (%.2f, %.2f)" $name $x $y] }
}
report "pin sides" $problems

# PIN TRACKS
# Each signal pin's centre line lies on a track of its layer, across the
# layer's direction, so that the router finds its access on the grid
# (DRT-0421 warns of a pin off it).
set problems {}
set tech [[ord::get_db] getTech]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL"} { lappend problems "[$bterm getName] on [$layer getName], a layer with no tracks"; continue }
      if {[$layer getDirection] eq "VERTICAL"} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set tracks [$grid getGridX]
      } else {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set tracks [$grid getGridY]
      }
      if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
        lappend problems [format "%s on %s off its tracks at %.3f um" [$bterm getName] [$layer getName] [microns $centre]]
      }
    }
  }
}
report "pin tracks" $problems

# STRAP KEEP-OUT
# Supply shapes on a pin's layer and the layer above stand clear of the pin by
# that layer's spacing to wide metal, its minimum width and one pitch, room for
# the router's wire or via pad beside the strap: 0.072 + 0.024 + 0.048 =
# 0.144 um on M4 and M5, 0.072 + 0.032 + 0.064 = 0.168 um on M6. M3 has no
# wide-metal rule and needs 0.072 um.
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      set strap_width [expr {min([$box getDX], [$box getDY])}]
      set needed [expr {[$layer getSpacing $strap_width] + [$layer getWidth] + [$layer getPitch]}]
      dict lappend straps [$layer getRoutingLevel] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $needed \
        [$layer getName] "[$net getName] [$layer getName] [string tolower [$box getWireShapeType]]"]
    }
  }
}

set problems {}
if {![dict size $straps]} { lappend problems "no supply straps in the database" }
set nearest {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin_name [$bterm getName]
  set worst {}
  foreach bpin [$bterm getBPins] {
    foreach pin [$bpin getBoxes] {
      set pin_layer [$pin getTechLayer]
      lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] px0 py0 px1 py1
      foreach level [list [$pin_layer getRoutingLevel] [expr {[$pin_layer getRoutingLevel] + 1}]] {
        if {![dict exists $straps $level]} continue
        foreach strap [dict get $straps $level] {
          lassign $strap sx0 sy0 sx1 sy1 needed strap_layer strap_name
          set dx [expr {max($sx0 - $px1, $px0 - $sx1)}]
          set dy [expr {max($sy0 - $py1, $py0 - $sy1)}]
          # Overlapping shapes give the negative depth of the overlap.
          if {$dx < 0 && $dy < 0} {
            set distance [expr {max($dx, $dy)}]
          } else {
            set distance [expr {hypot(max($dx, 0), max($dy, 0))}]
          }
          if {![dict exists $nearest $strap_layer] || $distance < [lindex [dict get $nearest $strap_layer] 0]} {
            dict set nearest $strap_layer [list $distance $pin_name]
          }
          set slack [expr {$distance - $needed}]
          if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack $distance $needed [$pin_layer getName] $strap_name [list $sx0 $sy0 $sx1 $sy1]]
          }
        }
      }
    }
  }
  if {![llength $worst] || [lindex $worst 0] >= 0} continue
  lassign $worst slack distance needed pin_layer strap_name box
  set gap [expr {$distance < 0 ? [format "overlap by %.3f um" [microns [expr {-$distance}]]] : [format "are %.3f um apart" [microns $distance]]}]
  lappend problems [list $slack $pin_name [format "%s on %s and %s (%.3f %.3f %.3f %.3f) %s, %.3f um needed" \
    $pin_name $pin_layer $strap_name {*}[lmap value $box {microns $value}] $gap [microns $needed]]]
}
set problems [lmap problem [lsort -real -index 0 [lsort -dictionary -index 1 $problems]] {lindex $problem 2}]
set figures [lmap layer [lsort [dict keys $nearest]] {
  lassign [dict get $nearest $layer] distance pin_name
  format "%s %.3f um at %s" $layer [microns $distance] $pin_name
}]
report "strap keep-out" $problems " (nearest [join $figures {, }])"

# MACRO ORIENTATION
set problems {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  if {[$inst getOrient] ni {R0 MY}} { lappend problems "[$inst getName] is [$inst getOrient]" }
}
if {[llength $macros] != 9} { lappend problems "[llength $macros] macros instead of 9" }
report "macro orientation" $problems

# MACRO CHANNELS
# Each macro's pin face (west in R0, east in MY) keeps 6 um of core clear of
# other macros and of the notch.
set problems {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getOrient] eq "MY"} {
    set channel [list $x1 $y0 [expr {$x1 + 6.0}] $y1]
  } else {
    set channel [list [expr {$x0 - 6.0}] $y0 $x0 $y1]
  }
  lassign $channel cx0 cy0 cx1 cy1
  if {$cx0 < $core_x0 - 0.001 || $cx1 > $core_x1 + 0.001} { lappend problems "[$inst getName] faces the core edge" }
  if {$cx1 > $keep_x + 0.001 && $cy1 > $keep_y + 0.001} { lappend problems "[$inst getName] faces the notch" }
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    if {$cx0 < $ox1 && $ox0 < $cx1 && $cy0 < $oy1 && $oy0 < $cy1} { lappend problems "[$inst getName] faces [$other getName]" }
  }
}
report "macro channels" $problems

# ROUTING LAYERS
# Signals stay on M1 to M7, and the grid ends on M7, where the supply pins are.
set problems {}
set top_number [[[[ord::get_db] getTech] findLayer M7] getRoutingLevel]
if {$max_signal_layer ne "M7"} { lappend problems "the flow routes signals up to $max_signal_layer" }
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_number} { lappend problems "pin [$bterm getName] on [$layer getName]" }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne "M7"} { lappend problems "supply pin [$bterm getName] on [$layer getName]" }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} { lappend problems "[$net getName] has a wire on [[$box getTechLayer] getName]" }
    }
  }
}
report "routing layers" $problems

# SCAN CHAINS
# Each chain runs from scan_in[k] through SI and QN pins, and through any
# buffer or hold delay cell, to scan_out[k]. Chain 7 holds the axi_clk flops alone.
proc scan_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} { lappend found $inst }
    if {([string match BUF* $master] || [string match HB* $master]) && $pin eq "A"} {
      lappend found {*}[scan_next [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [$bterm getName] }
  }
  return $found
}

set problems {}
set clock_of {}
foreach clock {clk axi_clk} {
  foreach inst [all_registers -clock $clock -cells] { dict set clock_of [sta::sta_to_db_inst $inst] $clock }
}
set seen {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clocks {}
  set length 0
  while 1 {
    set next [scan_next $net]
    if {[llength $next] != 1} { lappend problems "chain $chain forks or stops after $length flops"; break }
    set next [lindex $next 0]
    if {[string match scan_out* $next]} {
      if {$next ne "scan_out\[$chain\]"} { lappend problems "chain $chain ends at $next" }
      break
    }
    if {[dict exists $seen $next]} { lappend problems "chain $chain loops"; break }
    dict set seen $next 1
    incr length
    if {[dict exists $clock_of $next]} { dict set clocks [dict get $clock_of $next] 1 }
    set net [[$next findITerm QN] getNet]
  }
  set expected [expr {$chain == 7 ? "axi_clk" : "clk"}]
  if {[dict keys $clocks] ne $expected} { lappend problems "chain $chain is clocked by [dict keys $clocks]" }
  lappend lengths $length
}
set enable [[$block findBTerm scan_en] getNet]
set enables [list $enable]
for {set i 0} {$i < [llength $enables]} {incr i} {
  foreach iterm [[lindex $enables $i] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { lappend enables [[[$iterm getInst] findITerm Y] getNet] }
  }
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![dict exists $seen $inst]} { lappend problems "[$inst getName] is on no chain" }
  if {[[$inst findITerm SE] getNet] ni $enables} { lappend problems "[$inst getName] has SE off scan_en" }
}
report "scan chains" $problems " (lengths [join $lengths {, }])"

if {$faults} { error "$faults floorplan checks failed" }
