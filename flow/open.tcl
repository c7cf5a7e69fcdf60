# Session set-up for every layout stage: views, settings, design, constraints

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_dir/settings/$level.tcl
set_thread_count $::env(THREADS)

# Liberty timing groups on output pins, harmless on this kit
suppress_message STA 1212
# Pins are snapped onto the edge, one message each
suppress_message PPL 70

proc read_views {{corner SS}} {
  read_physical_views
  read_timing_views $corner
}

proc read_physical_views {} {
  global tech_lef level_macros partition_views
  read_lef $tech_lef
  foreach vt {LVT RVT SLVT} {
    read_lef [std_lef $vt]
  }
  foreach master $level_macros {
    read_lef [macro_lef $master]
  }
  foreach partition $partition_views {
    read_lef build/$partition/$partition.lef
  }
}

proc read_timing_views {corner} {
  global level_macros partition_views

  # Standard cells first, so that the session's units are ps and fF
  foreach vt {LVT RVT SLVT} {
    foreach lib [std_libs $corner $vt] {
      read_liberty $lib
    }
  }
  foreach master $level_macros {
    read_liberty [macro_lib $master]
  }
  foreach partition $partition_views {
    read_liberty build/$partition/${partition}_$corner.lib
  }
}

# Slow and fast corners in one session, for the stages that repair hold. The
# SRAM and partition views of a corner are read for it; the SRAMs have one
# (typical) view, which serves both.
proc read_timing_corners {corners} {
  global level_macros partition_views
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
      foreach lib [std_libs $corner $vt] {
        read_liberty -corner $corner $lib
      }
    }
    foreach master $level_macros {
      read_liberty -corner $corner [macro_lib $master]
    }
    foreach partition $partition_views {
      read_liberty -corner $corner build/$partition/${partition}_$corner.lib
    }
  }
}

proc set_parasitics_model {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops the
  # power-grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
}

proc read_constraints {{mode func}} {
  global level max_fanout
  read_sdc constraints/$level.$mode.sdc
  # Repair splits nets above this many loads. Neither Liberty nor the SDC
  # limits fanout, and the readout's gather select reached 480 loads on two
  # buffers whose routed wires then missed setup by 236 ps (run F4).
  set_max_fanout $max_fanout [current_design]
  # The flow times functional mode with scan_en free, so that the shift
  # paths (QN to SI) are repaired together with the functional ones
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
    # scan_en only switches between shifts, which run at 10 ns, so its paths
    # get that long here, also into the other clock's domain
    set_max_delay 10000 -from [get_ports scan_en]
    set_min_delay 0 -from [get_ports scan_en]
  }
}

# Endpoint groups with a slack target (the bank's loop stages) get that much
# more setup uncertainty on their clock pins while the flow repairs, so that
# repair leaves them the margin. Reports time them against the plain SDC.
proc add_group_margins {{enable 1}} {
  global endpoint_groups clock_setup_uncertainty
  if {![info exists endpoint_groups]} return

  # The port budgets count from the SDC's reference register, which keeps
  # the plain uncertainty. With the margin on its clock pin every output of
  # the bank took the loop stages' 187 ps as well, and global route's repair
  # spent its passes on blk_data (run F12).
  set reference ""
  if {[info exists ::outside]} {
    set at [lsearch -exact $::outside -reference_pin]
    if {$at >= 0} {
      set reference [get_full_name [lindex $::outside [expr {$at + 1}]]]
    }
  }

  foreach {name patterns target} $endpoint_groups {
    if {!$enable} {
      set target 0
    }
    set cells [get_cells -quiet $patterns]
    if {![llength $cells]} {
      puts "Endpoint group $name matches no cell"
      continue
    }
    set clock_pins {}
    foreach pin [get_pins -quiet -of_objects $cells -filter "is_clock == 1"] {
      if {[get_full_name $pin] ne $reference} {
        lappend clock_pins $pin
      }
    }
    set_clock_uncertainty -setup [expr {$clock_setup_uncertainty + $target}] $clock_pins
    puts "Endpoint group $name: [llength $clock_pins] registers with $target ps of margin"
  }
  if {$reference ne ""} {
    set_clock_uncertainty -setup $clock_setup_uncertainty [get_pins $reference]
    puts "Port reference $reference keeps $clock_setup_uncertainty ps"
  }
}

# A stage before the clock tree is timed at SS with ideal clocks; from the
# tree on, at SS and FF with the clocks propagated, and the SDC's port budgets
# then count from the registers' mean clock arrival
proc open_stage {stage {corners SS}} {
  global build_dir dont_use_cells
  read_db $build_dir/$stage.odb
  if {[llength $corners] == 1} {
    read_timing_views $corners
  } else {
    read_timing_corners $corners
  }
  set_parasitics_model
  set_dont_use $dont_use_cells
  if {[clock_tree_stage $stage]} {
    # The mean arrival that the SDC measures needs the wires' parasitics
    global min_routing_layer max_routing_layer
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set ::clock_tree_built 1
  }
  read_constraints
}

proc clock_tree_stage {stage} {
  return [expr {[scan $stage %d] >= 10}]
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}

# A buffer of the given master between a net and some of its loads, placed
# at (x, y) in database units. insert_buffer crashed on the tree's nets
# (signal 11 in makeNewInstName), so the cell is made in the database.
proc buffer_loads {net iterms master x y prefix} {
  global buffer_count
  if {![info exists buffer_count]} {
    set buffer_count 0
  }
  set block [ord::get_db_block]
  set name ${prefix}_[incr buffer_count]
  while {[$block findInst $name] ne "NULL"} {
    set name ${prefix}_[incr buffer_count]
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType [$net getSigType]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $inst
}

# Hold misses that repair_timing leaves (RSZ-0064) get a delay cell in front
# of the endpoint pin alone. The bank's last misses were scan inputs whose
# driver also feeds a loop stage, where repair adds no delay (run F5). An
# endpoint gets them only with setup slack to spare. The new cells sit at
# their pins, so their wires are left out of the parasitics until the next
# estimate.
proc repair_hold_leftovers {margin rounds} {
  global hold_delay_cells
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $margin} break
    # Endpoints are taken from the paths before anything else is asked of
    # the timer, which frees them: reading a pin's setup slack in between
    # crashed in sta::Path::vertex (bank, run F8)
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
      lappend pins [get_property $path_end endpoint]
    }
    set iterms {}
    foreach pin $pins {
      set name [get_full_name $pin]
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup < 2 * $margin + 60} {
        puts "Hold leftover $name: setup slack $setup ps leaves no room"
        continue
      }
      # The database keeps the brackets of generated names escaped
      set cell_name [get_full_name [get_cells -of_objects $pin]]
      set inst [$block findInst $cell_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $cell_name]]
      }
      if {$inst eq "NULL"} {
        error "hold leftover $name: no instance $cell_name in the database"
      }
      lappend iterms [$inst findITerm [get_property $pin lib_pin_name]]
    }
    if {![llength $iterms]} break
    set cell [lindex $hold_delay_cells [expr {min($round + 1, [llength $hold_delay_cells] - 1)}]]
    # Each cell sits at its pin, which on a partition can be far from the
    # instance's origin
    foreach iterm $iterms {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      buffer_loads [$iterm getNet] [list $iterm] $cell $x $y hold_leftover
      incr added
    }
  }
  puts "Hold leftovers: $added delay cells"
}

# Output pin's instance on a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Clock pins of flops, and the clock nets that reach them from a buffer
proc register_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && ![$master isBlock]
    && [regexp {^(SDF|DFF)} [$master getName]]}]
}
proc leaf_nets {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match *BUF* [[$driver getMaster] getName]]} continue
    foreach iterm [$net getITerms] {
      if {[register_pin $iterm]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

# Loads of a net and their centre
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc loads_centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Clock network: nets from the clock ports through buffers, inverters and
# the clock pins of gates
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
      }
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|CLKBUF|INV)} $master] && !([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [dict values $nets]
}
