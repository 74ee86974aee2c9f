# CLOCK SLEW
# The builder leaves long branches and scattered leaves: after it, 180 clock
# pins were over 60 ps at SS. A net with a pin over the limit gets a stronger
# driver, and once at the strongest, a copy of its driver on the same input
# takes the far half of the sinks. A copy keeps the sinks' depth in the tree,
# where a buffer in front of them made them 100 ps late. Below a clock gate
# the copy loads the gate, which is made stronger in its turn; only a gate's
# own net, which no copy can serve, gets a buffer in front of its far half.
# REFRESH brings the parasitics up to date after each round.

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

proc slow_clock_nets {limit} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      if {[get_property [get_pins [$iterm getName]] slew_max] > $limit} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

proc repair_clock_slew {limit rounds refresh} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set stronger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
  for {set round 1} {$round <= $rounds} {incr round} {
    set nets [slow_clock_nets $limit]
    puts "CTS slew round $round: [llength $nets] clock nets with a pin over $limit ps"
    if {![llength $nets]} break
    foreach net $nets {
      set driver [driver_iterm $net]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $stronger $master]} {
        $inst swapMaster [$db findMaster [dict get $stronger $master]]
        continue
      }
      set copy [regexp {^BUF} $master]
      lassign [$inst getLocation] origin_x origin_y
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list [expr {abs($x - $origin_x) + abs($y - $origin_y)}] $iterm $x $y]
      }
      if {[llength $sinks] < 2} continue
      set far [lrange [lsort -real -index 0 $sinks] [expr {[llength $sinks] / 2}] end]
      set sum_x 0
      set sum_y 0
      foreach sink $far { set sum_x [expr {$sum_x + [lindex $sink 2]}]; set sum_y [expr {$sum_y + [lindex $sink 3]}] }
      set clone_master [expr {$copy ? [$inst getMaster] : [$db findMaster BUFx12f_ASAP7_75t_L]}]
      set clone_input [expr {$copy ? [[$inst findITerm A] getNet] : $net}]
      set index 0
      while {[$block findInst clock_copy_$index] ne "NULL"} { incr index }
      set clone [odb::dbInst_create $block $clone_master clock_copy_$index]
      set clone_net [odb::dbNet_create $block clock_copy_net_$index]
      $clone_net setSigType CLOCK
      [$clone findITerm A] connect $clone_input
      [$clone findITerm Y] connect $clone_net
      foreach sink $far {
        set iterm [lindex $sink 1]
        $iterm disconnect
        $iterm connect $clone_net
      }
      # A copy of a buffer that a port drives stays beside it: the port's net
      # is driven from outside the block, and run r10's copy of clk's first
      # root buffer, placed at its far sinks 100 um from the port, put 84 ps
      # of port wire in front of half the tree.
      if {$copy && [llength [$clone_input getBTerms]]} {
        $clone setLocation $origin_x $origin_y
      } else {
        $clone setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
      }
      $clone setPlacementStatus PLACED
    }
    uplevel #0 $refresh
  }
}
