# Stage 2: macro and partition placement from the data flow
source [file join [file dirname [info script]] open.tcl]
open_stage 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}] \
  core_x0 core_y0 core_x1 core_y1

# Output port bits that a macro's read data reaches within a few cells
proc reached_bits {inst port_pattern {depth 6}} {
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen [dict create]
  set bits {}
  for {set step 0} {$step < $depth && [llength $frontier]} {incr step} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach bterm [$net getBTerms] {
        if {[regexp $port_pattern [$bterm getName] -> bit]} {
          lappend bits $bit
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} continue
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $bits
}

# Macros of one master, each keyed by the median output bit that its read
# data reaches, in key order
proc keyed_macros {master port_pattern} {
  global block
  set keyed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set bits [lsort -integer [reached_bits $inst $port_pattern]]
    if {![llength $bits]} {
      error "[$inst getName] reaches no output bit, so its place is unknown"
    }
    set key [lindex $bits [expr {[llength $bits] / 2}]]
    puts "[$inst getName]: [llength $bits] output bits, median $key"
    lappend keyed [list $key $inst]
  }
  return [lsort -integer -index 0 $keyed]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Macro pins must sit on the routing tracks, or the detailed router finds no
# access to them (DRT-0255 at the SRAMs, DRT-0073 at the readout's clock pin,
# and off-track M6 pins of the partitions gave 13,000 rect-only violations at
# the top). After placing, a macro moves by the smallest amount that puts the
# centre of its first pin on each layer on a track of that layer, M4 and M6
# upward and M5 across.
proc pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      return [[$box getTechLayer] getName]
    }
  }
  return ""
}

# Smallest shift (dbu, positive first) that puts every centre on its grid;
# each entry is {centre first_track pitch}
proc track_shift {entries} {
  if {![llength $entries]} {
    return 0
  }
  set reach 0
  foreach entry $entries {
    set reach [expr {max($reach, [lindex $entry 2])}]
  }
  set reach [expr {$reach * [llength $entries]}]
  for {set distance 0} {$distance <= $reach} {incr distance} {
    foreach shift [list $distance [expr {-$distance}]] {
      set fits 1
      foreach entry $entries {
        lassign $entry centre first pitch
        if {($centre + $shift - $first) % $pitch} {
          set fits 0
          break
        }
      }
      if {$fits} {
        return $shift
      }
    }
  }
  error "no shift puts the pins on every layer's tracks"
}

proc place_fixed {inst x y {orientation R0}} {
  global block
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set tech [[ord::get_db] getTech]
  set across {}
  set upward {}
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set layer [pin_layer $iterm]
    if {$layer ni {M4 M5 M6} || $layer in $found} continue
    lappend found $layer
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set box [$iterm getBBox]
    if {$layer eq "M5"} {
      set tracks [$grid getGridX]
      lappend across [list [expr {([$box xMin] + [$box xMax]) / 2}] [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
    } else {
      set tracks [$grid getGridY]
      lappend upward [list [expr {([$box yMin] + [$box yMax]) / 2}] [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
    }
  }
  set shift_x [track_shift $across]
  set shift_y [track_shift $upward]
  if {$shift_x || $shift_y} {
    lassign [$inst getLocation] location_x location_y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$location_x + $shift_x}] [expr {$location_y + $shift_y}]
  }
  $inst setPlacementStatus FIRM
}

switch $level {
  acc_bank {
    # One row along the south edge: mantissa macros west to east in lane
    # order, the exponent macro (the block's top 64 bits) in the middle. The
    # first channel is as wide as the others, so every macro has the same
    # room west of its pins.
    set keyed [keyed_macros $macro_master {^blk_data\\?\[(\d+)\\?\]$}]
    set lane_bits [expr {[llength [get_ports blk_data*]] - 64}]
    set order {}
    set exponent {}
    foreach entry $keyed {
      lassign $entry key inst
      if {$key >= $lane_bits} {
        lappend exponent $inst
      } else {
        lappend order $inst
      }
    }
    set order [linsert $order [expr {[llength $order] / 2}] {*}$exponent]
    set macro_w [expr {[[[lindex $order 0] getMaster] getWidth] / double($dbu)}]
    set macro_pitch [snap_down [expr {($core_x1 - $core_x0) / [llength $order]}] 0.054]
    set x0 [expr {$core_x0 + $macro_pitch - $macro_w}]
    set slot 0
    foreach inst $order {
      place_fixed $inst [snap_down [expr {$x0 + $slot * $macro_pitch}] 0.054] $core_y0
      incr slot
    }
  }
  acc_readout {
    # Flush with the east edge at mid height, pins facing the lanes, the
    # lower line bits to the north
    lassign [keyed_macros $macro_master {^fab_data\\?\[(\d+)\\?\]$}] first second
    set master [[lindex $first 1] getMaster]
    set macro_w [expr {[$master getWidth] / double($dbu)}]
    set macro_h [expr {[$master getHeight] / double($dbu)}]
    # The two halves of the buffer sit in the north-east and south-east
    # corners, pins facing the middle, so that the lanes and the gather get
    # the full width between them. Placed together at mid height, they left
    # a 14 um strip beside them for all the vertical wiring there, and the
    # global route overflowed by 76,000 on M3 and M5.
    set x [snap_down [expr {$core_x1 - $macro_w}] 0.054]
    place_fixed [lindex $first 1] $x [snap_down [expr {$core_y1 - $macro_h}] 0.27]
    place_fixed [lindex $second 1] $x [expr {ceil($core_y0 / 0.27 - 1e-6) * 0.27}] MX
  }
  kingman_acc {
    # Bank k feeds the readout's blk<k>_ port and sits k places from the
    # north end of the stack
    set readout [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "acc_readout" ? $inst : [continue]}}] 0]
    set bank_h [expr {[[[ord::get_db] findMaster acc_bank] getHeight] / double($dbu)}]
    set stack_y0 [expr {$core_y0 + $control_height}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "acc_bank"} continue
      set index ""
      foreach iterm [[[$inst findITerm blk_valid] getNet] getITerms] {
        if {[$iterm getInst] eq $readout} {
          regexp {^blk(\d+)_valid$} [[$iterm getMTerm] getName] -> index
        }
      }
      if {$index eq ""} {
        error "[$inst getName] drives no blk<k>_valid pin of the readout"
      }
      place_fixed $inst [expr {$core_x0 + $ingress_width}] [expr {$stack_y0 + ($bank_count - 1 - $index) * ($bank_h + $stack_channel)}]
    }

    # Readout beside the stack, west of the port strip
    set readout_w [expr {[[$readout getMaster] getWidth] / double($dbu)}]
    place_fixed $readout [snap_down [expr {$core_x1 - $port_strip_width - $readout_w}] 0.054] $stack_y0

    # The channels between the banks and beside the readout are plain wiring
    # channels. Top cells placed there were joined to the control strip across
    # the banks, and the global route overflowed over the banks.
    set bank_x0 [expr {$core_x0 + $ingress_width}]
    set bank_x1 [expr {$bank_x0 + [[[ord::get_db] findMaster acc_bank] getWidth] / double($dbu)}]
    set stack_y1 [expr {$stack_y0 + $bank_count * $bank_h + ($bank_count - 1) * $stack_channel}]
    set readout_x0 [expr {[[$readout getBBox] xMin] / double($dbu)}]
    set channels [list [list $bank_x1 $stack_y0 $readout_x0 $core_y1]]
    for {set index 1} {$index < $bank_count} {incr index} {
      set y [expr {$stack_y0 + $index * $bank_h + ($index - 1) * $stack_channel}]
      lappend channels [list $bank_x0 $y $bank_x1 [expr {$y + $stack_channel}]]
    }
    lappend channels [list $bank_x0 $stack_y1 $bank_x1 $core_y1]
    foreach channel $channels {
      lassign [lmap value $channel {expr {round($value * $dbu)}}] x0 y0 x1 y1
      if {$x1 > $x0 && $y1 > $y0} {
        odb::dbBlockage_create $block $x0 $y0 $x1 $y1
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts [format "%s at (%.3f %.3f) %s" [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}

save_stage 2_macros
