# Stage 9: detailed placement
source [file join [file dirname [info script]] open.tcl]
open_stage 8_repair

# Every legalization may move a cell by up to 80 um. At the top, repair puts
# buffers on the straight line of a long net, which can cross a plain channel
# between two banks, and the nearest row beside it is farther than the
# default search reaches (DPL-0036).
detailed_placement -max_displacement {80 80}
optimize_mirroring
check_placement -verbose

save_stage 9_detail
