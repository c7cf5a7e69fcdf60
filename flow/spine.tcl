# Clock spine of the top, sourced by stage 10 once the tree of the top's own
# registers is built. The partitions' clock pins were taken off that tree
# first. Their spine runs up the ingress column to the banks and along the
# control strip to the readout. Each branch is then padded so that the
# partitions' port registers (pin arrival plus their latency inside) are
# clocked together, and the top's own tree is delayed at its root to meet
# them.

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

set spine_buffer BUFx12f_ASAP7_75t_L
set spine_leaf BUFx8_ASAP7_75t_L
set spine_pad BUFx4_ASAP7_75t_L
# Longest wire between two buffers of the spine (um)
set spine_stage 60.0

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc box_centre {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc spine_cell {name master x y input_net} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $net
}

# Latency of each partition's port registers at SS, measured by
# port_clock.tcl on its routed database. The midpoint of the view's shortest
# and longest clock path is taken over all of its registers and came out
# 20 ps apart for the banks and the readout, whose port registers are within
# 3 ps of each other.
set port_latency [dict create]
foreach partition $partition_views {
  set path build/$partition/port_clock_SS.txt
  if {![file readable $path]} {
    error "$path is missing"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -line {^mean_ps ([0-9.]+)$} $text -> latency]} {
    error "$path gives no mean_ps"
  }
  dict set port_latency $partition $latency
}

# Branches by clock: partition pins, with the port that feeds them
set branches [dict create]
foreach entry $partition_clock_pins {
  lassign $entry iterm net_name
  dict lappend branches $net_name $iterm
}

set spine_legs {}
dict for {net_name iterms} $branches {
  set port_net [$block findNet $net_name]
  set port [lindex [$port_net getBTerms] 0]
  if {$port eq ""} {
    error "partition clock net $net_name has no port"
  }
  lassign [box_centre [$port getBBox]] port_x port_y
  set root_net [spine_cell spine_root_$net_name $spine_buffer $port_x [expr {$core_y0 + 0.6}] $port_net]

  # Banks along the ingress column, south to north; the readout along the
  # control strip
  set banks {}
  set others {}
  foreach iterm $iterms {
    lassign [box_centre [$iterm getBBox]] x y
    if {[[[$iterm getInst] getMaster] getName] eq "acc_bank"} {
      lappend banks [list $y $x $iterm]
    } else {
      lappend others [list $y $x $iterm]
    }
  }
  set column_x [expr {$core_x0 + 1.0}]
  set previous $root_net
  set step 0
  foreach entry [lsort -real -index 0 $banks] {
    lassign $entry y x iterm
    set name [[$iterm getInst] getName]
    set previous [spine_cell spine_${net_name}_[incr step] $spine_buffer $column_x $y $previous]
    set leaf [spine_cell spine_leaf_$name $spine_leaf [expr {$x - 1.5}] $y $previous]
    $iterm connect $leaf
    lappend spine_legs [list $iterm spine_leaf_$name]
  }
  foreach entry $others {
    lassign $entry y x iterm
    set name [[$iterm getInst] getName]
    set strip_y [expr {$y - 1.5}]
    set stages [expr {int(ceil(abs($x - $port_x) / $spine_stage))}]
    set previous $root_net
    for {set stage 1} {$stage < $stages} {incr stage} {
      set previous [spine_cell spine_${name}_$stage $spine_buffer [expr {$port_x + ($x - $port_x) * $stage / $stages}] $strip_y $previous]
    }
    set leaf [spine_cell spine_leaf_$name $spine_leaf $x $strip_y $previous]
    $iterm connect $leaf
    lappend spine_legs [list $iterm spine_leaf_$name]
  }
}

# Rising edge at a pin at SS, midway between early and late as
# mean_clock_arrival takes it. The session also holds FF, so the pin's
# arrival_min_rise is the FF one, and the latest early path is taken instead.
proc pin_clock {pin} {
  set late [get_property $pin arrival_max_rise]
  set early ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise min]
  while {[$paths has_next]} {
    set arrival [sta::time_sta_ui [[$paths next] arrival]]
    if {$early eq "" || $arrival > $early} {
      set early $arrival
    }
  }
  $paths finish
  if {$early eq ""} {
    error "no early clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock of each partition's port registers at SS (ps), less any lateness
# that the settings ask of it (spine_partition_delay)
set_propagated_clock [all_clocks]
proc partition_clock {iterm} {
  global port_latency spine_partition_delay
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  set clock [expr {[pin_clock $pin] + [dict get $port_latency $master]}]
  if {[info exists spine_partition_delay] && [dict exists $spine_partition_delay $master]} {
    set clock [expr {$clock - [dict get $spine_partition_delay $master]}]
  }
  return $clock
}

# A pad buffer between a net and some of its loads, placed at (x, y).
# insert_buffer crashed here on the cells made above, so this is done in the
# database.
set pad_count 0
proc pad_loads {net iterms x y} {
  global block spine_pad pad_count
  set name spine_pad_[incr pad_count]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $spine_pad] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set padded [odb::dbNet_create $block ${name}_clk]
  $padded setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $padded
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $padded
}

# One pad buffer in front of a cell's input, beside it
proc pad_input {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set input [$inst findITerm A]
  lassign [$inst getLocation] x y
  pad_loads [$input getNet] [list $input] $x $y
}

# Branches padded to the latest partition. A pad buffer adds about 30 ps
# at SS, so a branch stops once it is within half of that.
estimate_parasitics -placement
set clocks [lmap leg $spine_legs {partition_clock [lindex $leg 0]}]
foreach leg $spine_legs clock $clocks {
  set pin [get_pins [[[lindex $leg 0] getInst] getName]/[[[lindex $leg 0] getMTerm] getName]]
  puts [format "Spine: %s pin at %.1f ps, registers at %.1f ps before padding" \
    [[[lindex $leg 0] getInst] getName] [pin_clock $pin] $clock]
}
set latest [tcl::mathfunc::max {*}$clocks]
for {set round 0} {$round < 16} {incr round} {
  set padded 0
  foreach leg $spine_legs clock $clocks {
    if {$clock < $latest - 15} {
      pad_input [lindex $leg 1]
      incr padded
    }
  }
  if {!$padded} break
  estimate_parasitics -placement
  set clocks [lmap leg $spine_legs {partition_clock [lindex $leg 0]}]
}
foreach leg $spine_legs clock $clocks {
  puts [format "Spine: %s registers at %.1f ps" [[[lindex $leg 0] getInst] getName] $clock]
}

# The top's own tree delayed at its root until its registers' mean arrival
# meets the partitions'. The placement estimate is off in opposite senses on
# the two, so the comparison carries the offset that global route showed.
set target [expr {[tcl::mathop::+ {*}$clocks] / [llength $clocks] - $spine_route_offset}]
dict for {net_name iterms} $branches {
  foreach clock [all_clocks] {
    if {$net_name in [lmap source [get_property $clock sources] {get_full_name $source}]} break
  }
  for {set round 0} {$round < 24} {incr round} {
    set mean [mean_clock_arrival [get_name $clock] SS]
    puts [format "Spine: %s top registers at %.1f ps, partitions at %.1f ps" $net_name $mean $target]
    if {$mean > $target - 12} break
    set port_net [$block findNet $net_name]
    set roots {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "spine_root_$net_name"} {
        lappend roots $iterm
      }
    }
    lassign [box_centre [[lindex [$port_net getBTerms] 0] getBBox]] x
    pad_loads $port_net $roots [to_dbu $x] [to_dbu [expr {$core_y0 + 0.6}]]
    estimate_parasitics -placement
  }
  if {$mean > $target + 12} {
    puts "Spine: the top's registers are later than the partitions'; the spine root is padded"
    for {set round 0} {$round < 24 && $mean > $target + 12} {incr round} {
      pad_input spine_root_$net_name
      estimate_parasitics -placement
      set clocks [lmap leg $spine_legs {partition_clock [lindex $leg 0]}]
      set target [expr {[tcl::mathop::+ {*}$clocks] / [llength $clocks] - $spine_route_offset}]
      set mean [mean_clock_arrival [get_name $clock] SS]
    }
  }
}
