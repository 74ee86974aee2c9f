# SCAN CHAINS
# Chains are stitched by location once the flops have their global places.
# Flops of clk are cut into seven strips of equal count from west to east,
# and those of axi_clk form chain 7. Each strip runs north through its western
# half and back south through its eastern half, in bands of a few rows that
# alternate direction, so both ends lie near the strip's pins on the south edge.
set block [ord::get_db_block]
set band 5.4

proc clocked_flops {clock} {
  set insts {}
  foreach inst [all_registers -clock $clock -cells] { lappend insts [sta::sta_to_db_inst $inst] }
  return $insts
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Order one half strip in bands, north or south.
proc serpentine {items direction} {
  global band
  set keyed {}
  foreach item $items {
    lassign $item inst x y
    set row [expr {int(floor($y / $band))}]
    if {$direction eq "south"} { set row [expr {-$row}] }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lappend order [lindex $item 2] }
  return $order
}

proc strip_order {items} {
  set items [lsort -real -index 1 $items]
  set half [expr {[llength $items] / 2}]
  return [concat [serpentine [lrange $items 0 [expr {$half - 1}]] north] [serpentine [lrange $items $half end] south]]
}

proc placed_flops {insts} {
  set items {}
  foreach inst $insts {
    if {[[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} continue
    if {![string match SDFH* $master]} { error "register [$inst getName] is a $master, not a scan flop" }
    lappend items [list $inst {*}[centre $inst]]
  }
  return $items
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "port $name is missing" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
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

# The RTL ties scan_out low through a buffer. The port leaves that net for
# the chain's last flop, and a buffer left without loads is removed.
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} return
  foreach iterm [$old getITerms] {
    if {![$iterm isOutputSignal]} { return }
  }
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  odb::dbNet_destroy $old
}

proc stitch {chain order} {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $previous
    set previous [output_net $inst]
  }
  drive_port "scan_out\[$chain\]" $previous
}

set core_flops [placed_flops [clocked_flops clk]]
set axi_flops [placed_flops [clocked_flops axi_clk]]
set total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr total }
}
if {[llength $core_flops] + [llength $axi_flops] != $total} {
  error "of $total scan flops, [llength $core_flops] are on clk and [llength $axi_flops] on axi_clk"
}

set chains {}
set core_flops [lsort -real -index 1 $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  dict set chains $chain [strip_order [lrange $core_flops $first $last]]
}
dict set chains 7 [strip_order $axi_flops]

set channel [open $report_dir/scan_chains.tsv w]
puts $channel "chain\tposition\tclock\tinstance"
dict for {chain order} $chains {
  stitch $chain $order
  set clock [expr {$chain == 7 ? "axi_clk" : "clk"}]
  set position 0
  foreach inst $order {
    puts $channel "$chain\t$position\t$clock\t[$inst getName]"
    incr position
  }
  puts "SCAN chain $chain: [llength $order] flops on $clock"
}
close $channel
