# Abstract of a partition: LEF, and a Liberty view at one corner
source [file join [file dirname [info script]] open.tcl]
set corner $::env(CORNER)
set stage $::env(ABSTRACT_STAGE)

# Read by the SDC: leave out the clock driver, which write_timing_model would
# add to every arc
set ::timing_view_session 1

read_db $build_dir/$stage.odb
read_timing_views $corner
set_parasitics_model
set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {$stage eq "13_final"} {
  read_spef $build_dir/final_$corner.spef
} else {
  estimate_parasitics -placement
}
if {[clock_tree_stage $stage]} {
  set ::clock_tree_built 1
}
read_constraints
# scan_mode gates every scan_out, and held at 0 it left the view without a
# clock arc to scan_out, which the top then read as an unclocked output
# (sign-off's crossings on the top, run F5). The top sets its own case.
unset_case_analysis [get_ports scan_mode]
# The top derates the view's arcs itself, so none is built into them
unset_timing_derate

# Supply pins in segments
# The top's IR analysis draws a partition's current from the middle of each
# of its supply pin shapes. Whole straps put each bank's 94 mA on 12 points and
# gave 8.6% of drop at the top (run F7), where the bank's own grid spreads it
# along every strap. Each strap is therefore written as abutting segments of
# supply_pin_segment, so that the load is spread as it is in the partition.
proc split_supply_pins {path length} {
  set dbu 1000
  set step [expr {round($length * $dbu)}]
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set result {}
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
    if {$pin ni {VDD VSS} || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      lappend result $line
      continue
    }
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    lassign $box x0 y0 x1 y1
    set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
    set start [expr {$horizontal ? $x0 : $y0}]
    set end [expr {$horizontal ? $x1 : $y1}]
    set count [expr {max(1, round(double($end - $start) / $step))}]
    for {set i 0} {$i < $count} {incr i} {
      set low [expr {$start + ($end - $start) * $i / $count}]
      set high [expr {$start + ($end - $start) * ($i + 1) / $count}]
      if {$horizontal} {
        set segment [list $low $y0 $high $y1]
      } else {
        set segment [list $x0 $low $x1 $high]
      }
      lappend result "${indent}RECT [join [lmap value $segment {format %.3f [expr {$value / double($dbu)}]}]] ;"
    }
  }
  set file [open $path w]
  puts -nonewline $file [join $result \n]
  close $file
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  split_supply_pins $build_dir/$level.lef $supply_pin_segment
}
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib
