# SETUP BY FLOP FLAVOUR
# Sourced by the second ECO pass after the ECO stage's script, on the pass's
# last database and extraction. The resizer leaves flops alone (the scan flops
# are dont_use), so a flop that still ends a path short of setup takes the
# SLVT flavour of its master. The two have the same footprint and pins, so the
# wires and their extraction stand. At SS the SLVT SDFHx1 needs 4 to 5 ps less
# setup time and its clock-to-output is about 10 ps shorter, so the paths
# that it launches get faster: a swap after which hold is worse than before
# and below zero, in either mode, is taken back.

# The worse hold of the two modes, in ps.
proc worst_hold {} {
  global sdc_func sdc_shift
  set func [worst_slack -min]
  read_constraints $sdc_shift
  set shift [worst_slack -min]
  read_constraints $sdc_func
  return [expr {min($func, $shift)}]
}

set flavour_swaps 0
if {$setup < 0} {
  # Every endpoint is read before the first swap, since a change frees the
  # timer's paths.
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    set inst [sta::sta_to_db_inst [[$path pin] instance]]
    if {[$inst findITerm CLK] eq "NULL"} continue
    dict set ends [$inst getName] [expr {[$path slack] * 1e12}]
  }
  set hold_floor [expr {min(0.0, [worst_hold])}]
  dict for {name slack} $ends {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} {
      puts "ECO flop flavour: $name ($master) has no LVT master and is left"
      continue
    }
    set slvt [[ord::get_db] findMaster ${stem}SL]
    if {$slvt eq "NULL"} {
      puts "ECO flop flavour: $name has no SLVT twin of $master and is left"
      continue
    }
    $inst swapMaster $slvt
    set hold_now [worst_hold]
    if {$hold_now < $hold_floor} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      puts [format "ECO flop flavour: %s (%.1f ps of setup) is taken back: hold %.1f ps" $name $slack $hold_now]
      continue
    }
    incr flavour_swaps
    puts [format "ECO flop flavour: %s (%.1f ps of setup) takes %s" $name $slack [$slvt getName]]
  }
  if {$flavour_swaps} {
    save_stage $eco_to
    lassign [report_slack "after flop flavours"] setup hold
  }
}
puts "ECO flop flavour: $flavour_swaps flops swapped"
