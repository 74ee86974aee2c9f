# PORT REGISTERS NEAR THE MEAN CLOCK ARRIVAL
# Port budgets count from the mean arrival of a clock at its registers, and the
# specification's clocking section holds each register on a port path within
# 50 ps of that mean at every corner. The tree stage balances on placement
# estimates; on run r5's extracted wires 32 port registers of clk ended up to
# 52.6 ps late at SS (the first subcarrier's loop behind its clock gate, the
# frame counter and one lane's statistics), so the ECO stage trims them here
# on the routed wires.
#
# A late register is pulled in by moving a clock cell above it (its leaf
# buffer, or a buffer or clock gate higher up) from the output of the buffer
# that drives it to that buffer's input: the register gains that buffer's
# delay. The lowest such move that brings every late port register below it
# within the target, and no port register below it early past the target, is
# taken; where several qualify, the one that mends the most late registers,
# since moving each leaf of a clock gate onto the gate's own output loads the
# gate with every leaf (on run r5's wires that gained 3 ps for 22 ps expected). A buffer left without loads goes. An early register takes delay
# buffers on its clock pin, about 25 ps each at SS.
#
# A move is kept to a clock cell with at most 600 registers below it, so that
# the trim stays a local change.
set port_skew_max_sinks 600

# Procedures need the timer with the routed parasitics loaded.

# A clock pin's mean rising arrival at one corner, in ps, as the SDC helpers
# count it for the mean (early and late averaged). With one corner loaded,
# that corner.
proc clock_pin_arrival {pin {corner SS}} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $times {
    if {[dict size $corners] == 1} { return [sta::time_sta_ui [lindex [dict values $corners] 0]] }
    return [sta::time_sta_ui [dict get $corners $corner]]
  }
  error "clock_pin_arrival: no clock at [get_full_name $pin]"
}

# Names as the timer and the database spell them, for comparison.
proc pin_key {name} { return [string map {\\ {}} $name] }

# Clock pins of the registers of `clock` that start a path to an output or end
# one from an input (clock ports aside), as sign-off counts them.
proc port_register_pins {clock} {
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] { dict set registers [pin_key [get_full_name $pin]] 1 }
  set inputs {}
  foreach port [all_inputs] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    lappend inputs $port
  }
  set found {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set inst [[$path pin] instance]
    if {$inst eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[dict exists $registers [pin_key [get_full_name $pin]]]} { dict set found [get_full_name $pin] 1 }
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    set inst [$pin instance]
    if {$inst eq "NULL"} continue
    foreach clock_pin [get_pins -quiet -of_objects $inst] {
      if {[dict exists $registers [pin_key [get_full_name $clock_pin]]]} { dict set found [get_full_name $clock_pin] 1 }
    }
  }
  return [dict keys $found]
}

# The cell that drives a net's clock, or NULL at a port.
proc clock_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# The clock input of a buffer or clock gate.
proc clock_input_iterm {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}

# Register clock pins below a clock cell, through buffers and clock gates.
proc clock_sinks_below {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    foreach out [$cell getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach iterm [[$out getNet] getITerms] {
        if {[$iterm getInst] eq $cell || ![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^(BUF|ICG)} $master] && [$iterm getMTerm] eq [[clock_input_iterm $load] getMTerm]} {
          lappend queue $load
        } else {
          lappend sinks [pin_key [$iterm getName]]
        }
      }
    }
  }
  return $sinks
}

# Moves and delays that bring the port registers of `clock` within `target`
# ps of the mean at `corner`, for those more than `trigger` ps off. Returns
# the nets whose pins changed.
proc port_skew_offsets {clock corner} {
  set mean [mean_clock_arrival $clock $corner]
  set offset {}
  foreach name [port_register_pins $clock] {
    dict set offset [pin_key $name] [expr {[clock_pin_arrival [get_pins $name] $corner] - $mean}]
  }
  return [list $mean $offset]
}

# The worst offset from the mean, and how many port registers lie beyond
# `limit` ps.
proc report_port_skew {label clock corner limit} {
  lassign [port_skew_offsets $clock $corner] mean offset
  set worst 0.0
  set worst_name ""
  set over 0
  dict for {name d} $offset {
    if {abs($d) > $limit} { incr over }
    if {abs($d) > abs($worst)} { set worst $d; set worst_name $name }
  }
  puts [format "ECO %s port skew of %s at %s: worst %+.1f ps at %s, mean %.1f ps, %d of %d port registers beyond %.1f ps" \
    $label $clock $corner $worst $worst_name $mean $over [dict size $offset] $limit]
  return $over
}

proc trim_port_skew {clock corner trigger target} {
  set block [ord::get_db_block]
  lassign [port_skew_offsets $clock $corner] mean offset
  set late {}
  set early {}
  dict for {name d} $offset {
    if {$d > $trigger} { lappend late [list $name $d] }
    if {$d < -$trigger} { lappend early [list $name $d] }
  }
  puts [format "ECO port skew of %s at %s: %d port registers, mean %.1f ps, %d late and %d early by more than %.1f ps" \
    $clock $corner [dict size $offset] $mean [llength $late] [llength $early] $trigger]
  # Every move is chosen before the first edit, since an edit frees the
  # timer's paths. A move connects a clock cell on the register's path (its
  # leaf buffer, or a buffer or clock gate above it) to the input of a buffer
  # one or more buffers above it, never past a clock gate, and the cell gains
  # the delay between the two inputs. Of the moves that bring every port
  # register below the cell within the target, the one with the fewest clock
  # pins below it is taken, and of those the one that mends the most late
  # registers, so that the trim stays local: on run r11's routed wires the
  # rule of the most mended took lane 3's statistics leaf up two balance
  # buffers with 247 clock pins, and the paths into them then missed setup by
  # up to 44 ps. Where no move fits, the one that brings the worst register
  # nearest the mean is taken, if that is within the trigger. In run r11 a
  # leaf of lane 3's statistics window gate lay 108.8 ps after the mean at SS,
  # behind two copies of the gate's slew repair, and no move of one buffer
  # reached it.
  set covered {}
  set moves {}
  foreach item [lsort -real -decreasing -index 1 $late] {
    lassign $item name d
    if {[dict exists $covered $name]} continue
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    set cell [clock_driver_inst $net]
    set chosen {}
    set best 0
    set best_sinks 0
    set fallback {}
    set fallback_worst 1e9
    for {set level 0} {$level < 8 && $cell ne "NULL"} {incr level} {
      set input [clock_input_iterm $cell]
      if {$input eq "NULL"} break
      set parent [clock_driver_inst [$input getNet]]
      if {$parent eq "NULL"} break
      set below [clock_sinks_below $cell]
      if {[llength $below] > $::port_skew_max_sinks} break
      set blocked 0
      foreach sink $below { if {[dict exists $covered $sink]} { set blocked 1; break } }
      set above $parent
      set at_cell [clock_pin_arrival [get_pins [$input getName]] $corner]
      while {!$blocked && $above ne "NULL" && [regexp {^BUF} [[$above getMaster] getName]]} {
        set above_input [$above findITerm A]
        set gain [expr {$at_cell - [clock_pin_arrival [get_pins [$above_input getName]] $corner]}]
        set fits 1
        set mended 0
        set worst 0.0
        foreach sink $below {
          if {![dict exists $offset $sink]} continue
          set before [dict get $offset $sink]
          set after [expr {$before - $gain}]
          set worst [expr {max($worst, abs($after))}]
          if {$after > $target || $after < -$target} { set fits 0 }
          if {$before > $trigger} { incr mended }
        }
        if {$fits && ($best == 0 || [llength $below] < $best_sinks || ([llength $below] == $best_sinks && $mended > $best))} {
          set chosen [list $cell $above $gain $below]
          set best $mended
          set best_sinks [llength $below]
        }
        if {!$fits && $worst <= $trigger && $worst < $fallback_worst} {
          set fallback [list $cell $above $gain $below]
          set fallback_worst $worst
        }
        set above [clock_driver_inst [$above_input getNet]]
      }
      set cell $parent
    }
    if {![llength $chosen]} { set chosen $fallback }
    if {![llength $chosen]} {
      puts [format "ECO port skew: no move found for %s, %+.1f ps" $name $d]
      continue
    }
    lassign $chosen cell parent gain below
    foreach sink $below { dict set covered $sink 1 }
    lappend moves [list [$cell getName] [$parent getName] $gain [llength $below] $name $d]
  }
  set delays {}
  foreach item $early {
    lassign $item name d
    set count [expr {int(ceil((-$target - $d) / 25.0))}]
    if {$count < 1} continue
    lappend delays [list $name $count $d]
  }
  # Edits
  set nets {}
  foreach move $moves {
    lassign $move cell_name parent_name gain count name d
    set cell [$block findInst $cell_name]
    set parent [$block findInst $parent_name]
    set input [clock_input_iterm $cell]
    set old_net [$input getNet]
    set new_net [[$parent findITerm A] getNet]
    $input disconnect
    $input connect $new_net
    dict set nets [$new_net getName] 1
    dict set nets [$old_net getName] 1
    puts [format "ECO port skew: %s moved above %s, %.1f ps earlier for %d clock pins (worst %s, %+.1f ps)" \
      $cell_name $parent_name $gain $count $name $d]
    # Buffers between the two that are left without loads go.
    while {$old_net ne $new_net} {
      set loads 0
      foreach iterm [$old_net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      if {$loads > 0} break
      set driver [clock_driver_inst $old_net]
      if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
      set next_net [[$driver findITerm A] getNet]
      set driver_name [$driver getName]
      dict unset nets [$old_net getName]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      puts "ECO port skew: $driver_name left without loads and removed"
      set old_net $next_net
    }
  }
  global skew_index
  foreach delay $delays {
    lassign $delay name count d
    set pin [sta::sta_to_db_pin [get_pins $name]]
    lassign [[$pin getInst] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name] -location [list [microns $x] [microns $y]] \
        -buffer_name ${::eco_prefix}port_skew_$skew_index -net_name ${::eco_prefix}port_skew_net_$skew_index
      incr skew_index
    }
    puts [format "ECO port skew: %d delay buffers at %s, %+.1f ps" $count $name $d]
  }
  return [dict keys $nets]
}
