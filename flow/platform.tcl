# ASAP7 views shared by the synthesis and layout scripts

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

proc vt_tag {vt} {
  return [dict get {LVT L RVT R SLVT SL} $vt]
}

proc std_libs {corner vt} {
  global lib_dir
  set libs {}
  foreach group {AO INVBUF OA SIMPLE} stamp {211120 220122 211120 211120} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  return $libs
}

proc std_lef {vt} {
  global lef_dir
  return $lef_dir/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# The SRAM views exist at one (typical) corner only
set macro_masters {fakeregfile_128x64 fakeram7_64x256}
proc macro_lib {master} {
  global lib_dir
  return $lib_dir/$master.lib
}
proc macro_lef {master} {
  global lef_dir
  return $lef_dir/$master.lef
}

# Cells kept out of mapping. DFFHQx4 has no scan twin, and the x1p and xp
# sizes crowd the pins.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Cells kept out of placement and repair; scan flops and clock gates may
# still be resized. Cells are LVT first, and setup repair frees SLVT.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFLQ* DHL* DLL* *_ASAP7_75t_R *_ASAP7_75t_SL}

set site asap7sc7p5t
set tap_cell_prefix TAPCELL_ASAP7_75t_
set tie_hi_cell TIEHIx1_ASAP7_75t_L
set tie_lo_cell TIELOx1_ASAP7_75t_L

# The specification's setup uncertainty (ps), as in the SDC
set clock_setup_uncertainty 38

# Largest fanout that repair leaves on a net
set max_fanout 32

# Extra options of the tree builder, set by a level that needs them
set clock_tree_options {}

# Clock tree cells, LVT like the flops
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Slew and capacitance repair before route keeps this share (%) of the
# limits in hand
set slew_margin 20
set cap_margin 20

# Hold repair keeps this much (ps) in hand, because hold inside a block reads
# 4 to 6 ps worse in flat timing than alone
set hold_margin 10
set hold_buffer_percent 30

# Hold repair may also use the kit's delay cells, which the xp pattern above
# bars. One of them gives several buffers' delay on an input that needs tens
# of ps.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The SRAMs' inputs need 50 ps of hold, which took the partitions 4,000 and
# 5,300 buffers at the tree when only buffers were allowed (run F3)

# Filler cells. Decap cells are left out, because placed after routing they
# can break the spacing to wires.
# Every Vt needs its own filler, since the placer fills beside each cell with
# the filler of its implant (DPL-0050 with LVT fillers only).
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
