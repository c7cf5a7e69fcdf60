# Stage 7: timing-driven global placement, then scan chains stitched by location
source [file join [file dirname [info script]] open.tcl]
open_stage 6_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# One tie cell for each macro
# Synthesis gives one tie cell a value, and in the bank a single TIEHI drove
# every SRAM's write mask (513 pins across the block, one net that the
# router had to carry over every lane). Each macro now gets its own.
set macro_ties 0
foreach tie [$block getInsts] {
  set tie_master [[$tie getMaster] getName]
  if {$tie_master ne $tie_hi_cell && $tie_master ne $tie_lo_cell} continue
  set tie_output "NULL"
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_output $iterm
    }
  }
  set tie_net [$tie_output getNet]
  if {$tie_net eq "NULL"} continue
  set by_macro [dict create]
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      dict lappend by_macro [[$iterm getInst] getName] $iterm
    }
  }
  foreach macro [dict keys $by_macro] {
    incr macro_ties
    set macro_tie [odb::dbInst_create $block [$tie getMaster] macro_tie_$macro_ties]
    set macro_net [odb::dbNet_create $block macro_tie_net_$macro_ties]
    [$macro_tie findITerm [[$tie_output getMTerm] getName]] connect $macro_net
    foreach iterm [dict get $by_macro $macro] {
      $iterm disconnect
      $iterm connect $macro_net
    }
    puts "Tie for [llength [dict get $by_macro $macro]] pins of $macro"
  }
  if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

# Anchored cells stand in the third row of the port's edge, under the port
# or at a given x (um), while the rest is placed around them
set anchored {}
if {[info exists place_anchors]} {
  foreach {pattern port_name position} $place_anchors {
    set port [$block findBTerm $port_name]
    if {$port eq "NULL"} {
      error "place_anchors: no port $port_name"
    }
    set port_box [$port getBBox]
    if {$position eq "port"} {
      set anchor_x [$port_box xMin]
    } elseif {[string is double -strict $position]} {
      set anchor_x [expr {round($position * $dbu)}]
    } else {
      error "place_anchors: $position is neither port nor an x in um"
    }
    # third row from the foot among those under the anchor, ten sites in
    set rows {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] <= $anchor_x && [$row_box xMax] >= $anchor_x} {
        lappend rows [list [$row_box yMin] $row]
      }
    }
    set row [lindex [lsort -integer -index 0 $rows] 2 1]
    if {$row eq ""} {
      error "place_anchors: no row under $port_name"
    }
    lassign [$row getOrigin] row_x y
    set site_width [[$row getSite] getWidth]
    set x [expr {max($anchor_x, $row_x + 10 * $site_width)}]
    set x [expr {$row_x + ($x - $row_x) / $site_width * $site_width}]
    set start_x $x
    set matched 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend anchored $inst
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      incr matched
    }
    if {!$matched} {
      error "place_anchors: $pattern matches no cell"
    }
    puts [format "Anchored %d cells of %s at x = %.2f um, y = %.2f um" $matched $pattern [expr {$start_x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set place_options {}
if {[info exists place_routability] && $place_routability} {
  lappend place_options -routability_driven
}
global_placement -timing_driven -density $place_density {*}$place_options
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# Clock port behind a flop's clock pin, through gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Remove a net's driver once nothing reads the net (the RTL's tie-off of a
# scan output), and the ties behind it
proc remove_dead_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver $iterm
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set cell [$driver getInst]
  set inputs {}
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# Synchronizer flops, which may not end a chain. Synthesis lists the
# synchronizer instances one a line, with spaces between the levels.
set sync_scopes {}
set handle [open $build_dir/sync_stages.txt]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sync_scopes [string map {" " .} [string trim $line]]
  }
}
close $handle
proc in_synchronizer {inst} {
  global sync_scopes
  set name [regsub -all {\\} [$inst getName] {}]
  foreach scope $sync_scopes {
    if {[string first "$scope." $name] == 0} {
      return 1
    }
  }
  return 0
}

# Flops by clock, in a serpentine over horizontal bands
set band 2.7
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set row [expr {int($y / ($band * $dbu))}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend by_clock $root [list $row $key $inst]
}

# The test-mode pin, which gates every scan_out through this cell
set scan_out_gate AND2x2_ASAP7_75t_L
set scan_out_buffer BUFx2_ASAP7_75t_L
set scan_mode_term [$block findBTerm scan_mode]
if {$scan_mode_term eq "NULL"} {
  error "no scan_mode port"
}
set scan_mode_net [$scan_mode_term getNet]
if {$scan_mode_net eq "NULL"} {
  set scan_mode_net [odb::dbNet_create $block scan_mode]
  $scan_mode_term connect $scan_mode_net
}

set report [open $build_dir/scan_chains.txt w]
foreach {clock ports} $scan_chains {
  if {![dict exists $by_clock $clock]} {
    error "no scan flop is clocked from $clock"
  }
  set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $by_clock $clock]]] {lindex $entry 2}]
  set count [llength $flops]
  set chains [llength $ports]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members [lrange $flops $first $last]

    set port [lindex $ports $chain]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan port pair $port is missing"
    }

    # The chain ends at whichever of its ends lies nearer its scan_out pin
    set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [[lindex $members 0] getLocation] first_x first_y
    lassign [[lindex $members end] getLocation] last_x last_y
    if {hypot($first_x - $pin_x, $first_y - $pin_y) < hypot($last_x - $pin_x, $last_y - $pin_y)} {
      set members [lreverse $members]
    }

    # A synchronizer flop at the end trades places with the nearest flop
    # before it that is not one
    set end [expr {[llength $members] - 1}]
    if {[in_synchronizer [lindex $members $end]]} {
      for {set i [expr {$end - 1}]} {$i >= 0} {incr i -1} {
        if {![in_synchronizer [lindex $members $i]]} {
          set swap [lindex $members $i]
          lset members $i [lindex $members $end]
          lset members $end $swap
          break
        }
      }
    }

    set source [$scan_in getNet]
    foreach flop $members {
      [$flop findITerm SI] connect $source
      set source [[$flop findITerm QN] getNet]
    }
    # scan_out is low in functional operation (the specification's scan
    # ports), so the chain reaches it through an AND with scan_mode. The
    # netlist runs of the sign-off bench found the bare chain end on
    # scan_out (run F3).
    set old [$scan_out getNet]
    $scan_out disconnect
    remove_dead_driver $old
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] scan_out_gate_$port]
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect $scan_mode_net
    set gated [odb::dbNet_create $block scan_out_gated_$port]
    [$gate findITerm Y] connect $gated
    # A buffer between the gate and the pin, as every other port has one
    # (sign-off's port_buffers found the bare AND on scan_out, run F4)
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] scan_out_buffer_$port]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gated
    set buffered [odb::dbNet_create $block scan_out_buffered_$port]
    [$buffer findITerm Y] connect $buffered
    $scan_out connect $buffered
    puts $report "chain $port $clock [llength $members] [$scan_in getName] -> [[lindex $members 0] getName] ... [[lindex $members end] getName] -> [$scan_out getName]"
  }
}
close $report

# Supplies of the cells added in this stage
global_connect

save_stage 7_place
