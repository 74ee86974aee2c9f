source flow/load.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "detail_place"}]
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 32.0}]
read_db $build_dir/$stage.odb

# COUNT BY FLAVOUR
# Taps, fill and macros are not logic, so only standard cells with a flavour count.
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { error "no flavour in [$master getName]" }
  dict incr counts $vt
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} { error "no standard cells in $stage" }
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "VT cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
if {$share > $limit} {
  puts [format "FAIL SLVT share %.1f%% over %.1f%%" $share $limit]
  exit 1
}
puts [format "PASS SLVT share %.1f%% within %.1f%%" $share $limit]
