# Stage 13: the routed database and its views: DEF for the GDS, netlist,
# extracted parasitics, and timing at SS and FF from them
source [file join [file dirname [info script]] open.tcl]
read_db $build_dir/12_hold.odb

# Database and DEF before extraction, which drops the router's patches
save_stage 13_final
write_def $build_dir/13_final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# One extraction rule set serves every corner on this kit
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $build_dir/final_$corner.spef
}
