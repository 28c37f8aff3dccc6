# Sourced by the top's ECO and fix hooks (eco_start.tcl, fix_start.tcl). The ECO and the fix
# stage count every shared_* file of this folder among their inputs (flow/physical.mk).

# CLOCK WIRES KEPT THROUGH THE REROUTE
# The ECO balances the register trees on the routing stage's extracted wires and repairs hold
# on them, then routes every net again. Read on its own extracted wires (36954e2), the top was
# at -259.4 ps setup: the reroute had laid the clock nets out anew, the launch clock of the
# worst path came 49.5 ps after its capture clock, and seven hold buffers stood in series on
# it (runs/route-eleventh.rst). So the reroute takes out the wires of the signal nets only.
# A clock net keeps the wires that the balance was read on, unless the stage touched it (a new
# pad, a moved buffer or register), in which case the stage script has taken them out already,
# or an edit changed its pins (shared_parasitics.tcl, EDITED NETS WITH WIRES). A global
# route of the routing stage's database with its clock wires kept ended at 0 overflow in
# 2 min 14 s, and every clock net kept its wires.
proc full_global_route {tag} {
  global block report_dir route_congestion_iterations route_critical_nets
  if {![info exists route_critical_nets]} {
    set route_critical_nets 0
  }
  # Nets that no longer match their wires, clock nets among them, lose their wires first
  # (shared_parasitics.tcl, EDITED NETS WITH WIRES).
  set edited [merged_parasitics_free_edited_wires]
  set freed 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "SIGNAL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    } elseif {[$net getSigType] eq "CLOCK"} {
      incr kept
    }
  }
  puts "$tag: reroute of the signal nets, the wires of $edited edited nets and of $freed other signal nets taken out, $kept clock nets keep theirs"
  set messages $report_dir/global_route_$tag.log
  # A route that ends congested stops the stage. The database is kept as it stood before the
  # route, with the stage's edits made and the signal wires taken out, as 7_TAG_groute_failed.odb,
  # so that the route can be tried again on it (make route-trial
  # TRIAL_STAGE=7_TAG_groute_failed); it feeds no later stage. The ECO of the netlist of ccc42d0
  # ended its route at 4,191 overflow after 60 rounds, and its database before the route was
  # lost with the stage (runs/route-fifteenth.rst).
  if {[catch {tee -file $messages "global_route -congestion_iterations $route_congestion_iterations -verbose \
      -critical_nets_percentage $route_critical_nets -congestion_report_file $report_dir/congestion_$tag.rpt"} message]} {
    write_db $::build_dir/7_${tag}_groute_failed.odb
    puts "$tag: the database before the failed global route is kept in $::build_dir/7_${tag}_groute_failed.odb"
    flow_error "the $tag stage's global route: $message"
  }
  set overflow unknown
  set file [open $messages]
  foreach line [split [read $file] "\n"] {
    regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
  }
  close $file
  if {$overflow ne "0"} {
    flow_error "the $tag stage's global route ends with overflow $overflow"
  }
}
