# LAST FIXES
# Repair of what the ECO's reroute left, on parasitics extracted from the ECO's database: hold
# and setup, slew on signal nets, and clock leaves whose slew passes the limit. Only the nets of
# new, moved and resized cells are routed again.
# ROUNDS
# FIX_ROUND 1 (the default) repairs on the ECO's wires and writes 7_fix. FIX_ROUND 2 repairs
# again on the first round's extracted wires (7_fix.spef) and writes 7_refix, for a level whose
# first round routes every net again: on the narrow partition that full reroute moved setup
# from +24.5 ps to -12.0 ps and hold to -10.8 ps (runs/route-seventh.rst). The second round
# routes only its touched nets, with every other wire in place, and stops the flow where that
# fails, since a full reroute would undo its repair in the same way.
set flow_corners {ss ff}
source [file join [file dirname [info script]] common.tcl]
if {![info exists ::env(FIX_ROUND)] || $::env(FIX_ROUND) == 1} {
  set fix_round 1
  set fix_source 7_eco
  set fix_target 7_fix
} elseif {$::env(FIX_ROUND) == 2} {
  set fix_round 2
  set fix_source 7_fix
  set fix_target 7_refix
} else {
  flow_error "FIX_ROUND is $::env(FIX_ROUND); the fix stage has rounds 1 and 2"
}
load_stage $fix_source
set block [ord::get_db_block]

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $global_route_adjustment
level_hook fix_start
if {$fix_round == 2} {
  set fix_reroute incremental
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/$fix_source.spef
}
# The SDC comes after the SPEF, because its port delays count from the register nearest the
# mean clock arrival on the wires that the timer holds when it is read (runs/correlation.rst).
# The SPEF is read once more, so that the SDC's output loads are timed.
set ::clock_tree_built 1
read_timing
set scan_stitched 1
set_propagated_clock [all_clocks]
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/$fix_source.spef
}
# How the touched nets are routed again: incremental, or full (every net from a new global
# route). A level's hook may choose.
if {![info exists fix_reroute]} {
  set fix_reroute incremental
}
remove_fillers
if {$fix_reroute eq "incremental"} {
  global_route -start_incremental
}

# CLOCK LEAVES
# A leaf buffer whose slowest register pin passes 60 ps at SS is sized up one step. Slew at SS
# exceeds slew at TT, where the limit is judged, so a leaf that passes here passes there.
set clock_slew_limit_ps 60.0
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $clock_slew_limit_ps} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  if {![dict exists $leaves $name] || [dict get $leaves $name] < $slew} {
    dict set leaves $name $slew
  }
}
set resized_leaves 0
dict for {name slew} $leaves {
  set cell [get_cells $name]
  set size [lsearch $clock_sizes [get_property $cell ref_name]]
  if {$size < 0 || $size == [llength $clock_sizes] - 1} {
    puts [format "fix: %s at %.1f ps can't be sized up" $name $slew]
    continue
  }
  set bigger [lindex $clock_sizes [expr {$size + 1}]]
  puts [format "fix: %s at %.1f ps, %s to %s" $name $slew [get_property $cell ref_name] $bigger]
  replace_cell $cell $bigger
  incr resized_leaves
}

# SLEW AND TIMING
# Slew is repaired against a limit 10% inside sign-off's 320 ps. On the ECO's wires the base
# partition's sign-off run found 7 to 15 far loads of one 58-load net at 322 to 332 ps, which
# repair_design with -slew_margin 10 left as they were: it judges slew on its own wire estimates,
# while the extracted wires give the far loads more. Loads that still pass the limit on the
# extracted wires after the repairs are moved to a buffer of their own, placed at their centre.
set slew_limit_ps 288.0
set far_load_buffer BUFx4_ASAP7_75t_L
# A net with more far loads than this needs a tree, which repair_design builds.
set far_load_max 32
set_max_transition $slew_limit_ps [current_design]
# MEMORY HOLD MARGIN
# A memory's data, address and enable pins are repaired for hold with 15 ps more than the other
# endpoints: the reroute after the repair moves their long wires and the memory's clock wire,
# and the narrow partition's final timing found wd_in[11] at -13.4 ps at FF that the fix stage's
# repair had left at +10 ps or more (12f1818). The margin is the SDC's hold uncertainty (8 ps)
# plus 15 ps, set on the memories' clock pins for this session only.
set memory_hold_uncertainty_ps [expr {8.0 + 15}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "pue_carrier"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      set_clock_uncertainty -hold $memory_hold_uncertainty_ps \
        [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

repair_design
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp -max_passes $repair_passes
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent 40 \
  -max_utilization $max_utilization

# Far loads per signal net, from the extracted wires of the nets that the repairs left alone.
proc far_loads {limit_ps} {
  set far {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit_ps} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
      continue
    }
    # Each entry is the net, then its far loads.
    set name [get_full_name $net]
    if {![dict exists $far $name]} {
      dict set far $name [list $net]
    }
    dict lappend far $name $pin
  }
  return $far
}
set far [far_loads $slew_limit_ps]
set far_buffers 0
set dbu [$block getDbUnitsPerMicron]
dict for {name entry} $far {
  set pins [lrange $entry 1 end]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      flow_error "fix: no location for the far load [get_full_name $pin]"
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  if {$count > $far_load_max} {
    puts [format "fix: %d loads of %s above %.0f ps, too many for one buffer; left to repair_design" \
      $count $name $slew_limit_ps]
    continue
  }
  set location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
  puts [format "fix: %d far loads of %s above %.0f ps get a buffer at %.2f %.2f um" \
    $count $name $slew_limit_ps {*}$location]
  # insert_buffer needs both names: without them it crashed (signal 11 in makeNewInstName).
  insert_buffer -buffer_cell $far_load_buffer -net [lindex $entry 0] -load_pins $pins \
    -location $location -buffer_name fix_far_load_$far_buffers -net_name fix_far_net_$far_buffers
  incr far_buffers
}
set far_left [dict size [far_loads $slew_limit_ps]]
puts "fix: $far_buffers far-load buffers, $far_left nets still above $slew_limit_ps ps"
detailed_placement {*}$detailed_placement_args
check_placement

# REROUTE
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "fix: $resized_leaves clock leaves sized up, [dict size $touched] nets routed again"
# The incremental route takes every other net's detailed wires as fixed. Where it ends in
# congestion (GRT-0232), or the level asks for it (fix_reroute full), every net is routed again
# from a new global route: on the narrow partition an incremental route let end congested left
# a detailed route that did not converge (46 violations after 64 iterations, 111 a round later).
if {$fix_reroute eq "full"} {
  full_global_route fix
} elseif {[catch {global_route -end_incremental -congestion_iterations $eco_congestion_iterations \
    -congestion_report_file $report_dir/congestion_$fix_target.rpt} message]} {
  if {![string match *GRT-0232* $message] || $fix_round == 2} {
    flow_error "the fix stage's incremental global route (round $fix_round): $message"
  }
  puts "fix: the incremental global route ends in congestion ($message); every net is routed again"
  set fix_reroute full
  full_global_route fix
}

set fill_cells {}
foreach flavor {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
check_placement

# DETAILED ROUTE
# As in the ECO, a round whose violations remain frees the wires of their nets and routes again.
if {![info exists route_repair_rounds]} {
  set route_repair_rounds 4
}
set violations [detailed_route_rounds $report_dir/${fix_target}_drc.rpt $route_repair_rounds]
# An incremental reroute that leaves violations after its rounds is followed by a full one, in
# the first round only.
if {$violations > 0 && $fix_reroute eq "incremental" && $fix_round == 1} {
  puts "fix: the incremental reroute leaves $violations violations; every net is routed again"
  set fix_reroute full
  full_global_route fix
  set violations [detailed_route_rounds $report_dir/${fix_target}_drc.rpt $route_repair_rounds]
}
if {$violations > 0} {
  flow_error "the fix stage's detailed route (round $fix_round) ends with $violations violations"
}
global_connect

write_db $build_dir/$fix_target.odb
stage_report $fix_target "$resized_leaves clock leaves sized up, $far_buffers far-load buffers ($far_left nets still above $slew_limit_ps ps), [dict size $touched] nets touched, $fix_reroute reroute; detailed route $violations violations"
