# Stage 12 ECO: hold and setup repair on the routed database, from its own
# extracted parasitics, with only the new and resized cells placed and routed
# again. Stage 12_hold sources it again on this stage's result for hold and
# slew alone.
source [file join [file dirname [info script]] open.tcl]
if {![info exists eco_input]} {
  set eco_input 12_route
  set eco_output 12_eco
  set eco_hold_only 0
}

# Extracted wires for both corners (the kit has one rule set), from a session
# of its own, since extraction changes the wires in memory
set spef $build_dir/${eco_output}_extracted.spef
file delete $spef
exec env EXTRACT_DB=$build_dir/$eco_input.odb EXTRACT_SPEF=$spef \
  $::env(OPENROAD) -no_init -exit -threads $::env(THREADS) $flow_dir/extract.tcl >@ stdout 2>@ stderr
if {![file exists $spef]} {
  error "$eco_output: extraction wrote no $spef"
}

read_db $build_dir/$eco_input.odb
read_timing_corners {SS FF}
set_parasitics_model
set_dont_use $dont_use_cells
set block [ord::get_db_block]
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

# Cells before the repair, to find what it adds or resizes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# and the pins on each net, to find nets that a removed or moved buffer
# changed although no cell on them is new
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -start_incremental

# Port registers' clock arrivals, from the extracted tree. Global route's
# estimate put some trees 80 ps away from where routing left them (run F9),
# so the tree is balanced here, on its own wires, and those wires are kept.
if {[info exists clock_eco_tolerance] && !$eco_hold_only} {
  source $flow_dir/clock_eco.tcl
  read_constraints
}

# Slew and capacitance on the routed wires. The top of run F3 ended with 36
# slew and 8 capacitance misses, on nets that global route had underestimated.
# The same share is kept in hand as at global route, because the wires are
# routed again afterwards: the bank's ECO of run F7 found 62 slew misses and
# sign-off counted 122 pins over after its reroute.
# Long wires are buffered here too: nets of 90 um along the bank's macro
# row were resized for the first route's layers and read 595 ps of slew once
# routed again (run F9).
# On the last route no margin is kept, since only new cells' nets are routed
# after it.
if {$eco_hold_only} {
  repair_design
} elseif {[info exists max_wire_length]} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
} else {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}

# Setup first, with SLVT allowed and the loop stages held to their targets
if {!$eco_hold_only} {
  add_group_margins
  unset_dont_use {*_ASAP7_75t_SL}
  set_dont_use [lsearch -all -inline -not -exact $dont_use_cells {*_ASAP7_75t_SL}]
  # Buffer removal is left out: on the top's routed database it crashed the
  # resizer (signal 11 in stitchTrees, run F3)
  repair_timing -setup -max_passes $repair_passes -skip_buffer_removal
  set_dont_use $dont_use_cells
}

# Hold next, against the plain setup slack. With the loop-stage targets in
# place and setup violations allowed, hold cells on the drain registers'
# outputs, which also feed the next scan input, cost blk_data 25 ps of setup
# at SS that the resizer could not win back (run F7).
add_group_margins 0
# A level that is routed again keeps more in hand (reroute_hold_margin in
# its settings), since its second route takes hold from what the repair left
set eco_hold_margin $hold_margin
set reroute_all [expr {[info exists eco_reroute_all] && $eco_reroute_all && !$eco_hold_only}]
if {$reroute_all} {
  set eco_hold_margin [expr {$hold_margin + $reroute_hold_margin}]
}
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_delay_cells

# Hold misses left, last, because the resizer loses track of the
# parasitics of cells made outside it (EST-0104)
report_worst_slack -max
report_worst_slack -min
unset_dont_use $hold_delay_cells
repair_hold_leftovers $eco_hold_margin 3
set_dont_use $hold_delay_cells

# Only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
set removed 0
dict for {name master} $before {
  if {![string match FILLER* $master] && [$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "ECO cells removed: $removed"

# With nothing to change, the routed database stands as it is. Detailed
# route on a routed database treats the old wires as fixed in its first three
# passes and checks every region in each, so even a small change costs about
# half an hour a pass at a partition, and the bank's 1,257 changed cells left
# 20,664 violations after one pass where the route had left 4,120 (run F3).
if {![llength $changed] && !$removed} {
  puts "ECO: no cell changed; the routed database is kept"
  file delete $spef
  file copy -force $build_dir/$eco_input.odb $build_dir/$eco_output.odb
  exit
}
detailed_placement -max_displacement {80 80}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
set added 0
foreach inst $changed {
  if {![dict exists $before [$inst getName]]} { incr added }
}
puts "ECO cells added: $added, resized: [expr {[llength $changed] - $added}]"

# Every wire of a net is dropped and routed again from its guide. Clock
# nets whose pins are unchanged keep theirs, so that the arrivals balanced
# above stand, unless a route has already stopped on a pin.
set kept_clock_nets [dict create]
proc destroy_wire {net {keep_clock 0}} {
  global kept_clock_nets
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    return 0
  }
  if {$keep_clock && [dict exists $kept_clock_nets [$net getName]]} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

# Their nets lose their wires and are routed again, and so do the nets of
# the cells that abut them. A new cell can cover the access point of a
# neighbour's pin, and the router then stops on that untouched net
# (DRT-1231).
set touched [dict create]
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set bin [expr {[$box xMin] / 2000}]} {$bin <= [$box xMax] / 2000} {incr bin} {
    dict lappend row_cells [$box yMin],$bin $inst
  }
}
foreach inst $changed {
  set box [$inst getBBox]
  dict set touched [$inst getName] $inst
  for {set bin [expr {[$box xMin] / 2000}]} {$bin <= [$box xMax] / 2000} {incr bin} {
    if {![dict exists $row_cells [$box yMin],$bin]} continue
    foreach other [dict get $row_cells [$box yMin],$bin] {
      set other_box [$other getBBox]
      if {[$other_box xMax] >= [$box xMin] - 200 && [$other_box xMin] <= [$box xMax] + 200} {
        dict set touched [$other getName] $other
      }
    }
  }
}
puts "ECO cells whose nets are rerouted: [dict size $touched]"
foreach net [clock_network_nets] {
  dict set kept_clock_nets [$net getName] 1
}
set rerouted 0
dict for {name inst} $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      incr rerouted [destroy_wire $net 1]
    }
  }
}
set changed_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    if {[destroy_wire $net]} {
      incr rerouted
      incr changed_nets
    }
  }
}
puts "ECO nets whose pins changed: $changed_nets"
puts "ECO nets rerouted: $rerouted"
global_route -end_incremental -allow_congestion
set report_dir $build_dir/reports

# A pin can still lose every access point to the old wires around it. The
# bank's ECO stopped so in its third pass, on a register's data pin
# (DRT-1231, run F7). The block is then routed again from its guides with
# every signal wire dropped. A level whose settings ask for it
# (eco_reroute_all) is routed at once with every wire off the clock tree
# dropped.
if {$reroute_all} {
  set rerouted 0
  foreach net [$block getNets] {
    incr rerouted [destroy_wire $net 1]
  }
  puts "ECO: every signal wire off the clock tree is routed again from its guide ($rerouted nets)"
}
if {[catch {detailed_route -output_drc $report_dir/${eco_output}_drc.rpt -droute_end_iter [expr {$route_iterations - 1}] -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  puts "ECO: detailed route stopped ($message); every signal wire is routed again from its guide"
  set rerouted 0
  foreach net [$block getNets] {
    incr rerouted [destroy_wire $net]
  }
  puts "ECO nets rerouted: $rerouted"
  detailed_route -output_drc $report_dir/${eco_output}_drc.rpt -droute_end_iter [expr {$route_iterations - 1}] -verbose 1
}

filler_placement $filler_cells
global_connect
check_placement -verbose
file delete $spef

save_stage $eco_output
