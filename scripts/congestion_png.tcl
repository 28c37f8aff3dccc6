# CONGESTION PICTURE
# Global route of one stage's database with the level's own routing settings, then the router's
# congestion on one layer as a table (usage over capacity in percent, one row a gcell), dumped
# from the GUI's heat map. It writes no database. Run in OpenROAD's GUI without a display by
# make congestion-picture (flow/physical.mk).
set flow_corners {ss}
source [file join [file dirname [info script]] .. flow lib common.tcl]
load_stage $::env(PICTURE_STAGE)
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $global_route_adjustment
level_hook route_start
if {![info exists route_critical_nets]} {
  set route_critical_nets 0
}
global_route -allow_congestion -congestion_iterations $route_congestion_iterations -verbose \
  -critical_nets_percentage $route_critical_nets

# The map: a script error in the GUI would leave it waiting, so every step is caught and ends
# the run with a failure. scripts/congestion_map.py draws the table as a picture.
# PICTURE_LAYERS names one or more layers, and PICTURE_TABLE holds LAYER where each layer's
# name goes.
foreach layer $::env(PICTURE_LAYERS) {
  set table [string map [list LAYER $layer] $::env(PICTURE_TABLE)]
  if {[catch {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    gui::dump_heatmap Routing $table
  } message]} {
    puts "FLOW ERROR: congestion map of $layer: $message"
    exit 1
  }
  if {![file exists $table]} {
    puts "FLOW ERROR: congestion map of $layer: no table written"
    exit 1
  }
}
exit
