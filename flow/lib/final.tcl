# FINAL
# The routed database is extracted with the platform's rules, timed at both corners, and
# written out as DEF, netlist and SPEF. The GDS is streamed from the DEF by scripts/write_gds.py.
set flow_corners {ss ff}
source [file join [file dirname [info script]] common.tcl]
# The last fix round's database: 7_fix, 7_refix where the level has a second round, or 7_leaf
# where it has the clock leaf ECO (FINAL_SOURCE, set by flow/physical.mk).
if {[info exists ::env(FINAL_SOURCE)]} {
  set final_source $::env(FINAL_SOURCE)
} else {
  set final_source 7_fix
}
if {$final_source ni {7_fix 7_refix 7_leaf}} {
  flow_error "FINAL_SOURCE is $final_source; the final stage reads 7_fix, 7_refix or 7_leaf"
}
load_stage $final_source
global_connect

# OUTPUTS
# Written before extraction, which drops the router's patches from the database.
level_hook final_start
write_db $build_dir/8_final.odb
write_def $build_dir/8_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/8_final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/8_final.spef
file delete -force $design.totCap

# TIMING
# The SDC is read on the extracted wires. Its port delays count from the register nearest the
# mean clock arrival as the timer sees it at that moment. Read before the SPEF, it took a
# register 11.7 ps early at SS, and input paths read that much kinder than in sign-off
# (runs/correlation.rst). The SPEF is read again after the SDC, as sign-off does, because a load
# set after the SPEF is timed wrongly until it is read again.
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/8_final.spef
}
set ::clock_tree_built 1
read_timing
set scan_stitched 1
set_propagated_clock [all_clocks]
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/8_final.spef
}

set setup [format %.1f [worst_slack -max]]
set hold [format %.1f [worst_slack -min]]
set file [open $report_dir/8_final_timing.rpt w]
puts $file "setup_ps $setup"
puts $file "hold_ps $hold"
foreach corner $flow_corners {
  puts $file "setup_${corner}_ps [format %.1f [worst_slack -scene $corner -max]]"
  puts $file "hold_${corner}_ps [format %.1f [worst_slack -scene $corner -min]]"
}
puts $file "tns_setup_ps [format %.1f [total_negative_slack -max]]"
puts $file "tns_hold_ps [format %.1f [total_negative_slack -min]]"
close $file
report_checks -path_delay max -group_path_count 10 -format end >> $report_dir/8_final_timing.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $report_dir/8_final_timing.rpt
report_checks -path_delay max -fields {slew capacitance fanout} >> $report_dir/8_final_timing.rpt
report_checks -path_delay min -fields {slew capacitance fanout} >> $report_dir/8_final_timing.rpt
report_clock_skew >> $report_dir/8_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/8_final_timing.rpt

stage_report 8_final "routed; extracted setup $setup ps, hold $hold ps"
