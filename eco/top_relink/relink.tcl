# The top's routed database read again from its DEF with the partitions' LEF
# views as they are now in build/, written as 13_relinked.odb beside it.
#
# Run F14 laid the top out up to its first route on views of the bank's first
# route, whose LEF blocks M1 to M6 up to 63.275 um; the bank's final LEF blocks
# them up to 63.779 um. No wire of the top's DEF lies in that strip (a scan of
# its 251,342 segments), but the database still holds the earlier abstract, and
# sign-off compares it with the LEF it is given. Used once, on run F14's top at
# commit c9c0a1a and after (see runs/f14_fourteenth_pass.rst); not part of the
# build or of CI. A rebuild with make lays the top out on the final views from
# its floorplan and needs none of this.
#
#   LEVEL=kingman_acc BUILD_DIR=build/kingman_acc THREADS=1 \
#     openroad -exit -no_init eco/top_relink/relink.tcl
source flow/open.tcl
read_physical_views
read_def $build_dir/13_final.def
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts "relink: [$inst getName] [$master getName] [$inst getPlacementStatus]"
  }
}
write_db $build_dir/13_relinked.odb
