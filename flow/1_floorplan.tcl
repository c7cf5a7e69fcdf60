# Stage 1: netlist, outline and rows
source [file join [file dirname [info script]] open.tcl]

read_views
read_verilog $build_dir/synth.v
link_design $level
set block [ord::get_db_block]

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

# Cell area, counting every flop as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size vt]} {
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
puts "Cell area $cell_area um2 with scan flops, macros $macro_area um2"

# Outline
set site_width 0.054
set row_height 0.27
lassign $core_margin margin_x margin_y
switch $level {
  acc_bank {
    set core_w $core_width
    set core_h $core_height
  }
  acc_readout {
    source build/acc_bank/outline.tcl
    set stack_h [expr {$bank_count * $die_height + ($bank_count - 1) * $stack_channel}]
    set core_h [expr {$stack_h - 2 * $margin_y}]
    set core_w $core_width

    # The output-buffer macros need logic room beside their pins, even where
    # that leaves the core less full than planned
    set macro_w [expr {[[[ord::get_db] findMaster $macro_master] getWidth] / 1000.0}]
    if {$core_w < $macro_w + $logic_width_min} {
      puts "Core width $core_w leaves no room beside the macros; widened to [expr {$macro_w + $logic_width_min}]"
      set core_w [snap [expr {$macro_w + $logic_width_min}] $site_width]
    }
  }
  kingman_acc {
    # Banks stacked east of the ingress column, the readout east of the
    # stack, the port strip east of the readout, the control strip under all
    set db [ord::get_db]
    set bank [$db findMaster acc_bank]
    set readout [$db findMaster acc_readout]
    set bank_w [expr {[$bank getWidth] / 1000.0}]
    set bank_h [expr {[$bank getHeight] / 1000.0}]
    set readout_w [expr {[$readout getWidth] / 1000.0}]
    set readout_h [expr {[$readout getHeight] / 1000.0}]
    set stack_h [expr {$bank_count * $bank_h + ($bank_count - 1) * $stack_channel}]
    set core_w [snap [expr {$ingress_width + $bank_w + $readout_gap + $readout_w + $port_strip_width}] $site_width]
    set core_h [snap [expr {$control_height + max($stack_h, $readout_h)}] $row_height]
  }
}
set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$core_h + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
source $platform_dir/openRoad/make_tracks.tcl

set utilization [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
puts [format "Core %.3f x %.3f um, %.1f%% used before repair" $core_w $core_h [expr {100 * $utilization}]]

# Outline for the levels that fit around this one
set handle [open $build_dir/outline.tcl w]
puts $handle [format "set die_width %.3f" $die_w]
puts $handle [format "set die_height %.3f" $die_h]
close $handle

save_stage 1_floorplan
