# The ECO's global route uses the top's settings of the routing stage.
source [file join [file dirname [info script]] route_start.tcl]
# The incremental global route of the top's ECO (5,924 nets among every other net's detailed
# wires) ran 45 minutes without finishing; a full reroute of the top took about an hour.
set eco_reroute full

# CLOCK BALANCE
# The register trees are balanced again on the routed wires at SS, ahead of the ECO's repairs.
read_spef -corner ss $build_dir/7_route.spef
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
read_spef -corner ss $build_dir/7_route.spef
source [file join [file dirname [info script]] eco_clock_balance.tcl]
