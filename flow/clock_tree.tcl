source flow/load.tcl
open_stage detail_place
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocked the SRAMs
# 250 ps ahead of their registers and cost thousands of hold buffers. Their
# clock pins leave the net for the build and join the register tree after it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "CTS parked [llength $sram_clock_pins] SRAM clock pins"

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um, but the tree runs on M5.
set_wire_rc -clock -layer M5
# The lane stripes run the width of the die, so branches get a repeater
# every 40 um.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -distance_between_buffers 40

# ROOT WIRES
# The ports sit on the south edge, far from the root buffers that the builder
# puts at the centre of the sinks. Each port gets a buffer at the core's edge
# and repeaters every 35 um on the way to the root.
foreach port {clk axi_clk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set port_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set port_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set sum_x 0
  set sum_y 0
  set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set root_x [expr {$sum_x / [llength $loads]}]
  set root_y [expr {$sum_y / [llength $loads]}]
  set repeaters [expr {int([microns [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]] / 35.0)}]
  for {set k $repeaters} {$k >= 0} {incr k -1} {
    set x [expr {$port_x + ($root_x - $port_x) * $k / ($repeaters + 1)}]
    set y [expr {$port_y + ($root_y - $port_y) * $k / ($repeaters + 1)}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$net getName]] -location [list [microns $x] [microns $y]] \
      -buffer_name ${port}_root_$k -net_name ${port}_root_net_$k
  }
}

# ARRIVALS
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} { return "" }
  return [expr {([$early arrival] + [$late arrival]) * 0.5e12}]
}

proc mean_register_arrival {clock} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Nets of a tree above its clock gates, with the input pins that they drive.
proc ungated_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend nets $out }
    }
  }
  return $found
}

# CLOCK SLEW
# 45 ps at SS on placement estimates leaves room for TT's 60 ps once routed.
source flow/clock_slew.tcl
repair_clock_slew 45.0 8 {estimate_parasitics -placement}

# LEAF BALANCE
# The builder balances gated subtrees against the rest only coarsely: after
# it, the groups of clk's registers spread over 120 ps. Every net that drives
# registers is a group. A group more than 10 ps ahead of the clock's mean gets
# delay buffers in front of its driver, about 12 ps each at SS.
set delay_cell BUFx4_ASAP7_75t_L
set delay_index 0
foreach round {1 2} {
  foreach clock {clk axi_clk} {
    sta::worst_slack_cmd max
    set groups [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [clock_arrival $pin]
      if {$arrival eq ""} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict lappend groups [$net getName] $arrival
    }
    set sum 0.0
    set count 0
    dict for {name arrivals} $groups {
      foreach arrival $arrivals { set sum [expr {$sum + $arrival}]; incr count }
    }
    set mean [expr {$sum / $count}]
    set delayed 0
    dict for {name arrivals} $groups {
      set group_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set buffers [expr {min(4, int(($mean - 10.0 - $group_mean) / 12.0 + 0.5))}]
      if {$buffers < 1} continue
      set driver [driver_iterm [$block findNet $name]]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      for {set i 0} {$i < $buffers} {incr i} {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [[$inst findITerm A] getName]] \
          -location [list [microns $x] [microns $y]] -buffer_name clock_delay_$delay_index -net_name clock_delay_net_$delay_index
        incr delay_index
      }
      incr delayed
    }
    puts [format "CTS balance round %d %s: mean %.1f ps, %d groups delayed" $round $clock $mean $delayed]
  }
  estimate_parasitics -placement
}

# SRAM TAPS
# Each SRAM hangs on the nearest pin of clk's tree above the clock gates that
# arrives at least 60 ps before the registers' mean. A buffer beside that pin
# drives the wire to the macro, and delay buffers at the macro bring its clock
# to 20 ps ahead of the mean, which its read paths need.
set mean [mean_register_arrival clk]
set tap_pins {}
foreach net [ungated_nets [$block findNet clk]] {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set arrival [clock_arrival [get_pins [$iterm getName]]]
    if {$arrival eq "" || $arrival > $mean - 60.0} continue
    lappend tap_pins [list $net $iterm]
  }
}
set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_driver_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set sram_index 0
foreach inst [lsort -unique [lmap iterm $sram_clock_pins {$iterm getInst}]] {
  set pins [lmap iterm $sram_clock_pins {expr {[$iterm getInst] eq $inst ? $iterm : [continue]}}]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach tap $tap_pins {
    lassign $tap net iterm
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  lassign $best tap_net tap_iterm
  lassign [$tap_iterm getAvgXY] found tap_x tap_y
  set tap_buffer [odb::dbInst_create $block $sram_buffer_master sram_tap_$sram_index]
  set wire_net [odb::dbNet_create $block sram_wire_$sram_index]
  $wire_net setSigType CLOCK
  [$tap_buffer findITerm A] connect $tap_net
  [$tap_buffer findITerm Y] connect $wire_net
  $tap_buffer setLocation $tap_x $tap_y
  $tap_buffer setPlacementStatus PLACED
  set pin_buffer [odb::dbInst_create $block $sram_driver_master sram_clock_buffer_$sram_index]
  set pin_net [odb::dbNet_create $block sram_clock_$sram_index]
  $pin_net setSigType CLOCK
  [$pin_buffer findITerm A] connect $wire_net
  [$pin_buffer findITerm Y] connect $pin_net
  foreach iterm $pins { $iterm connect $pin_net }
  $pin_buffer setLocation $pin_x $pin_y
  $pin_buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set chain 0
  while {$chain < 8} {
    sta::worst_slack_cmd max
    set arrival [clock_arrival [get_pins [[lindex $pins 0] getName]]]
    if {$arrival >= $mean - 30.0} break
    insert_buffer -buffer_cell $delay_cell -net [get_nets [$wire_net getName]] -location [list [microns $pin_x] [microns $pin_y]] \
      -buffer_name sram_delay_${sram_index}_$chain -net_name sram_delay_net_${sram_index}_$chain
    estimate_parasitics -placement
    incr chain
  }
  puts [format "CTS %s from %s, %.1f um away, %d delay buffers, clock at %.1f ps against a mean of %.1f ps" \
    [$inst getName] [$tap_iterm getName] [microns $best_distance] $chain $arrival $mean]
  incr sram_index
}
detailed_placement
check_placement -verbose

save_stage clock_tree
