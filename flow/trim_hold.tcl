# Delay cells that an earlier hold repair left on a path that now misses
# setup, where the endpoint's hold slack no longer needs them. A cell goes
# when it drives one load, its output reaches that endpoint alone, and the
# endpoint keeps at least margin plus guard of hold after losing the cell's
# shortest delay (its early delay at either edge, over the corners loaded).
# Cells are taken longest first until the path's setup slack, estimated by
# adding back each cell's late delay, is no longer negative. Returns the
# database nets whose pins changed.
# Whether a pin's signal reaches one endpoint alone: each net on the way has
# one load, and each cell between is a buffer
proc reaches_only {pin endpoint} {
  set target [get_full_name $endpoint]
  for {set step 0} {$step < 16} {incr step} {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] != 1} {
      return 0
    }
    if {[get_full_name $loads] eq $target} {
      return 1
    }
    set cell [get_cells -of_objects $loads]
    if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
      return 0
    }
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $pin] != 1} {
      return 0
    }
  }
  return 0
}

proc trim_hold_cells {margin guard} {
  global hold_delay_cells
  # Paths are read whole before the timer is asked anything else, which
  # frees them (see repair_hold_leftovers)
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set points {}
    foreach point [get_property $path_end points] {
      lappend points [list [get_property $point pin] [get_property $point arrival]]
    }
    lappend ends [list [get_property $path_end endpoint] [get_property $path_end slack] $points]
  }
  set chosen [dict create]
  foreach end $ends {
    lassign $end endpoint setup points
    set hold [get_property $endpoint slack_min]
    if {$hold eq "" || abs($hold) > 1e9} continue
    set candidates {}
    for {set i 1} {$i < [llength $points]} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] input input_arrival
      lassign [lindex $points $i] output output_arrival
      if {[get_property $output lib_pin_name] ne "Y" || [get_property $input lib_pin_name] ne "A"} continue
      set cell [get_cells -of_objects $output]
      if {[get_full_name [get_cells -of_objects $input]] ne [get_full_name $cell]} continue
      set cell_name [get_full_name $cell]
      if {[dict exists $chosen $cell_name]} continue
      if {[get_property $cell ref_name] ni $hold_delay_cells && ![string match hold* $cell_name]} continue
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
      if {[llength $loads] != 1} continue
      if {![reaches_only $output $endpoint]} continue
      set shortest {}
      foreach edge {rise fall} {
        set early_in [get_property $input arrival_min_$edge]
        set early_out [get_property $output arrival_min_$edge]
        if {$early_in ne "" && $early_out ne "" && abs($early_in) < 1e9 && abs($early_out) < 1e9} {
          lappend shortest [expr {$early_out - $early_in}]
        }
      }
      if {[llength $shortest] != 2} continue
      lappend candidates [list $cell_name [expr {$output_arrival - $input_arrival}] [tcl::mathfunc::max {*}$shortest] \
        $loads $cell]
    }
    set room [expr {$hold - $margin - $guard}]
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
      if {$setup >= 0} break
      lassign $candidate cell_name longest shortest load cell
      if {$shortest > $room} continue
      dict set chosen $cell_name [list $cell $load]
      set room [expr {$room - $shortest}]
      set setup [expr {$setup + $longest}]
      puts [format "Hold cell trimmed: %s (%.1f ps late, %.1f ps early) on %s, hold %.1f ps before" \
        $cell_name $longest $shortest [get_full_name $endpoint] $hold]
    }
  }
  set names [dict keys $chosen]
  puts "Hold cells trimmed: [llength $names] on [llength $ends] setup misses"
  if {![llength $names]} {
    return {}
  }
  # Removed in the database: remove_buffers inside the incremental global
  # route stopped with GRT-0703 on the merged net (top of run F13)
  set nets {}
  dict for {name entry} $chosen {
    lassign $entry cell load
    set inst [sta::sta_to_db_inst $cell]
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    set input_net [$input getNet]
    set output_net [$output getNet]
    set load_iterm [sta::sta_to_db_pin $load]
    $load_iterm disconnect
    $input disconnect
    $output disconnect
    $load_iterm connect $input_net
    odb::dbInst_destroy $inst
    if {![llength [$output_net getITerms]] && ![llength [$output_net getBTerms]]} {
      odb::dbNet_destroy $output_net
    }
    lappend nets $input_net
  }
  return [lsort -unique $nets]
}
