source flow/setup.tcl
set_thread_count $threads

proc read_libraries {} {
  global cell_libs macro_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat $cell_libs $macro_libs] { read_liberty $lib }
}

# SS and FF together, for repair after the tree. The macros have one view,
# which serves both corners.
proc read_corner_libraries {} {
  global macro_libs platform_dir vts
  source $platform_dir/liberty_suppressions.tcl
  define_corners SS FF
  foreach corner {SS FF} {
    foreach vt $vts {
      foreach lib [corner_libs $vt $corner] { read_liberty -corner $corner $lib }
    }
    foreach lib $macro_libs { read_liberty -corner $corner $lib }
  }
}

proc open_stage {name {corners SS}} {
  global build_dir
  read_db $build_dir/$name.odb
  if {$corners eq "SS"} { read_libraries } else { read_corner_libraries }
}

# Written under a temporary name first, so make never sees half a database.
proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb.part
  file rename -force $build_dir/$name.odb.part $build_dir/$name.odb
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} { return SDFHx${size}_ASAP7_75t_$vt }
  return ""
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# OUTLINE
# The L is the die less its northeast notch. Both are kept in the database as
# properties, so later stages and checks read one set of numbers.
proc outline {} {
  set block [ord::get_db_block]
  set values {}
  foreach key {notch_x notch_y margin} { lappend values [microns [[odb::dbIntProperty_find $block $key] getValue]] }
  set die [$block getDieArea]
  return [list [microns [$die xMax]] [microns [$die yMax]] {*}$values]
}

# CONSTRAINT CHECKS
# A name in the SDC that matches nothing is only a warning to OpenSTA, so the
# flow stops on it here.
proc read_constraints {sdc} {
  tee -variable messages -quiet [list read_sdc $sdc]
  puts -nonewline $messages
  foreach line [split $messages \n] {
    if {[regexp {WARNING STA-\d+\].* not found} $line]} { error "$sdc matches nothing: $line" }
  }
}

# The SDC's port budgets count from a register chosen, when the SDC is read,
# as nearest to the clock's mean arrival on the parasitics loaded then, so a
# stage reads the SDC again whenever it estimates them anew. Read on a
# database with no parasitics loaded, global route's SDC of trial k11 took a
# register 51 ps after the mean on its wires as the reference and put a setup
# miss of 34.5 ps on the input paths from rst_n, which read again on those
# wires met with 8.9 ps.
proc estimate_and_read {kind} {
  global sdc_func
  estimate_parasitics $kind
  read_constraints $sdc_func
}

proc check_constraints {} {
  tee -variable messages -quiet { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }
  puts -nonewline $messages
  if {[string trim $messages] ne ""} { error "check_setup found unconstrained or badly clocked paths" }
}

# Cells are held to the grid only once they sit in rows, so global placement
# checks their supply pins alone.
proc check_supplies {{grid 1}} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  if {[llength $open]} { error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]" }
  if {!$grid} return
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} { error "the $net grid is not in one piece" }
  }
}

# MACRO RULES
# Every macro is fixed inside the core and out of the notch, faces west or
# east without rotation, and overlaps no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  lassign [outline] width height notch_x notch_y margin
  set core [$block getCoreArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x0 y0 x1 y1
    if {[$inst getOrient] ni {R0 MY}} { lappend faults "$name is turned [$inst getOrient]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {$x1 > $notch_x - $margin && $y1 > $notch_y - $margin} { lappend faults "$name reaches into the notch" }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { lappend faults "$name overlaps $other" }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  if {[llength $faults]} { error "illegal macros: [join $faults {; }]" }
}
