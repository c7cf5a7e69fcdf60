# Flat view of kingman_acc in sta: every level's netlist and parasitics, the top's SDC

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/platform.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting MODE func]
set corner [setting CORNER SS]
set propagated [setting PROPAGATED 1]
set top_netlist [setting TOP_NETLIST build/kingman_acc/final.v]
set bank_netlist [setting BANK_NETLIST build/acc_bank/final.v]
set readout_netlist [setting READOUT_NETLIST build/acc_readout/final.v]
set top_spef [setting TOP_SPEF build/kingman_acc/final_$corner.spef]
set bank_spef [setting BANK_SPEF build/acc_bank/final_$corner.spef]
set readout_spef [setting READOUT_SPEF build/acc_readout/final_$corner.spef]
set sdc [setting SDC $root/constraints/kingman_acc.$mode.sdc]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

# Liberty timing groups on output pins, harmless on this kit
suppress_msg 1212

proc read_flat_design {} {
  global corner propagated top_netlist bank_netlist readout_netlist top_spef bank_spef readout_spef sdc banks
  global macro_masters
  foreach file [list $top_netlist $bank_netlist $readout_netlist $top_spef $bank_spef $readout_spef $sdc] {
    if {![file readable $file]} {
      error "$file is missing"
    }
  }

  # Libraries: standard cells at the corner, SRAMs typical only
  foreach vt {LVT RVT SLVT} {
    foreach lib [std_libs $corner $vt] {
      read_liberty $lib
    }
  }
  foreach master $macro_masters {
    read_liberty [macro_lib $master]
  }

  # Netlists, each partition's own below the top, and the parasitics of each
  # level, the partitions' under every copy. A warning while reading means a
  # port or net that does not match, so every one fails the run, apart from
  # the taps and fill that have no timing view and stay black boxes.
  sta::redirect_string_begin
  set read_failed [catch {
    read_verilog $bank_netlist
    read_verilog $readout_netlist
    read_verilog $top_netlist
    link_design kingman_acc
    read_spef $top_spef
    foreach bank $banks {
      read_spef -path $bank $bank_spef
    }
    read_spef -path u_readout $readout_spef
  } read_error]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$read_failed} {
    error $read_error
  }
  set warnings {}
  foreach line [split $messages "\n"] {
    if {[regexp {^(Warning|Error)} $line] && ![regexp {module (TAPCELL|FILLER|DECAP)\S* not found} $line]} {
      lappend warnings $line
    }
  }
  if {[llength $warnings]} {
    error "[llength $warnings] warnings while reading the netlists and parasitics, e.g. [lindex $warnings 0]"
  }
  set unknown {}
  foreach instance [get_cells -hierarchical *] {
    set cell [$instance cell]
    if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} [$cell name]]} {
      lappend unknown "[get_full_name $instance] ([$cell name])"
    }
  }
  if {[llength $unknown]} {
    error "[llength $unknown] instances have no netlist or timing view, e.g. [lindex $unknown 0]"
  }

  # The SDC measures its port budgets from the mean clock arrival once the
  # tree is built, and sets every clock propagated then
  if {$propagated} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  foreach clock [get_clocks *] {
    if {$propagated && ![get_property $clock is_propagated]} {
      error "[get_name $clock] is not propagated"
    }
  }

  # The partitions' SDC derate their typical-only SRAM views by 10% instead
  # of 5%. The top's SDC has no SRAM of its own and leaves that out, so the
  # flat view adds it.
  foreach master $macro_masters {
    set cells [get_lib_cells -quiet */$master]
    if {[llength $cells]} {
      set_timing_derate -early 0.90 -cell_delay $cells
      set_timing_derate -late 1.10 -cell_delay $cells
    }
  }
}

# Drivers without parasitics, or with a pin left out of them, whose net has a
# load. The SRAM views' unused read bits and floating outputs have no wire to
# extract, so they do not count.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]
      || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
    error "can't read the parasitic annotation report: [string range $annotation 0 200]"
  }
  set found {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      error "can't find the unannotated driver $name"
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend found $name
    }
  }
  return $found
}
