# Stage 4: macro keep-outs, end caps and well taps
source [file join [file dirname [info script]] open.tcl]
open_stage 3_pins

# Rows are cut back around each macro by its halo, which keeps cells out of
# the pin channel
lassign $macro_halo halo_x halo_y
set tap_master ${tap_cell_prefix}L
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# No cell is placed in a placement blockage (the top's plain channels), so
# the taps there are taken out again
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {![string match ${tap_cell_prefix}* [[$inst getMaster] getName]]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "Taps removed from placement blockages: $removed"

save_stage 4_taps
