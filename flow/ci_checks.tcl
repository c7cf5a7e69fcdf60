# Checks of a placed stage for continuous integration; any finding fails
source [file join [file dirname [info script]] open.tcl]
set stage $::env(STAGE)
set failures {}

read_db $build_dir/$stage.odb
read_timing_views SS
set_parasitics_model

# Constraints: every object query must match
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ci_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [ci_COMMAND {*}$args]
    if {![llength $found] && [lsearch -exact $args -quiet] < 0} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
set mode $::env(MODE)
if {[catch {read_sdc constraints/$level.$mode.sdc} message]} {
  lappend failures "constraints ($mode): $message"
}

# Endpoints and inputs without constraints, as written for sign-off
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
set unconstrained [string trim [sta::redirect_string_end]]
if {$mode eq "func" && $unconstrained ne ""} {
  lappend failures "check_setup ($mode):\n$unconstrained"
}
if {$mode eq "shift"} {
  # OpenSTA passes no edge through an ASAP7 clock gate whose SE is held at 1,
  # so the gated registers are unclocked in shift; sign-off times them
  puts "check_setup (shift), not judged:\n[string range $unconstrained 0 400]"
}

# Macros: inside the core, on the site grid and the M4 tracks, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    lappend failures "macro $name is off the site grid"
  }
  # Vertically the macro follows the M4 tracks, which its pins must sit on
  set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
  set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {(([$pin yMin] + [$pin yMax]) / 2 - [lindex $tracks 0]) % $track_pitch} {
      lappend failures "macro $name has pin [[$iterm getMTerm] getName] off the M4 tracks"
    }
    break
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Supplies: every supply pin on its net, and the grid in one piece
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "CI FAIL: $failure"
  }
  error "[llength $failures] check(s) failed on $level $stage"
}
puts "CI PASS: $level $stage constraints, macros and supplies"
