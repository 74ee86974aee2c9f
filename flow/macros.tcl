source flow/load.tcl
open_stage scan
set block [ord::get_db_block]
lassign [outline] width height notch_x notch_y margin

# Macros by master and instance name, keyed by their bank or lane number.
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $pattern $name -> index]} { dict set found $index $inst }
  }
  return $found
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc place {inst x y orientation} {
  global site_width row_height
  set x [expr {$site_width * floor($x / $site_width + 1e-6)}]
  set y [expr {$row_height * floor($y / $row_height + 1e-6)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

set banks [find_macros fakeram_256x64 {^u_llr_buffer\.g_bank\[(\d)\]\.u_ram\.u_macro$}]
set stats [find_macros fakeregfile_64x64 {^g_lane\[(\d)\]\.u_stats\.u_ram\.u_macro$}]
set profiles [find_macros fakeram7_64x256 {^u_profile\.u_ram\.(u_macro)$}]
if {[dict size $banks] != 4 || [dict size $stats] != 4 || [dict size $profiles] != 1} {
  error "macros found: [dict size $banks] banks, [dict size $stats] statistics, [dict size $profiles] profile"
}

# SUBCARRIER 0 BANKS
# Stacked down from the north edge along the notch's west edge, pins facing
# east over a channel to the llr_data[63:0] pins and their output registers.
set channel 10.0
lassign [size_of [dict get $banks 0]] bank_width bank_height
set bank_x [expr {$notch_x - $channel - $bank_width}]
place [dict get $banks 1] $bank_x [expr {$height - $margin - $bank_height}] MY
set below [microns [[[dict get $banks 1] getBBox] yMin]]
place [dict get $banks 0] $bank_x [expr {$below - $bank_height}] MY

# STATISTICS COLUMN
# One macro in the middle of each lane's stripe, lane 0 north, pins facing
# west to its lane.
lassign [size_of [dict get $stats 0]] stats_width stats_height
set stats_x [expr {$bank_x - 12.0 - $stats_width}]
set stripe [expr {($height - 2 * $margin) / 4.0}]
foreach lane {0 1 2 3} {
  set center [expr {$height - $margin - ($lane + 0.5) * $stripe}]
  place [dict get $stats $lane] $stats_x [expr {$center - $stats_height / 2.0}] R0
}

# SUBCARRIER 1 BANKS
# On the south edge of the arm, pins facing west to the crossbar at the
# corner, each with its own channel.
set bank_x [expr {$notch_x + 8.0}]
place [dict get $banks 2] $bank_x $margin R0
place [dict get $banks 3] [expr {$bank_x + $bank_width + 8.0}] $margin R0

# PROFILE MACRO
# In the arm's southeast corner, pins facing west to the AXI front end.
set profile [dict get $profiles u_macro]
lassign [size_of $profile] profile_width profile_height
place $profile [expr {$width - $margin - $profile_width}] $margin R0

foreach inst [concat [dict values $banks] [dict values $stats] $profile] {
  set box [$inst getBBox]
  puts [format "MACRO %-40s %-3s (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

check_macros

save_stage macros
