# GLOBAL ROUTE SETTINGS OF THE TOP
# Over the partitions the top has only M6 and M7, with nothing else on them but its own straps,
# so the router sees all their tracks. Long vertical nets are kept out of the channels, where
# they had crowded M3 and M5 instead of running straight over the partitions on M7.
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0
for {set column 0} {$column < 4} {incr column} {
  set x0 [expr {[column_x $column] + $carrier_width}]
  set x1 [expr {$column < 3 ? [column_x [expr {$column + 1}]] : $die_width}]
  foreach layer {M3 M5} {
    set_global_routing_region_adjustment [list $x0 0 $x1 $die_height] -layer $layer -adjustment 0.7
  }
}

# Repair inside the incremental global route updates the routes after every cell it adds, and
# the top's hold repair there ran over 15 minutes without finishing. The top repairs after its
# tree and in the ECO on extracted wires. (A hold margin of 85 ps after the tree, to cover what
# the routes move, took setup from -57 to -546 ps: legalizing the hold buffers in the full spine
# moved the side loads of the column adders 27 um away.)
set route_repair 0
# The model update's logic spreads some 100 um along the crowded spine: at the last global
# route its nets to the matrix registers detoured over the partitions (a 59 um net
# with 71 um of M7 and 100 um of M6, 32 fF), and setup fell from +4 ps after the tree to -290
# ps. The nets of the worst slack get the first claim on the spine's tracks.
set route_critical_nets 10

# The routing stage's detailed route ends after its first pass. The ECO routes every net of the
# top again from a new global route (flow/iora_pue/hooks/eco_start.tcl), so this stage's wires
# serve only the ECO's extraction. On the base top at 45915d7 the first pass (three iterations,
# 1 h 40 min at 8 threads) left 130 violations, and one round of routing their 99 nets again
# took 25 minutes and left 1,108.
set route_rounds 1
