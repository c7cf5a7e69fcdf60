# Boxes of a placed database for the layout picture
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] == "CORE_WELLTAP"} { continue }
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match "SDF*" [$master getName]] || [string match "DFF*" [$master getName]]} {
    set kind flop
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} { continue }
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
