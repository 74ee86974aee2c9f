source flow/setup.tcl
set_thread_count $threads
set handoff_dir $build_dir/handoff
set netlist $::env(NETLIST)
set abstract [expr {[info exists ::env(ABSTRACT)] ? $::env(ABSTRACT) : "$handoff_dir/dmp.lef"}]

# VIEWS AS THE CHIP READS THEM
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_lef $abstract
read_verilog $handoff_dir/$netlist
link_design $design
set db [ord::get_db]
set block [ord::get_db_block]
set faults {}

# NETLIST
set counts [dict create logic 0 physical 0]
foreach inst [$block getInsts] {
  set kind [expr {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]] ? "physical" : "logic"}]
  dict incr counts $kind
}
puts "CHECK $netlist: [dict get $counts logic] logic and [dict get $counts physical] physical instances, [llength [$block getBTerms]] ports"
if {$netlist eq "dmp_logic.v" && [dict get $counts physical]} { lappend faults "$netlist holds physical cells" }
if {[dict get $counts logic] == 0} { lappend faults "$netlist holds no logic" }

# PINS AGAINST PORTS
set master [$db findMaster $design]
if {$master eq "NULL"} { error "$abstract holds no macro $design" }
if {[$master getType] ne "BLOCK"} { lappend faults "$design is of class [$master getType], not BLOCK" }
set ports {}
foreach bterm [$block getBTerms] { dict set ports [$bterm getName] [$bterm getIoType] }
set pins 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
  }
  set layers [lsort -unique $layers]
  if {![llength $layers]} { lappend faults "pin $name has no shape" }
  if {$name in {VDD VSS}} {
    if {$layers ne "M7"} { lappend faults "supply pin $name is on $layers, not M7" }
    continue
  }
  incr pins
  if {![dict exists $ports $name]} {
    lappend faults "pin $name is no port of the netlist"
  } elseif {[dict get $ports $name] ne [$mterm getIoType]} {
    lappend faults "pin $name is [$mterm getIoType], its port [dict get $ports $name]"
  }
}
foreach name [dict keys $ports] {
  if {[$master findMTerm $name] eq "NULL"} { lappend faults "port $name has no pin" }
}
foreach net {VDD VSS} {
  if {[$master findMTerm $net] eq "NULL"} { lappend faults "no supply pin $net" }
}

# OBSTRUCTIONS
# Every layer from M1 to M7 is covered over the L and the strip of the notch
# clearance along the notch's inner edges, and nothing else. Each pin on a
# notch edge must be open to the notch.
set units [$db getDbuPerMicron]
proc microns_of {box} {
  global units
  return [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
}
set channel [open $build_dir/handoff_outline.txt]
lassign [read $channel] width height notch_x notch_y clearance
close $channel
set size [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
if {abs([lindex $size 0] - $width) > 1e-3 || abs([lindex $size 1] - $height) > 1e-3} { lappend faults "size $size, not $width x $height" }
set arm [list 0 0 $width $notch_y]
set leg [list 0 $notch_y $notch_x $height]
set inner [list [expr {$notch_x + $clearance}] [expr {$notch_y + $clearance}] $width $height]
set covered [dict create]
foreach box [$master getObstructions] { dict lappend covered [[$box getTechLayer] getName] [microns_of $box] }
foreach layer [dict keys $covered] {
  if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} { lappend faults "obstruction on $layer, outside M1 to M7" }
}
set l_area [expr {$width * $notch_y + $notch_x * ($height - $notch_y)}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $covered $layer]} { lappend faults "no obstruction on $layer"; continue }
  set in_l 0.0
  set in_notch 0.0
  foreach rect [dict get $covered $layer] {
    set in_l [expr {$in_l + [overlap $rect $arm] + [overlap $rect $leg]}]
    set in_notch [expr {$in_notch + [overlap $rect $inner]}]
  }
  if {abs($in_l - $l_area) > 0.01} { lappend faults [format "%s covers %.2f of the L's %.2f um2" $layer $in_l $l_area] }
  if {$in_notch > 1e-6} { lappend faults [format "%s covers %.2f um2 of the notch" $layer $in_notch] }
}
set open_pins 0
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lassign [microns_of $box] x0 y0 x1 y1
      if {abs($x1 - $notch_x) < 1e-3 && $y0 >= $notch_y} {
        set front [list $x1 $y0 [expr {$x1 + $clearance}] $y1]
      } elseif {abs($y1 - $notch_y) < 1e-3 && $x0 >= $notch_x} {
        set front [list $x0 $y1 $x1 [expr {$y1 + $clearance}]]
      } else {
        continue
      }
      set blocked 0.0
      foreach rect [dict get $covered $layer] { set blocked [expr {$blocked + [overlap $rect $front]}] }
      if {$blocked > 1e-6} { lappend faults "pin [$mterm getName] is closed to the notch on $layer" } else { incr open_pins }
    }
  }
}
set llr_ports [llength [lsearch -all [dict keys $ports] llr_*]]
if {$open_pins != $llr_ports} { lappend faults "$open_pins pins open to the notch, not the $llr_ports LLR ports" }
puts "CHECK abstract $width x $height um, $pins signal pins, $open_pins of them open to the notch"

if {[llength $faults]} {
  foreach fault $faults { puts "FAIL $fault" }
  exit 1
}
puts "PASS $netlist and [file tail $abstract] read and linked"
