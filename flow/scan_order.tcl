# SCAN ORDER AFTER THE TREE
# The chains were stitched by location before the tree existed, so neighbours
# on a chain often hang on different leaves of the tree, and each such step
# from an early leaf to a late one is a hold path with no logic to delay it.
# Each chain keeps its flops, its ends and its clock. Its flops are regrouped by
# the clock net at their CLK pins, the groups follow one another in the order
# of their mean position on the stitched chain, and within a group the flops
# keep their stitched order. Steps between leaves then number about the leaves
# of the chain's strip rather than about its flops.

# The flops of one chain in order, from scan_in[k] through SI and QN pins.
# Buffers that placement put between a QN pin and the next SI are passed.
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set seen [dict create]
  while {1} {
    set next ""
    set nets [list $net]
    while {[llength $nets] && $next eq ""} {
      set current [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$current getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} { set next $inst; break }
        if {[regexp {^(BUF|HB)} $master]} { lappend nets [[$inst findITerm Y] getNet] }
      }
    }
    if {$next eq ""} break
    if {[dict exists $seen [$next getName]]} { error "SCAN chain $chain loops at [$next getName]" }
    dict set seen [$next getName] 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

proc clock_net_name {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Steps between flops on different clock nets, the figure that the order lowers.
proc leaf_steps {flops} {
  set steps 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[clock_net_name [lindex $flops $i]] ne [clock_net_name [lindex $flops [expr {$i - 1}]]]} { incr steps }
  }
  return $steps
}

proc order_by_leaf {flops} {
  set groups [dict create]
  set position 0
  foreach inst $flops {
    dict lappend groups [clock_net_name $inst] [list $position $inst]
    incr position
  }
  set keyed {}
  dict for {name members} $groups {
    set sum 0
    foreach member $members { incr sum [lindex $member 0] }
    lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
  }
  set order {}
  foreach group [lsort -real -index 0 $keyed] {
    foreach member [lsort -integer -index 0 [lindex $group 1]] { lappend order [lindex $member 1] }
  }
  return $order
}

# Stitch again: each SI leaves its old net for the QN net of its new neighbour,
# and the input of scan_out[k]'s port buffer (from the placement stage) moves
# to the QN net of the new last flop. Buffers and nets left without loads by
# the move are removed. Run r12 moved the port itself, which left the port
# buffer without a load, so every scan_out pin met a flop with no buffer
# between (sign-off's port_buffers).
proc restitch {chain order} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set old_nets {}
  foreach inst $order {
    set iterm [$inst findITerm SI]
    set old [$iterm getNet]
    if {$old ne $previous} {
      if {$old ne "NULL"} { lappend old_nets $old; $iterm disconnect }
      $iterm connect $previous
    }
    set previous [output_net $inst]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set buffer ""
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "OUTPUT" && [regexp {^BUF} [[$inst getMaster] getName]]} { set buffer $inst }
  }
  if {$buffer eq ""} { error "SCAN chain $chain: scan_out\[$chain\] has no port buffer" }
  set input [$buffer findITerm A]
  set old [$input getNet]
  if {$old ne $previous} {
    $input disconnect
    $input connect $previous
    if {$old ne "NULL"} { lappend old_nets $old }
  }
  foreach net $old_nets { remove_unloaded $net }
}

proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input ne "NULL"} { remove_unloaded $input }
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc order_scan_chains {report} {
  set channel [open $report w]
  puts $channel "chain\tposition\tclock\tinstance"
  for {set chain 0} {$chain < 8} {incr chain} {
    set flops [chain_flops $chain]
    set order [order_by_leaf $flops]
    if {[llength $order] != [llength $flops]} { error "SCAN chain $chain lost flops in its new order" }
    puts "SCAN chain $chain: [llength $flops] flops, [leaf_steps $flops] steps between clock nets before, [leaf_steps $order] after"
    restitch $chain $order
    set check [chain_flops $chain]
    if {[llength $check] != [llength $order]} { error "SCAN chain $chain has [llength $check] flops after stitching, not [llength $order]" }
    set clock [expr {$chain == 7 ? "axi_clk" : "clk"}]
    set position 0
    foreach inst $check {
      puts $channel "$chain\t$position\t$clock\t[$inst getName]"
      incr position
    }
  }
  close $channel
}
