# Stage 9: detailed placement
source [file join [file dirname [info script]] open.tcl]
open_stage 8_repair

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 9_detail
