# The top's fix stage routes the nets that its repair touches again among the ECO's wires
# (incremental, the stage's default), and its detailed route runs on into the router's repair
# iterations in one pass, as the ECO's does (flow/iora_pue/hooks/eco_start.tcl): on the top a
# call of the router spends its first three iterations on every box of the die, so rounds of
# freed nets cost about as much as the first pass. The router stops at the first iteration that
# ends clean; on the narrow partition's second fix round, which routed 1,037 nets again, that
# was its first. The pass has 20 iterations, as the ECO's: the ECO's passes of 64 iterations
# stood at one violation from about the fourteenth to their end (runs/route-tenth.rst).
set route_end_iteration 20
set route_repair_rounds 1

# The router writes its violations every iteration (7_fix_drc.rpt-N.rpt), and a route that
# stays dirty keeps its database as 7_fix_failed.odb (or 7_refix_failed.odb), to read the
# violations on; it feeds no later stage.
# An earlier run's per-iteration reports are taken out first, so that none is read for this one.
foreach report [glob -nocomplain $report_dir/${fix_target}_drc.rpt-*.rpt] {
  file delete $report
}
rename detailed_route hook_detailed_route
proc detailed_route {args} {
  uplevel 1 [list hook_detailed_route -drc_report_iter_step 1 {*}$args]
}
rename flow_error hook_flow_error_exit
proc flow_error {message} {
  if {[string match "*detailed route*" $message]} {
    write_db $::build_dir/${::fix_target}_failed.odb
    puts "fix: the failed route is kept in $::build_dir/${::fix_target}_failed.odb"
  }
  hook_flow_error_exit $message
}

# REROUTE OF THE SIGNAL NETS
# A rehearsal of this stage on the ECO database of 36954e2 (runs/route-eleventh.rst) moved
# enough cells in its repair that 7,754 nets lost their wires, and its incremental global route
# among the other nets' detailed wires had not ended after 30 minutes, as the ECO's had not on
# 5,924 nets. The stage therefore routes every signal net again from a new global route, and,
# as in the ECO (flow/iora_pue/hooks/eco_start.tcl), a clock net keeps its wires unless the
# stage touched it, so that the clock arrivals that the repair was made on stand.
set fix_reroute full
# The reroute uses the top's settings of the routing stage, as the ECO's does.
source [file join [file dirname [info script]] route_start.tcl]
source [file join [file dirname [info script]] shared_reroute.tcl]
# HOLD CELLS (shared_hold_cells.tcl)
source [file join [file dirname [info script]] shared_hold_cells.tcl]

# PARASITICS OF THE EDITED NETS (shared_parasitics.tcl)
# The fix stage repairs on the ECO's extracted wires; the nets that its edits change take the
# placement estimate.
set merged_parasitics_source $build_dir/7_eco.spef
set merged_parasitics_stage 7_fix
source [file join [file dirname [info script]] shared_parasitics.tcl]
