source [file join [file dirname [info script]] common.tcl]
load_stage 4_scan
read_timing
set scan_stitched 1

# ROUTING LAYERS
# The placer's congestion model and the estimate at the end see the level's own layers only.
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25

# GLOBAL PLACEMENT
# Placed again from the start, timing driven, over the scan netlist. The chains were stitched
# on the quick placement of the previous stage, and their order stays good enough.
set messages $report_dir/global_placement.log
tee -file $messages "global_placement -timing_driven -density $place_density"
set placement_overflow unknown
set file [open $messages]
foreach line [split [read $file] "\n"] {
  regexp {^\s*\d+\s*\|\s*([0-9.]+)\s*\|} $line -> placement_overflow
}
close $file
# A level's own step after global placement (flow/LEVEL/hooks/place_global.tcl).
level_hook place_global
estimate_parasitics -placement
puts "global placement: overflow $placement_overflow"
report_worst_slack -max
report_tns

# REPAIR
# Setup is repaired with a margin, because legalization moves cells and costs some of it.
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin -skip_last_gasp -max_passes $repair_passes
estimate_parasitics -placement

# DETAILED PLACEMENT
# A second repair after legalization mends what the moves cost, and is legalized in turn.
detailed_placement {*}$detailed_placement_args
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -max_passes $repair_passes
detailed_placement {*}$detailed_placement_args
check_placement
estimate_parasitics -placement

# CHECKS
check_constraints
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ROUTABILITY ESTIMATE
# A global route that may stay congested, for its overflow and a first look at wire delays.
# Its routes are not kept, and the reported slack is that of the placement estimate. It reads
# the routing stage's layer settings, the level's own included, and runs as many congestion
# rounds, so that its overflow is the one the routing stage will meet.
set_global_routing_layer_adjustment M2-$max_routing_layer $global_route_adjustment
level_hook route_start
if {![info exists route_critical_nets]} {
  set route_critical_nets 0
}
set messages $report_dir/global_route_estimate.log
tee -file $messages "global_route -allow_congestion -congestion_iterations $route_congestion_iterations \
  -critical_nets_percentage $route_critical_nets -verbose"
set route_overflow unknown
set file [open $messages]
foreach line [split [read $file] "\n"] {
  regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> route_overflow
}
close $file
estimate_parasitics -global_routing
set route_wns [format %.1f [worst_slack -max]]
set route_tns [format %.1f [total_negative_slack -max]]
puts "global route estimate: worst slack $route_wns ps, total $route_tns ps"
grt::clear_route_guides
estimate_parasitics -placement

write_db $build_dir/5_place.odb
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/5_place_paths.rpt
report_checks -path_delay max -fields {slew capacitance fanout} >> $report_dir/5_place_paths.rpt
stage_report 5_place "placement $placement_overflow, global route $route_overflow (slack there $route_wns ps, total $route_tns ps)"
