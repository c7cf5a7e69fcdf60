# Port registers: flops on the path of a data port, by their clock pins.
# Clocks and the scan ports are left out, and so are the supply ports, on
# which get_fanin crashes.
proc port_register_clock_pins {} {
  global level
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_name $source]
    }
  }
  set clock_pins [dict create]
  foreach port [get_ports *] {
    set name [get_name $port]
    set direction [get_property $port direction]
    if {[string match scan_* $name] || $name in $clock_ports || $direction ni {input output}} continue
    if {$direction eq "input"} {
      set pins [get_fanout -from $port -flat -endpoints_only]
    } else {
      set pins [get_fanin -to $port -flat -startpoints_only]
    }
    foreach pin $pins {
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell] || ![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
      foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
        dict set clock_pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  if {![dict size $clock_pins]} {
    error "no register on a port path of $level"
  }
  return $clock_pins
}
