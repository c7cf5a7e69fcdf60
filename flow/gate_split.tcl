# Clock gates with many registers are split before the tree, sourced by stage
# 10 where clock_gate_fanout is set. Under one gate, the tree below it is
# deep enough that the gate is clocked well ahead of the register that drives
# its enable, and the enable then misses setup. Each copy of a gate takes the
# same clock, enable and test enable, and the registers nearest to it.

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set split_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list {*}[pin_centre $iterm] $iterm]
    }
  }
  set count [llength $sinks]
  if {$count <= $clock_gate_fanout} continue

  # Sinks in bands along the longer side of their extent, one band a copy
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$height > $width ? 1 : 0}] $sinks]
  set copies [expr {int(ceil($count / double($clock_gate_fanout)))}]
  set per_copy [expr {int(ceil($count / double($copies)))}]

  for {set copy 1} {$copy < $copies} {incr copy} {
    set band [lrange $sorted [expr {$copy * $per_copy}] [expr {($copy + 1) * $per_copy - 1}]]
    set name [$gate getName]_copy$copy
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $band {
      lassign $sink x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $band]}] [expr {$sum_y / [llength $band]}]
    $clone setPlacementStatus PLACED
  }

  # The original gate moves to the middle of the band it keeps
  set band [lrange $sorted 0 [expr {$per_copy - 1}]]
  set sum_x 0
  set sum_y 0
  foreach sink $band {
    incr sum_x [lindex $sink 0]
    incr sum_y [lindex $sink 1]
  }
  $gate setLocation [expr {$sum_x / [llength $band]}] [expr {$sum_y / [llength $band]}]
  puts "[$gate getName]: $count registers under $copies gates"
  incr split_gates
}
puts "Clock gates split: $split_gates"
detailed_placement -max_displacement {80 80}
