source flow/load.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner ni {SS FF}} { error "CORNER is SS or FF, not $corner" }

# LIBRARIES AT THE CORNER
# The macros have a single view, which serves both corners.
set cell_libs {}
foreach vt $vts { lappend cell_libs {*}[corner_libs $vt $corner] }
open_stage $stage
set block [ord::get_db_block]

# CONSTRAINTS
# Placement estimates take clock wires on M5, as the tree was built.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $sdc_func

# PARASITICS
set routed 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} { set routed 1; break }
}
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} elseif {$routed} {
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
sta::find_timing_cmd 1

# CLOCK GATE OF EACH SINK
# Buffers and inverters are walked back to the first clock gate, or to the
# port for a sink that no gate drives. Any other cell ends the walk too.
set gate_of_net [dict create]
proc clock_gate {net} {
  global gate_of_net
  set name [$net getName]
  if {[dict exists $gate_of_net $name]} { return [dict get $gate_of_net $name] }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set bterms [$net getBTerms]
    set gate [expr {[llength $bterms] ? "port [[lindex $bterms 0] getName]" : "undriven [$net getName]"}]
  } else {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [llength $inputs] == 1} {
      set gate [clock_gate [[lindex $inputs 0] getNet]]
    } else {
      set gate [string map {\\ ""} [$inst getName]]
    }
  }
  dict set gate_of_net $name $gate
  return $gate
}

# ARRIVALS
# An arrival is taken midway between the early and the late one, so the
# derates for variation cancel.
set pins [all_registers -clock_pins]
set sinks [dict create]
set lost {}
foreach pin $pins {
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$late tag] -> clock]} {
    lappend lost $name
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    lappend lost $name
    continue
  }
  set early_ps [expr {[$early arrival] * 1e12}]
  set late_ps [expr {[$late arrival] * 1e12}]
  dict lappend sinks $clock [list $name [clock_gate [$iterm getNet]] $early_ps $late_ps [expr {($early_ps + $late_ps) / 2}]]
}

proc spread {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

# TABLE
file mkdir $report_dir
set table [open $report_dir/clock_tree_$corner.txt w]
puts $table "Clock-pin arrivals at $corner on $stage, parasitics from $parasitics."
puts $table "Times in ps. The arrival is midway between the early and the late one.\n"
puts $table [format "%-8s %8s %8s %8s  %-40s %s" clock early late arrival pin gate]
foreach clock [lsort [dict keys $sinks]] {
  foreach sink [lsort -index 0 [dict get $sinks $clock]] {
    lassign $sink name gate early late arrival
    puts $table [format "%-8s %8.1f %8.1f %8.1f  %-40s %s" $clock $early $late $arrival $name $gate]
  }
}

puts $table [format "\n%-8s %6s %8s %8s %8s %8s  %s" clock sinks min mean max skew gate]
set summary [dict create]
foreach clock [lsort [dict keys $sinks]] {
  set groups [dict create]
  foreach sink [dict get $sinks $clock] { dict lappend groups [lindex $sink 1] [lindex $sink 4] }
  set worst {0.0 none}
  foreach gate [lsort [dict keys $groups]] {
    set arrivals [dict get $groups $gate]
    lassign [spread $arrivals] low mean high skew
    puts $table [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f  %s" $clock [llength $arrivals] $low $mean $high $skew $gate]
    if {$skew > [lindex $worst 0]} { set worst [list $skew $gate] }
  }
  set arrivals {}
  foreach sink [dict get $sinks $clock] { lappend arrivals [lindex $sink 4] }
  dict set summary $clock [list [llength $arrivals] {*}[spread $arrivals] {*}$worst [dict size $groups]]
}

puts $table [format "\n%-8s %6s %8s %8s %8s %8s %10s" clock sinks min mean max skew gate_skew]
dict for {clock figures} $summary {
  lassign $figures count low mean high skew gate_skew gate groups
  puts $table [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" $clock $count $low $mean $high $skew $gate_skew]
}
close $table

# FIGURES
puts "CLOCK parasitics from $parasitics, $stage at $corner"
dict for {clock figures} $summary {
  lassign $figures count low mean high skew gate_skew gate groups
  puts [format "CLOCK %s at %s: %d sinks, insertion %.1f min, %.1f mean, %.1f max, skew %.1f ps" $clock $corner $count $low $mean $high $skew]
  puts [format "CLOCK %s at %s: %d groups by clock gate, skew at most %.1f ps (%s)" $clock $corner $groups $gate_skew $gate]
}
puts "NOTE the specification sets no limit on insertion delay or skew, so they are reported only"

# CHECKS
set faults 0
if {[llength $lost]} {
  incr faults
  puts "FAIL clock pins: [llength $lost] without a propagated clock, such as [lrange $lost 0 4]"
} else {
  puts "PASS clock pins: [llength $pins] registers and macros on a propagated clock"
}
foreach clock {clk axi_clk} {
  if {![dict exists $summary $clock]} {
    incr faults
    puts "FAIL $clock reaches no register"
  }
}

# SKEW_LIMIT (ps) sets a limit where the specification has none, as the
# check's bad case does.
if {[info exists ::env(SKEW_LIMIT)]} {
  dict for {clock figures} $summary {
    set skew [lindex $figures 4]
    if {$skew > $::env(SKEW_LIMIT)} {
      incr faults
      puts [format "FAIL skew %s at %s: %.1f ps over %.1f ps" $clock $corner $skew $::env(SKEW_LIMIT)]
    } else {
      puts [format "PASS skew %s at %s: %.1f ps within %.1f ps" $clock $corner $skew $::env(SKEW_LIMIT)]
    }
  }
}
# AXI_CLK OFFSET
# The specification holds axi_clk's mean insertion within 20 ps of clk's at
# SS and FF. OFFSET_LIMIT (ps) overrides it for the check's bad case.
set offset_limit [expr {[info exists ::env(OFFSET_LIMIT)] ? $::env(OFFSET_LIMIT) : 20.0}]
if {[dict exists $summary clk] && [dict exists $summary axi_clk]} {
  set offset [expr {[lindex [dict get $summary axi_clk] 2] - [lindex [dict get $summary clk] 2]}]
  if {abs($offset) > $offset_limit} {
    incr faults
    puts [format "FAIL axi_clk offset at %s: mean insertion %+.1f ps from clk's, beyond %.1f ps" $corner $offset $offset_limit]
  } else {
    puts [format "PASS axi_clk offset at %s: mean insertion %+.1f ps from clk's, within %.1f ps" $corner $offset $offset_limit]
  }
}

if {$faults} { exit 1 }
