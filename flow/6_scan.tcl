# Stage 6: every flop becomes its scan twin (SDFH), with SE on scan_en
source [file join [file dirname [info script]] open.tcl]
open_stage 5_pdn
set block [ord::get_db_block]
set db [ord::get_db]

# SDFH has the DFFHQN pins (CLK, D, QN) plus SI and SE. The chains are
# stitched after global placement; SI stays open until then.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size vt]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]} {
      lappend kept "[$inst getName] $name"
    }
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set instance_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $instance_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

set handle [open $build_dir/scan_swap.txt w]
puts $handle "swapped $swapped"
puts $handle "kept [llength $kept]"
foreach entry $kept {
  puts $handle "  $entry"
}
close $handle
puts "Swapped $swapped flops to scan flops, kept [llength $kept] without scan"

save_stage 6_scan
