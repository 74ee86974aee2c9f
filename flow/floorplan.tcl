source flow/load.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_libraries
read_verilog $build_dir/synth.v
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# AREA AFTER SCAN
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} { set master [$db findMaster $twin] }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# OUTLINE
# The die and its notch were fixed at RTL freeze. The specification derives
# them from the netlist of that time, so a later netlist never moves the L.
set width 290.52
set height 181.44
set notch_x 145.26
set notch_y 72.36
set margin 1.08
set l_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y + $margin)}]
puts [format "FLOORPLAN die %.2f x %.2f um, notch from (%.2f, %.2f), core L area %.0f um2" $width $height $notch_x $notch_y $l_area]
puts [format "FLOORPLAN cells after scan %.0f um2, macros %.0f um2, start utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

initialize_floorplan -die_area [list 0 0 $width $height] -site $site \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
odb::dbIntProperty_create $block notch_x [dbu $notch_x]
odb::dbIntProperty_create $block notch_y [dbu $notch_y]
odb::dbIntProperty_create $block margin [dbu $margin]

# NOTCH
# The notch holds the decoder's input stage at the chip level. Rows stop a
# margin short of it, a hard placement blockage covers it and the margin, and
# every metal layer has an obstruction over the notch itself.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] <= $notch_y - $margin + 1e-3} continue
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set row_site [$row getSite]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  set sites [expr {round(($notch_x - $margin - [microns [lindex $origin 0]]) / $site_width)}]
  odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
}
odb::dbBlockage_create $block [dbu [expr {$notch_x - $margin}]] [dbu [expr {$notch_y - $margin}]] [dbu $width] [dbu $height]
# The obstructions stand 0.1 um off the notch's edges, where the LLR pins sit:
# flush with them, every wire into those pins broke spacing or shorted to the
# obstruction (318 markers in the first detailed route).
set notch_clearance 0.1
odb::dbIntProperty_create $block notch_clearance [dbu $notch_clearance]
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer [dbu [expr {$notch_x + $notch_clearance}]] [dbu [expr {$notch_y + $notch_clearance}]] [dbu $width] [dbu $height]
}

save_stage floorplan
