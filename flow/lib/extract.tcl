# EXTRACTION
# Parasitics of a routed stage (EXTRACT_STAGE) for the ECO, written in a session that saves no
# database, since extraction drops the router's patches.
source [file join [file dirname [info script]] common.tcl]
load_stage $::env(EXTRACT_STAGE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$::env(EXTRACT_STAGE).spef
file delete -force $design.totCap
