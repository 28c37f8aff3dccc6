set level $::env(LEVEL)
set variant $::env(VARIANT)
set root [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir $root/build/$level/$variant
set report_dir $build_dir/reports
file mkdir $report_dir

set_thread_count $::env(THREADS)

# Failure that stops the flow and names the stage.
proc flow_error {message} {
  puts "FLOW ERROR: $message"
  exit 1
}


# SETTINGS
source $root/flow/$level/setup.tcl

# PLATFORM
# The kit's Liberty has timing groups on output ports, which OpenSTA warns about by the thousand.
suppress_message STA 1212
set platform $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set vt_flavors {R L SL}
set tap_cell TAPCELL_ASAP7_75t_R
set macro_masters {fakeregfile_128x64 fakeram7_128x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# CORNERS
# Stages up to placement load SS alone, since they are judged against setup. The tree and
# routing stages set flow_corners to {ss ff} before sourcing this file, so that hold is repaired
# at FF, and a view stage loads the one corner that it writes.
if {![info exists flow_corners]} {
  set flow_corners {ss}
}
define_corners {*}$flow_corners
foreach corner $flow_corners {
  set process [string toupper $corner]
  foreach flavor $vt_flavors {
    set tag [string map {R RVT L LVT SL SLVT} $flavor]
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner \
        [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${process}_nldm_2*.lib.gz]] 0]
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${process}_nldm_220123.lib
  }
  # The macros have one view, which the SDC derates by 10%.
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# The top reads the placed partition as a hard macro.
if {$level eq "iora_pue"} {
  foreach view [list $partition_lef $partition_views/pue_carrier_ss.lib] {
    if {![file exists $view]} {
      flow_error "$view is missing"
    }
  }
  read_lef $partition_lef
  foreach corner $flow_corners {
    set view $partition_views/pue_carrier_${corner}.lib
    if {![file exists $view]} {
      flow_error "$view is missing"
    }
    read_liberty -corner $corner $view
  }

  # Utilization at the top counts the cells and macros inside each partition, as placed.
  set partition_report $root/build/pue_carrier/$variant/reports/5_place.rpt
  set file [open $partition_report]
  regexp -line {^area_um2\s+([0-9.]+)} [read $file] -> partition_area
  close $file
}

# The platform bars the x1p and xp cells for congestion. Scan flops and clock gates are placed
# by our own scripts only, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Steps of one level's own, in flow/LEVEL/hooks/NAME.tcl, sourced at global scope where a shared
# stage calls for them. A level without the file has no such step.
proc level_hook {name} {
  set path $::root/flow/$::level/hooks/$name.tcl
  if {[file exists $path]} {
    uplevel #0 [list source $path]
  }
}

# Design database of an earlier stage.
proc load_stage {name} {
  set path $::build_dir/$name.odb
  if {![file exists $path]} {
    flow_error "$path is missing"
  }
  read_db $path
}

# SDC at SS, with the RC of the platform. A message from the SDC stops the flow, since it is
# how OpenSTA reports a constraint that matches nothing.
proc read_timing {} {
  set sdc $::root/flow/constraints/$::level.func.sdc
  if {![file exists $sdc]} {
    flow_error "$sdc is missing"
  }
  set messages $::report_dir/sdc_messages.log
  tee -quiet -file $messages "read_sdc $sdc"
  set file [open $messages]
  set sdc_log [read $file]
  close $file
  puts $sdc_log
  foreach line [split $sdc_log "\n"] {
    if {[regexp {(WARNING|ERROR)} $line]} {
      flow_error "the SDC raised a message: $line"
    }
  }
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Unconstrained endpoints stop the flow. check_setup passes an output port without a delay, so
# the unconstrained path group is read instead. Clock pins appear there through the clock
# gates' enable arcs and are left out, and so are the scan outputs until the chains exist.
proc check_constraints {} {
  set path $::report_dir/unconstrained.rpt
  report_checks -unconstrained -path_group unconstrained -format end -group_path_count 1000000 > $path
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set endpoints {}
  set dangling {}
  foreach line $lines {
    if {![regexp {^(\S+) \(} $line -> endpoint]} {
      continue
    }
    if {[regexp {/(CLK|clk|rclk|wclk)$} $endpoint]} {
      continue
    }
    if {[string match scan_out* $endpoint] && !$::scan_stitched} {
      continue
    }
    # A cell output that drives nothing ends no path. It is listed, not failed.
    if {[string first / $endpoint] >= 0 && [get_property [get_pins $endpoint] direction] eq "output"} {
      lappend dangling $endpoint
      continue
    }
    lappend endpoints $endpoint
  }
  if {[llength $dangling] > 0} {
    puts "FLOW WARNING: [llength $dangling] cell outputs drive nothing, such as [lrange $dangling 0 4]"
  }
  if {[llength $endpoints] > 0} {
    flow_error "[llength $endpoints] unconstrained endpoints, such as [lrange $endpoints 0 4]"
  }
  puts "constraints: no unconstrained endpoint"
}
set scan_stitched 0

# Snap down to a grid, counted from an origin such as the core's corner.
proc on_grid {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Placement blockage and obstructions on every routing and cut layer up to the top layer, with
# the rows split around the region, so that no rail, tap, cell, wire or via enters it.
proc block_region {x0 y0 x1 y1 top_layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  set last_number [[[ord::get_db_tech] findLayer $top_layer] getNumber]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getNumber] <= $last_number} {
      odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set pitch [$row getSpacing]
    set row_x [$box xMin]
    set row_y [$box yMin]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $row_x) / $pitch}]
    set east_start [expr {$row_x + int(ceil(double($x1 - $row_x) / $pitch)) * $pitch}]
    set east_sites [expr {($row_end - $east_start) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $row_site $row_x $row_y $orient HORIZONTAL $west_sites $pitch
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $row_site $east_start $row_y $orient HORIZONTAL $east_sites $pitch
    }
  }
}

# Utilization of the core by cells and macros, taps included.
proc core_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    if {[$master getName] eq "pue_carrier"} {
      set used [expr {$used + $::partition_area}]
    } else {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return [list $used $core_area [expr {100.0 * $used / $core_area}]]
}

# Short report of a stage.
proc stage_report {stage overflow} {
  set block [ord::get_db_block]
  lassign [core_utilization] used core_area utilization
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macros
    } else {
      incr cells
    }
  }
  if {[llength [all_clocks]] > 0} {
    set wns [format %.1f [worst_slack -max]]
    set tns [format %.1f [total_negative_slack -max]]
  } else {
    set wns none
    set tns none
  }
  set path $::report_dir/$stage.rpt
  set file [open $path w]
  puts $file "stage         $stage"
  puts $file "level         $::level"
  puts $file "variant       $::variant"
  puts $file "cells         $cells"
  puts $file "macros        $macros"
  puts $file "area_um2      [format %.1f $used]"
  puts $file "core_um2      [format %.1f $core_area]"
  puts $file "utilization   [format %.2f $utilization]"
  puts $file "wns_ss_ps     $wns"
  puts $file "tns_ss_ps     $tns"
  puts $file "overflow      $overflow"
  close $file
  puts [exec cat $path]
}

# FULL REROUTE
# Every signal and clock net loses its wires and gets a new global route with the routing
# stage's settings, which must end without overflow. The ECO and the fix stage fall back to it
# where their incremental global route ends in congestion (GRT-0232): that route takes every
# untouched net's detailed wires as fixed, and the narrow partition's detailed route did not
# converge after one that was let end congested. TAG names its log and congestion report.
proc full_global_route {tag} {
  global block report_dir route_congestion_iterations route_critical_nets
  if {![info exists route_critical_nets]} {
    set route_critical_nets 0
  }
  set freed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  puts "$tag: full reroute, the wires of $freed nets taken out"
  set messages $report_dir/global_route_$tag.log
  tee -file $messages "global_route -congestion_iterations $route_congestion_iterations -verbose \
    -critical_nets_percentage $route_critical_nets -congestion_report_file $report_dir/congestion_$tag.rpt"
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

# DETAILED ROUTE IN ROUNDS
# The router's first pass ends after route_end_iteration iterations. Each later round takes
# out the wires of the nets in the violations that are left and routes them again with
# route_round_iteration iterations, at most ROUNDS rounds in all. A rerun's first three
# iterations (0 to 2) route only the nets without wires, around every other net's wires. From
# the fourth on, once 100 violations or fewer are left, the router works on boxes around the
# guides of each violation's nets, and at the top one such box over long nets ran single-
# threaded for 57 minutes without an end (run of the top's second route,
# runs/route-third.rst); the top therefore stops its passes before that iteration.
# Returns the count of violations left.
# A pin of an untouched cell can lose every access point once new cells stand beside it
# (DRT-1231, the narrow partition's fix stage): the wires of every net on that cell are then
# taken out too and the pass runs again, at most five times.
proc detailed_route_pass {drc_report iterations} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    # The router names the pin in its log, not in the error that it returns.
    set log [file rootname $drc_report]_$attempt.log
    if {![catch {tee -file $log "detailed_route -output_drc $drc_report -droute_end_iter $iterations \
        -verbose 1"} message]} {
      return
    }
    set file [open $log]
    set text [read $file]
    close $file
    if {$attempt >= 5 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
      flow_error "detailed route: $message"
    }
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      flow_error "detailed route: $message (no instance $inst_name)"
    }
    set freed 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
    puts "detailed route: no access point on $pin_name; $freed nets of its cell routed again"
  }
}
proc detailed_route_rounds {drc_report rounds} {
  global route_end_iteration route_round_iteration
  set block [ord::get_db_block]
  if {![info exists route_round_iteration]} {
    set route_round_iteration $route_end_iteration
  }
  detailed_route_pass $drc_report $route_end_iteration
  set violations [drt::detailed_route_num_drvs]
  for {set round 2} {$violations > 0 && $round <= $rounds} {incr round} {
    set file [open $drc_report]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
    close $file
    set freed 0
    foreach entry $names {
      set net [$block findNet [string range $entry 4 end]]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
    puts "detailed route: $violations violations; the wires of their $freed nets routed again (round $round)"
    detailed_route_pass $drc_report $route_round_iteration
    set violations [drt::detailed_route_num_drvs]
  }
  return $violations
}
