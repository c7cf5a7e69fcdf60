# Extraction of a routed database in a session of its own, which writes only
# the SPEF: extraction changes the wires it reads in memory (the router's
# patches are lost), so a session that goes on to route after extracting saw
# 712,542 violations in its first ECO pass (run F3)
source [file join [file dirname [info script]] open.tcl]
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
