# ROUTING
# Global route with a repair of what its wires cost, filler and decap cells, then detailed
# route. ASAP7's technology LEF has no antenna rules, so check_antennas is run and reported
# but no diode is inserted.
set flow_corners {ss ff}
source [file join [file dirname [info script]] common.tcl]
load_stage 6_cts
set ::clock_tree_built 1
read_timing
set scan_stitched 1
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $global_route_adjustment
# A level's own routing settings (flow/LEVEL/hooks/route_start.tcl).
level_hook route_start

# GLOBAL ROUTE
# A route that ends with overflow stops the flow: detailed routing would not converge.
set messages $report_dir/global_route.log
# A level's hook may give the nets of the worst slack the first claim on the tracks
# (route_critical_nets, a percentage of the nets).
if {![info exists route_critical_nets]} {
  set route_critical_nets 0
}
tee -file $messages "global_route -congestion_iterations $route_congestion_iterations -verbose \
  -critical_nets_percentage $route_critical_nets -congestion_report_file $report_dir/congestion.rpt"
set route_overflow unknown
set file [open $messages]
foreach line [split [read $file] "\n"] {
  regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> route_overflow
}
close $file
if {$route_overflow ne "0"} {
  flow_error "global route ends with overflow $route_overflow"
}
estimate_parasitics -global_routing
puts "global route: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
# The worst paths in full, with both clock paths and every stage, before any repair.
set paths $report_dir/7_grt_paths_full.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $paths

# REPAIR ON GLOBAL ROUTES
# Cells that repair adds or resizes are legalized and their nets routed again incrementally.
# A level's hook may leave the repair to the ECO (route_repair 0).
if {![info exists route_repair]} {
  set route_repair 1
}
if {$route_repair} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp -max_passes $repair_passes
  repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent 40 \
    -max_utilization $max_utilization
  detailed_placement {*}$detailed_placement_args
  global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
}
estimate_parasitics -global_routing
set grt_setup [format %.1f [worst_slack -max]]
set grt_hold [format %.1f [worst_slack -min]]
puts "global route after repair: setup $grt_setup ps, hold $grt_hold ps"
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/7_grt_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $report_dir/7_grt_paths.rpt

# FILL
# Decap and filler cells go in before detailed routing, so the router sees them. Each flavor
# has its own, since a gap takes the filler of its neighbours' implant.
set fill_cells {}
foreach flavor {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
check_placement

# DETAILED ROUTE
# A level may route in rounds (route_rounds, see detailed_route_rounds); the partition routes
# in one pass of route_end_iteration iterations.
if {![info exists route_rounds]} {
  set route_rounds 1
}
set violations [detailed_route_rounds $report_dir/7_route_drc.rpt $route_rounds]
check_antennas -report_file $report_dir/7_antenna.rpt
global_connect

write_db $build_dir/7_route.odb
stage_report 7_route "global route 0; detailed route $violations violations; setup $grt_setup ps and hold $grt_hold ps at global route"
