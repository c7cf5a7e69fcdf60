# Port registers brought near their mean clock arrival on the routed tree

source $flow_dir/port_registers.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set registers [port_register_clock_pins]

# Groups: the gate above a register, or the buffer that drives an ungated
# one, whose registers are padded together
proc register_groups {registers} {
  set groups [dict create]
  dict for {name pin} $registers {
    set iterm [sta::sta_to_db_pin $pin]
    set gate [clock_gate_above $iterm]
    if {$gate ne "NULL"} {
      set key [$gate getName]
    } else {
      set key leaf:[[net_driver [$iterm getNet]] getName]
    }
    dict lappend groups $key [get_property $pin arrival_max_rise]
  }
  return $groups
}

proc all_arrivals {groups} {
  set values {}
  dict for {key arrivals} $groups {
    lappend values {*}$arrivals
  }
  return $values
}

# A new buffer's output wire, which extraction has not seen, as its
# capacitance on M4
proc load_new_net {inst length_dbu} {
  global dbu
  set net [[$inst findITerm Y] getNet]
  set_load [expr {0.19 * $length_dbu / double($dbu)}] [get_nets [$net getName]]
}

# Target: the mean over every register, as the port budgets count from it.
# Balanced on the port registers' own mean instead, the bank's port
# registers came 47 to 104 ps after it.
proc register_mean {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return [mean $arrivals]
}

# A buffer left without loads goes, and so does its driver if that empties
proc remove_unloaded {net} {
  while {$net ne "NULL" && ![llength [net_loads $net]]} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} return
    set upper [[$driver findITerm A] getNet]
    puts "Clock ECO: [$driver getName] removed with its last load"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upper
  }
}

set groups [register_groups $registers]
set values [all_arrivals $groups]
set target [register_mean]
puts [format "Clock ECO: %d port registers, %.1f to %.1f ps, against a mean of %.1f over every register" \
  [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]
print_groups $groups

# Late gates
# A gate whose port registers are late is clocked one buffer higher a
# round, and a buffer left without loads goes. The buffers that global
# route put in front of the bank's drain gates left them 53 to 79 ps after
# the mean once routed (run F9), and the drain's word gate, behind a leaf
# and a far-load buffer that it shared, came 73 to 103 ps after it (run
# F12). A gate is never moved onto another gate's output or the clock port.
set unpadded 0
set gates_lifted 0
for {set round 0} {$round < $clock_eco_rounds} {incr round} {
  set target [register_mean]
  set removed_round 0
  dict for {key arrivals} [register_groups $registers] {
    if {[string match leaf:* $key] || [mean $arrivals] <= $target + $clock_eco_tolerance} continue
    set clock_pin [[$block findInst $key] findITerm CLK]
    set net [$clock_pin getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set upper [[$driver findITerm A] getNet]
    set upper_driver [net_driver $upper]
    if {$upper_driver eq "NULL" || ![string match BUF* [[$upper_driver getMaster] getName]]} continue
    set shared [expr {[llength [net_loads $net]] > 1}]
    $clock_pin disconnect
    $clock_pin connect $upper
    if {$shared} {
      puts [format "Clock ECO: gate %s moved from %s to %s" $key [$driver getName] [$upper_driver getName]]
      incr gates_lifted
    } else {
      remove_unloaded $net
      incr unpadded
    }
    incr removed_round
  }
  if {!$removed_round} break
}
set target [register_mean]

# Late ungated registers
# An ungated register far behind the mean is clocked instead from a buffer
# beside the nearest clock gate, on that gate's own clock net, and padded
# from there with the early groups. The bank's valid flop on the east edge
# hung behind a repair buffer 160 um from its leaf and came 86 ps after the
# mean (run F9).
set gate_pins {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne "NULL" && [clock_gate_above $clock_pin] eq "NULL"} {
    lappend gate_pins $clock_pin
  }
}
set reach [expr {$clock_eco_reach * $dbu}]
set moved 0
dict for {name pin} $registers {
  set iterm [sta::sta_to_db_pin $pin]
  if {[clock_gate_above $iterm] ne "NULL"} continue
  if {[get_property $pin arrival_max_rise] <= $target + $clock_eco_late} continue
  lassign [[$iterm getInst] getLocation] x y
  set nearest NULL
  set nearest_distance $reach
  foreach gate_pin $gate_pins {
    lassign [[$gate_pin getInst] getLocation] gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $gate_pin
      set nearest_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    puts "Clock ECO: no clock gate within $clock_eco_reach um of $name"
    continue
  }
  set old_net [$iterm getNet]
  lassign [[$nearest getInst] getLocation] gate_x gate_y
  set buffer [buffer_loads [$nearest getNet] [list $iterm] $clock_eco_buffer $gate_x $gate_y clkeco]
  load_new_net $buffer $nearest_distance
  remove_unloaded $old_net
  puts [format "Clock ECO: %s moved to %s, %.1f um away" $name [[$nearest getInst] getName] \
    [expr {$nearest_distance / double($dbu)}]]
  incr moved
}

# Late gated registers
# A buffer whose loads are all late port registers is driven one level
# higher, from its parent's input net. The bank's drain registers sit one
# level deeper than its lanes' and came up to 72 ps after the mean, and
# the readout's gather registers behind far-sink buffers 91 ps (run F9).
set lifted 0
set done [dict create]
dict for {name pin} $registers {
  set iterm [sta::sta_to_db_pin $pin]
  if {[clock_gate_above $iterm] eq "NULL"} continue
  if {[get_property $pin arrival_max_rise] <= $target + $clock_eco_late} continue
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || [dict exists $done [$driver getName]]} continue
  dict set done [$driver getName] 1
  set all_late 1
  foreach load [net_loads [$iterm getNet]] {
    set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
    set load_pin [get_pins -quiet [string map {\\ {}} $load_name]]
    if {![llength $load_pin] || ![dict exists $registers [get_full_name $load_pin]]
        || [get_property $load_pin arrival_max_rise] <= $target + $clock_eco_late} {
      set all_late 0
      break
    }
  }
  set input [$driver findITerm A]
  set parent [net_driver [$input getNet]]
  if {!$all_late || $parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} continue
  # Never onto a gate's output, which is too weak for more loads: lifted
  # there, the bank's drain trees came 120 ps later (trial on run F9)
  set upper [[$parent findITerm A] getNet]
  set upper_driver [net_driver $upper]
  if {$upper_driver eq "NULL" || ![string match BUF* [[$upper_driver getMaster] getName]]} continue
  set old_net [$input getNet]
  $input disconnect
  $input connect $upper
  puts [format "Clock ECO: %s driven from %s, the input of %s" [$driver getName] [$upper getName] [$parent getName]]
  remove_unloaded $old_net
  incr lifted
}

# Early groups
# Buffers in front of each early gate, or of a leaf's port registers at
# their centre: one in the first round, which measures what a buffer adds,
# then as many as that step says are missing. New wires are short and left
# out of the parasitics.
set steps [dict create]
set padded 0
for {set round 0} {$round < $clock_eco_rounds} {incr round} {
  set groups [register_groups $registers]
  set target [register_mean]
  set counts [dict create]
  dict for {key arrivals} $groups {
    set missing [expr {$target - [mean $arrivals]}]
    if {$missing <= $clock_eco_tolerance} continue
    set count 1
    if {[dict exists $steps $key] && [dict get $steps $key] > 1.0} {
      set count [expr {max(1, round(($missing - $clock_eco_tolerance / 2.0) / [dict get $steps $key]))}]
    }
    dict set counts $key $count
  }
  if {![dict size $counts]} break
  dict for {key count} $counts {
    if {[string match leaf:* $key]} {
      set loads {}
      dict for {name pin} $registers {
        set iterm [sta::sta_to_db_pin $pin]
        if {[clock_gate_above $iterm] eq "NULL" && "leaf:[[net_driver [$iterm getNet]] getName]" eq $key} {
          lappend loads $iterm
        }
      }
      lassign [loads_centre $loads] x y
    } else {
      set loads [list [[$block findInst $key] findITerm CLK]]
      lassign [[$block findInst $key] getLocation] x y
    }
    for {set i 0} {$i < $count} {incr i} {
      set buffer [buffer_loads [[lindex $loads 0] getNet] $loads $clock_eco_buffer $x $y clkeco]
      incr padded
    }
    # The group now goes by its last buffer
    if {[string match leaf:* $key]} {
      set old_key $key
      set key leaf:[$buffer getName]
      if {[dict exists $steps $old_key]} {
        dict set steps $key [dict get $steps $old_key]
      }
      dict set counts $key $count
      dict unset counts $old_key
      dict set groups $key [dict get $groups $old_key]
    }
  }
  set previous $groups
  set groups [register_groups $registers]
  dict for {key count} $counts {
    if {![dict exists $steps $key] && [dict exists $groups $key]} {
      dict set steps $key [expr {([mean [dict get $groups $key]] - [mean [dict get $previous $key]]) / $count}]
    }
  }
  puts "Clock ECO round [expr {$round + 1}]: [dict size $counts] groups, [tcl::mathop::+ {*}[dict values $counts]] buffers"
}

set groups [register_groups $registers]
set values [all_arrivals $groups]
puts [format "Clock ECO: %d gate buffers removed, %d gates moved up, %d registers moved, %d buffers lifted, %d buffers added; %.1f to %.1f ps, against a mean of %.1f" \
  $unpadded $gates_lifted $moved $lifted $padded [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [register_mean]]
print_groups $groups
