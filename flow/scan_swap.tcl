source flow/load.tcl
open_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# FLOP SWAP
# Every DFFHQN is rebuilt as its SDFH twin under the same name, because
# swapMaster refuses masters with different pins. Scan enables join scan_en
# now, and the scan inputs stay open until the chains are stitched after
# placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "SCAN swapped $swapped flops"

set left {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { lappend left [$inst getName] }
}
if {[llength $left]} { error "flops without a scan twin: [lrange $left 0 9]" }

save_stage scan
