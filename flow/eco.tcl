# PASSES
# The stage runs twice, each pass in a session of its own: the first (eco)
# starts from the routed database, the second (eco2, which sets the four
# names below and sources this script) from the first's. Each pass times the
# extraction of the wires that it starts from, so the second mends what the
# first one's new wires broke: in run r7 one pass left a hold miss of 16.4 ps
# at FF and 4 pins over the slew limit, all on nets that the pass had changed
# and then timed on estimates.
#
# A pass's repairs time an edited net on its extraction from before the edit,
# so the last pass can break hold as well. It therefore ends with mending
# rounds (eco_mend_rounds, see MENDING ROUNDS) that repair only hold and clock
# slew, each on the extraction of the wires that the round before it left.
if {![info exists eco_from]} {
  set eco_from detail_route
  set eco_to eco
  set eco_prefix ""
  set eco_mend_rounds 0
}
source flow/load.tcl
set_thread_count $route_threads
open_stage $eco_from {SS FF}
puts "ECO pass $eco_to from $eco_from"
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set block [ord::get_db_block]
file mkdir $report_dir

# PARASITICS OF THE ROUTED WIRES
# One extraction serves both corners.
# The port budgets of the SDC count from the mean clock arrival, so the SDC is
# read again on the new parasitics: read before them, as at the top of this
# script, it put a setup miss of 12.4 ps on run r7's ECO database that
# sign-off, with a slack of +1.3 ps, did not see.
proc read_extraction {spef} {
  global sdc_func
  foreach corner {SS FF} { read_spef -corner $corner $spef }
  read_constraints $sdc_func
}
proc extract {stage spef} {
  global build_dir
  exec env STAGE=$stage SPEF=$spef openroad -no_init -exit flow/extract.tcl > $build_dir/logs/extract_$stage.log 2>@1
  read_extraction $spef
}
# The first pass ends by extracting the database that it writes, so the
# second starts on that extraction, as long as it is not older than the
# database.
set start_spef $build_dir/${eco_to}_before.spef
set kept_spef $build_dir/$eco_from.spef
if {$eco_from ne "detail_route" && [file exists $kept_spef] && [file mtime $kept_spef] >= [file mtime $build_dir/$eco_from.odb]} {
  puts "ECO starts on the extraction that $eco_from ended with"
  file copy -force $kept_spef $start_spef
  read_extraction $start_spef
} else {
  extract $eco_from $start_spef
}

# Hold is read in both modes: the shift mode holds scan_en at 1, and its scan
# paths are timed only there. The hold returned is the worse of the two.
proc report_slack {label} {
  global report_dir sdc_func sdc_shift
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set tns [total_negative_slack -max]
  read_constraints $sdc_shift
  set shift_hold [worst_slack -min]
  read_constraints $sdc_func
  set line [format "ECO %s setup %.1f ps, hold %.1f ps, TNS %.1f ps; shift hold %.1f ps" $label $setup $hold $tns $shift_hold]
  puts $line
  set channel [open $report_dir/${::eco_to}_slack.txt a]
  puts $channel $line
  close $channel
  return [list $setup [expr {min($hold, $shift_hold)}]]
}
file delete $report_dir/${eco_to}_slack.txt
lassign [report_slack before] setup hold

# AXI_CLK TRUNK ON EXTRACTED WIRES
# The tree stage sizes the trunk on placement estimates, which put axi_clk
# 48 ps early against the extracted wires of run r3. Trunk buffers are taken
# out, or added at the port, so that the worse of the offsets at SS and FF,
# each moving by its own corner's delay of one trunk buffer, comes nearest
# zero, and only where that gains more than 1 ps. The specification allows
# 20 ps at SS and FF. Run r12's first pass read SS alone: +13.5 ps at SS
# (-1.2 ps at FF) is just over half a buffer, so it took one out and left
# -13.5 and -16.8 ps, and the second pass put it back.
# clock_pin_arrival, for one corner; both corners are loaded here.
source flow/port_skew.tcl
proc trunk_offset {corner} {
  return [expr {[mean_clock_arrival axi_clk $corner] - [mean_clock_arrival clk $corner]}]
}
set trunk [lsort -dictionary [lmap inst [$block getInsts] {expr {[string match axi_clk_trunk_* [$inst getName]] ? [$inst getName] : [continue]}}]]
set trunk_offsets [dict create SS [trunk_offset SS] FF [trunk_offset FF]]
set trunk_steps [dict create SS 0.0 FF 0.0]
if {[llength $trunk]} {
  foreach corner {SS FF} {
    set first [clock_pin_arrival [get_pins [lindex $trunk end]/A] $corner]
    set last [clock_pin_arrival [get_pins [lindex $trunk 0]/Y] $corner]
    dict set trunk_steps $corner [expr {($last - $first) / [llength $trunk]}]
  }
}
puts [format "ECO axi_clk trunk of %d buffers, %.1f ps each at SS and %.1f ps at FF: offset %+.1f ps at SS, %+.1f ps at FF" \
  [llength $trunk] [dict get $trunk_steps SS] [dict get $trunk_steps FF] [dict get $trunk_offsets SS] [dict get $trunk_offsets FF]]
# The worse offset of the two corners with `change` buffers taken out (added
# where negative).
proc trunk_worst {change} {
  set worst 0.0
  foreach corner {SS FF} {
    set offset [expr {[dict get $::trunk_offsets $corner] - $change * [dict get $::trunk_steps $corner]}]
    set worst [expr {max($worst, abs($offset))}]
  }
  return $worst
}
set trunk_change 0
if {[dict get $trunk_steps SS] > 0 && [dict get $trunk_steps FF] > 0} {
  set best_change 0
  for {set change -10} {$change <= [llength $trunk]} {incr change} {
    if {[trunk_worst $change] < [trunk_worst $best_change]} { set best_change $change }
  }
  if {[trunk_worst $best_change] < [trunk_worst 0] - 1.0} { set trunk_change $best_change }
}

# CLOCK SLEW ON EXTRACTED WIRES
# Sign-off holds clock pins to 60 ps at TT, about three quarters of the SS
# figure on these wires, so a clock net with a pin over 70 ps at SS gets a
# stronger driver. Copies of drivers, as in the tree stage, moved clock
# arrivals too far for the ECO on run r3's database (setup from -2 to -26 ps).
# The tree stage's procedures find the slow nets.
source flow/clock_slew.tcl
set clock_slew_limit 70.0
set slow_clocks [llength [slow_clock_nets $clock_slew_limit]]
puts "ECO $slow_clocks clock nets with a pin over $clock_slew_limit ps at SS"
# That ratio differs from net to net, so the TT figure is read as well, in a
# session of its own with the TT libraries on the same extraction, and a net
# with a register clock pin over 57 ps there also gets a stronger driver (3 ps
# under sign-off's limit, for the difference between this extraction and
# sign-off's). Where that driver is a buffer at the largest size, a copy of it
# on the same input, placed at the centre of the far half of its sinks, takes
# that half; where it drives one sink, it moves halfway to that sink, so that
# the wire is split between its input and its output (CLOCK SLEW EDIT).
set clock_slew_tt_limit 57.0
proc slow_clock_nets_tt {stage spef} {
  global build_dir report_dir clock_slew_tt_limit
  set out $report_dir/${stage}_clock_slew_tt.txt
  file delete $out
  exec env STAGE=$stage SPEF=$spef LIMIT=$clock_slew_tt_limit OUT=$out openroad -no_init -exit flow/clock_slew_tt.tcl \
    > $build_dir/logs/clock_slew_tt_$stage.log 2>@1
  set channel [open $out]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {![regexp {^pins ([1-9][0-9]*)$} [lindex $lines end]]} { error "ECO: $out counts no clock pin" }
  set nets {}
  foreach line [lrange $lines 0 end-1] {
    if {![regexp {^(\S+) (\S+) ([0-9.]+)$} $line -> net pin slew]} { error "ECO: unparsed line in $out: $line" }
    puts "ECO clock slew at TT: $pin $slew ps on $net"
    lappend nets $net
  }
  puts "ECO [llength $nets] clock nets with a register clock pin over $clock_slew_tt_limit ps at TT"
  return $nets
}
set slow_clocks_tt [slow_clock_nets_tt $eco_from $start_spef]

# PORT REGISTERS ON EXTRACTED WIRES
# A port register more than 40 ps from the mean at SS is trimmed to within
# 30 ps (sign-off allows 50 at every corner; SS is the widest).
set port_skew_trigger 40.0
set port_skew_target 30.0
set port_skew_misses 0
foreach corner {SS FF} {
  incr port_skew_misses [report_port_skew before clk $corner $port_skew_trigger]
}

tee -file $report_dir/${eco_to}_before.txt { report_checks -path_delay max -group_path_count 20 -format end -corner SS }
tee -file $report_dir/${eco_to}_before.txt -append { report_checks -path_delay min -group_path_count 20 -format end -corner FF }

# SLEW ON EXTRACTED WIRES
# Sign-off holds every pin to the Liberty and SDC slew (320 ps at SS) on the
# extracted wires; run r6 left 104 pins over at SS (see ELECTRICAL REPAIR).
set slew_misses [sta::max_slew_violation_count]
puts "ECO before: $slew_misses pins over their slew limit"

# NOTHING TO MEND
if {$setup >= 0 && $hold >= 0 && $trunk_change == 0 && $slow_clocks == 0 && ![llength $slow_clocks_tt] && $port_skew_misses == 0 && $slew_misses == 0} {
  puts "ECO no setup or hold miss on the routed wires: the database is kept"
  file copy -force $build_dir/${eco_to}_before.spef $build_dir/$eco_to.spef
  file copy -force $build_dir/$eco_from.odb $build_dir/$eco_to.odb.part
  file rename -force $build_dir/$eco_to.odb.part $build_dir/$eco_to.odb
  exit
}

# CELLS BEFORE THE ECO
# Only new and resized cells may move, so every placed cell is locked around
# legalization, and its master and place are kept for comparison.
proc placed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}
set before [placed_cells]

# PORT SKEW EDIT
set skew_index 0
set port_nets [trim_port_skew clk SS $port_skew_trigger $port_skew_target]

# USEFUL SKEW
# A register that misses setup by less than 60 ps while the paths that it
# launches have 100 ps to spare takes delay buffers on its clock pin, about
# 25 ps each at SS. Its clock stays within 40 ps after the mean, inside the
# 50 ps that sign-off allows a port register, counting 35 ps a buffer: in run
# r5 two buffers were planned as 50 ps and gave 74 on the routed wires, and
# left the phasor table's registers behind the core reset's port budget 47.9 ps
# after the mean.
set skew_mean [mean_clock_arrival clk SS]
# Every candidate is read before the first edit, since an edit frees the
# timer's paths.
set candidates {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
  set slack [expr {[$path slack] * 1e12}]
  if {$slack < -60.0} continue
  set inst [sta::sta_to_db_inst [[$path pin] instance]]
  if {[$inst findITerm CLK] eq "NULL"} continue
  lappend candidates [list [$inst getName] $slack]
}
set delays {}
foreach candidate $candidates {
  lassign $candidate register_name slack
  set clock_name [[[$block findInst $register_name] findITerm CLK] getName]
  set clock_pin [get_pins $clock_name]
  set launched [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1]
  if {[llength $launched] && [[lindex $launched 0] slack] * 1e12 < 100.0} continue
  set room [expr {$skew_mean + 40.0 - [clock_pin_arrival $clock_pin]}]
  set count [expr {min(int(ceil((5.0 - $slack) / 25.0)), int(floor($room / 35.0)))}]
  if {$count < 1} continue
  lappend delays [list $register_name $clock_name $count $slack]
}
foreach delay $delays {
  lassign $delay register_name clock_name count slack
  lassign [[$block findInst $register_name] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $clock_name] -location [list [microns $x] [microns $y]] \
      -buffer_name ${eco_prefix}useful_skew_$skew_index -net_name ${eco_prefix}useful_skew_net_$skew_index
    incr skew_index
  }
  puts [format "ECO useful skew: %d delay buffers at %s, %.1f ps of setup" $count $clock_name $slack]
}

# CLOCK SLEW EDIT
# Each driver grows one size a round; one already at the largest is named in
# the log and left, unless the net is in the TT list and its driver is a
# buffer, which is then copied. Such a net and the copy's are routed again
# (clock_copy_nets).
set stronger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set clock_copy_nets {}
proc copy_clock_driver {net inst} {
  global eco_prefix clock_copy_nets
  set block [ord::get_db_block]
  lassign [$inst getLocation] origin_x origin_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list [expr {abs($x - $origin_x) + abs($y - $origin_y)}] $iterm $x $y]
  }
  if {[llength $sinks] == 1} {
    lassign [lindex $sinks 0] distance iterm x y
    $inst setLocation [expr {($origin_x + $x) / 2}] [expr {($origin_y + $y) / 2}]
    dict set clock_copy_nets [$net getName] $net
    dict set clock_copy_nets [[[$inst findITerm A] getNet] getName] [[$inst findITerm A] getNet]
    puts [format "ECO clock slew: %s moves %.1f um towards the one sink of %s" [$inst getName] [microns [expr {$distance / 2}]] [$net getName]]
    return
  }
  if {[llength $sinks] < 1} { puts "ECO clock slew: [$net getName] has no sink and is left"; return }
  set far [lrange [lsort -real -index 0 $sinks] [expr {[llength $sinks] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach sink $far { set sum_x [expr {$sum_x + [lindex $sink 2]}]; set sum_y [expr {$sum_y + [lindex $sink 3]}] }
  set index 0
  while {[$block findInst ${eco_prefix}eco_clock_copy_$index] ne "NULL"} { incr index }
  set clone [odb::dbInst_create $block [$inst getMaster] ${eco_prefix}eco_clock_copy_$index]
  set clone_net [odb::dbNet_create $block ${eco_prefix}eco_clock_copy_net_$index]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$inst findITerm A] getNet]
  [$clone findITerm Y] connect $clone_net
  foreach sink $far {
    set iterm [lindex $sink 1]
    $iterm disconnect
    $iterm connect $clone_net
  }
  $clone setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $clone setPlacementStatus PLACED
  dict set clock_copy_nets [$net getName] $net
  dict set clock_copy_nets [$clone_net getName] $clone_net
  dict set clock_copy_nets [[[$inst findITerm A] getNet] getName] [[$inst findITerm A] getNet]
  puts "ECO clock slew: [$clone getName] copies [$inst getName] for [llength $far] of [llength $sinks] sinks of [$net getName]"
}
proc grow_clock_drivers {nets label {copy_nets {}}} {
  global stronger
  set grown 0
  set seen {}
  foreach net $nets {
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} { puts "ECO clock slew: [$net getName] has no cell driver and is left"; continue }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $stronger $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
      incr grown
    } elseif {[lsearch -exact $copy_nets [$net getName]] >= 0 && [regexp {^BUF} $master]} {
      copy_clock_driver $net $inst
    } else {
      puts "ECO clock slew: [$inst getName] ($master) drives [$net getName] and is not grown"
    }
  }
  puts "ECO clock slew $label: $grown drivers grown"
}
set tt_nets [lmap name $slow_clocks_tt {$block findNet $name}]
grow_clock_drivers [concat [slow_clock_nets $clock_slew_limit] $tt_nets] "round 1" $slow_clocks_tt
grow_clock_drivers [slow_clock_nets $clock_slew_limit] "round 2"

# AXI_CLK TRUNK EDIT
set trunk_nets {}
for {set i 0} {$i < $trunk_change} {incr i} {
  set inst [$block findInst [lindex $trunk $i]]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  dict set trunk_nets [$in_net getName] $in_net
}
for {set i 0} {$i < -$trunk_change} {incr i} {
  set port_net [[$block findBTerm axi_clk] getNet]
  set anchor [$block findInst [lindex $trunk end]]
  lassign [$anchor getLocation] x y
  # insert_buffer adds a number to the name that it is given, so the new
  # buffer is taken from what the command returns (run r12 looked it up by
  # name, found none, and stopped here).
  set added [sta::sta_to_db_inst [insert_buffer -buffer_cell [[$anchor getMaster] getName] -net [get_nets [$port_net getName]] \
    -location [list [microns $x] [microns $y]] -buffer_name ${eco_prefix}axi_clk_trunk_eco_$i -net_name ${eco_prefix}axi_clk_trunk_eco_net_$i]]
  if {$added eq "NULL"} { error "the axi_clk trunk buffer $i was not inserted" }
  foreach iterm [$added getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set trunk_nets [[$iterm getNet] getName] [$iterm getNet] }
  }
}
if {$trunk_change != 0} { puts "ECO axi_clk trunk changed by [expr {-$trunk_change}] buffers" }

set slew_nets {}

# REPAIR
# The global routes are built again first, with the settings of the global
# route stage: incremental routing on guides read from the database stopped
# on pins with no segment (GRT-0703).
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
global_route -congestion_report_file $report_dir/congestion_${eco_to}_start.rpt
global_route -start_incremental

# ELECTRICAL REPAIR
# On run r6's extracted wires 104 pins missed the slew limit at SS: the scan
# enables of clock gates that the tree stage's slew repair had copied (the
# global route stage repairs with scan_en held, which hides those nets), and
# long nets from flops of the crossbar's slot registers. scan_en is freed for
# this repair, as in the placement stage. repair_design reads its own
# estimates for the nets it weighs and left 69 of the 104 on run r6's
# database, so each net still over the limit on the extracted wires then gets
# a BUFx6f beside its driver, which takes the whole net.
proc slew_violator_pins {file} {
  report_check_types -max_slew -violators > $file
  set pins {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} { dict set pins $pin 1 }
  }
  close $channel
  if {[sta::max_slew_violation_count] > 0 && ![dict size $pins]} { error "ECO: no slew violator read from $file" }
  return [dict keys $pins]
}
#
# A pass whose extracted wires miss no slew or capacitance limit, with scan_en
# free, runs no repair_design (neither Liberty nor the SDC limits fanout). It weighs nets on its own estimates and
# can cut a branch off a net that meets every limit, which speeds up the pins
# left on that net while the timer still reads the net's extraction from
# before the cut, so hold repair does not see them.
unset_case_analysis [get_ports scan_en]
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO with scan_en free: $electrical_misses slew and capacitance misses"
if {$electrical_misses > 0} { repair_design -slew_margin 10 }
set slew_buffers 0
foreach name [slew_violator_pins $report_dir/${eco_to}_slew_left.txt] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { puts "ECO slew: $name is not a cell pin and is left"; continue }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $slew_nets [$net getName]]} continue
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} { puts "ECO slew: [$net getName] has no cell driver and is left"; continue }
  dict set slew_nets [$net getName] 1
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx6f_ASAP7_75t_R -location [list [microns $x] [microns $y]] \
    -buffer_name ${eco_prefix}slew_buffer_$slew_buffers -net_name ${eco_prefix}slew_buffer_net_$slew_buffers
  incr slew_buffers
}
set_case_analysis 0 [get_ports scan_en]
puts "ECO slew: $slew_buffers nets buffered at their drivers after repair_design"

repair_timing -setup -repair_tns 100 -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5

# HOLD IN SHIFT
# The shift mode holds scan_en at 1, so its scan paths are timed only there.
read_constraints $sdc_shift
repair_timing -hold -hold_margin 5
read_constraints $sdc_func
set_dont_use $hold_cells
# A new cell that abuts an old one can take the router's access to the old
# cell's pins (DRT-1231 in run r3), so new, resized and moved cells keep a
# site clear on each side, and only they are legalized.
proc legalize_new_cells {before} {
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
    } elseif {[[$inst getMaster] getType] eq "CORE"} {
      lappend moved [get_cells $name]
    }
  }
  if {[llength $moved]} { set_placement_padding -instances $moved -left 1 -right 1 }
  detailed_placement
  foreach name [dict keys $before] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}
legalize_new_cells $before

# WIRES OF CHANGED CELLS
# A net with a new, resized or moved pin loses its detailed wires, and the
# router takes it again from the incremental guides.
proc changed_nets {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set changed [$net getName] $net
    }
  }
  return $changed
}
set changed [changed_nets $before]
dict for {name net} [dict merge $trunk_nets $clock_copy_nets] {
  if {[$block findNet $name] ne "NULL"} { dict set changed $name $net }
}
foreach name $port_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set changed $name $net }
}

# DETAILED ROUTING
# A net with a wire end on a gcell line inside one of its pins is routed again
# in whole: in a new session such an end stopped the router (DRT-1231) on run
# r7's routed database with no edit (probe x3).
# Antennas are left to sign-off: check_antennas took over 20 minutes on the
# routed block, and the platform's LEF states no antenna rule.
# Should the router still stop on a pin with no access point (DRT-1231), that
# net loses its wires as well and the router starts again in this session.
# Run r8's retry left 819 markers, which the marker check below does not pass.
# The stage's log names the pin. The routed database is saved as the pass's.
source flow/route_split_ends.tcl
set route_passes 12
set route_log_start 0
proc route_again {changed label} {
  global build_dir report_dir eco_to route_passes route_log_start
  set block [ord::get_db_block]
  foreach found [split_end_nets] {
    lassign $found name pin_name
    puts "ECO $pin_name holds a wire end on a gcell line: $name is routed again"
    dict set changed $name [$block findNet $name]
  }
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "ECO [llength [dict keys $changed]] nets to route again"
  global_route -end_incremental -congestion_report_file $report_dir/congestion_$label.rpt
  global_connect
  check_placement -verbose
  check_supplies
  set report $report_dir/${label}_drc.rpt
  file delete $report
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -droute_end_iter $route_passes -drc_report_iter_step 4 -verbose 1} message]} break
    set channel [open $build_dir/logs/$eco_to.log]
    set log [read $channel]
    close $channel
    set found [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [string range $log $route_log_start end]]
    set route_log_start [string length $log]
    if {$attempt == 4 || ![llength $found]} { error $message }
    foreach {line pin_name} $found {
      regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
      if {$inst eq "NULL"} { error "ECO: no instance for $pin_name" }
      set net [[$inst findITerm $mterm_name] getNet]
      puts "ECO $pin_name has no access point: [$net getName] is routed again"
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  check_route_markers $label $report
  save_stage $eco_to
}
source flow/route_markers.tcl
route_again $changed $eco_to

# SLACK ON THE NEW WIRES
extract $eco_to $build_dir/$eco_to.spef
lassign [report_slack after] setup hold

# MENDING ROUNDS
# In the last pass, a round follows while the new wires miss hold in either
# mode or a clock pin is over the TT limit, up to eco_mend_rounds rounds. A
# round builds the global routes again as above, grows the slow clock nets'
# drivers, repairs hold alone in both modes on the extraction just read, and
# routes and extracts the changed nets again. Setup is left to the repairs
# above, which hold repair does not undo: it keeps the setup slack it finds.
for {set round 1} {1} {incr round} {
  set slow_clocks_tt [expr {$eco_mend_rounds > 0 ? [slow_clock_nets_tt $eco_to $build_dir/$eco_to.spef] : {}}]
  if {$round > $eco_mend_rounds || ($hold >= 0 && ![llength $slow_clocks_tt])} break
  puts [format "ECO mending round %d: hold %.1f ps, %d clock nets over %.0f ps at TT" $round $hold [llength $slow_clocks_tt] $clock_slew_tt_limit]
  set before [placed_cells]
  global_route -congestion_report_file $report_dir/congestion_${eco_to}_mend${round}_start.rpt
  global_route -start_incremental
  set clock_copy_nets {}
  grow_clock_drivers [lmap name $slow_clocks_tt {$block findNet $name}] "mending round $round" $slow_clocks_tt
  if {$hold < 0} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 5
    read_constraints $sdc_shift
    repair_timing -hold -hold_margin 5
    read_constraints $sdc_func
    set_dont_use $hold_cells
  }
  legalize_new_cells $before
  set changed [changed_nets $before]
  dict for {name net} $clock_copy_nets { dict set changed $name $net }
  route_again $changed ${eco_to}_mend$round
  extract $eco_to $build_dir/$eco_to.spef
  lassign [report_slack "after mending round $round"] setup hold
}

puts "ECO after: [sta::max_slew_violation_count] pins over their slew limit"
foreach corner {SS FF} { report_port_skew after clk $corner 50.0 }
tee -file $report_dir/${eco_to}_after.txt { report_checks -path_delay max -group_path_count 20 -format end -corner SS }
tee -file $report_dir/${eco_to}_after.txt -append { report_checks -path_delay min -group_path_count 20 -format end -corner FF }
