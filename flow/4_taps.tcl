# Stage 4: macro keep-outs, end caps and well taps
source [file join [file dirname [info script]] open.tcl]
open_stage 3_pins

# Rows are cut back around each macro by its halo, which keeps cells out of
# the pin channel
lassign $macro_halo halo_x halo_y
set tap_master ${tap_cell_prefix}L
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

save_stage 4_taps
