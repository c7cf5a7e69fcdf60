# Clock latency of a partition's port registers at SS, read by the top's spine
source [file join [file dirname [info script]] open.tcl]

# Routed database and its own parasitics
set spef $build_dir/final_SS.spef
if {![file readable $spef]} {
  error "$spef is missing"
}
read_db $build_dir/13_final.odb
read_timing_views SS
set_parasitics_model
read_spef $spef
set ::clock_tree_built 1
# No driver on core_clk, as for the Liberty view. With the SDC's BUFx4 the
# figure came out 22 ps above the flat design, where the spine's own leaf
# drives the pin, and without it 10 ps below.
set ::timing_view_session 1
read_constraints

# Port registers
source $flow_dir/port_registers.tcl
set clock_pins [port_register_clock_pins]

# Rising edge, midway between early and late arrival
proc arrival_ps {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($early) > 1e9 || abs($late) > 1e9} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Latency from core_clk, whose edge is at 0 ps without a driver
set latencies {}
dict for {name pin} $clock_pins {
  lappend latencies [arrival_ps $pin]
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]

set handle [open $build_dir/port_clock_SS.txt w]
puts $handle [format "registers %d" [llength $latencies]]
puts $handle [format "mean_ps %.1f" $mean]
puts $handle [format "min_ps %.1f" [tcl::mathfunc::min {*}$latencies]]
puts $handle [format "max_ps %.1f" [tcl::mathfunc::max {*}$latencies]]
close $handle
puts [format "%s: %d port registers, clock latency %.1f ps on average" $level [llength $latencies] $mean]
