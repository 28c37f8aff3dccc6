# CLOCK LEAF ECO
# A register that stands far from the buffer of its clock leaf, and whose clock pin passes 60 ps
# of slew at SS on the source's extracted wires (as in the fix stage, a stricter figure than
# sign-off's limit at TT), gets a buffer of its own, on the leaf buffer's input net, at the
# register. Sizing the leaf buffer up does not help such a pin,
# since the wire sets its slew: on the narrow partition g_lane[1].u_lane.product[53] stood 22 um
# from its leaf buffer, and went from 69.0 ps to 74.4 ps of slew at TT while the fix stage sized
# that buffer from BUFx8 to BUFx16f (limit 60 ps; runs/route-eighth.rst). Only the nets of the
# new buffers and of the cells that legalization moved are routed again, with every other wire
# in place; a detailed route left with violations stops the flow.
# LEAF_SOURCE names the database read (7_fix or 7_refix); the stage writes 7_leaf.
set flow_corners {ss}
source [file join [file dirname [info script]] common.tcl]
if {![info exists ::env(LEAF_SOURCE)] || $::env(LEAF_SOURCE) ni {7_fix 7_refix}} {
  flow_error "LEAF_SOURCE must be 7_fix or 7_refix"
}
load_stage $::env(LEAF_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $global_route_adjustment

# A register pin further than this from its leaf buffer (Manhattan, pin to output pin) is far.
set leaf_far_um 15.0
set leaf_buffer BUFx4_ASAP7_75t_L

# Slew on the source's extracted wires, read as the fix stage reads them.
read_spef -corner ss $build_dir/$::env(LEAF_SOURCE).spef
set ::clock_tree_built 1
read_timing
set scan_stitched 1
set_propagated_clock [all_clocks]
read_spef -corner ss $build_dir/$::env(LEAF_SOURCE).spef
set clock_slew_limit_ps 60.0

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# Leaves: clock nets driven by a buffer that feed register clock pins.
set edits {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  if {!$found} {
    flow_error "no location for the output of [[$driver getInst] getName]"
  }
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" ||
        ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      flow_error "no location for [[$iterm getInst] getName]/CLK"
    }
    set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
    if {$distance <= $leaf_far_um} {
      continue
    }
    set slew [get_property [get_pins "[[$iterm getInst] getName]/CLK"] slew_max]
    if {![string is double -strict $slew]} {
      flow_error "no slew at [[$iterm getInst] getName]/CLK"
    }
    puts [format "leaf: %s/CLK %.1f um from its leaf buffer, %.1f ps at SS" [[$iterm getInst] getName] $distance $slew]
    if {$slew > $clock_slew_limit_ps} {
      lappend far [list $iterm $x $y $distance]
    }
  }
  if {[llength $far] > 0} {
    lappend edits [list $net $driver $far]
  }
}

set added 0
foreach edit $edits {
  lassign $edit net driver far
  set input [[[$driver getInst] findITerm A] getNet]
  if {$input eq "NULL"} {
    flow_error "leaf buffer [[$driver getInst] getName] has no input net"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $far {
    lassign $entry iterm x y distance
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    puts [format "leaf: %s/CLK %.1f um from %s gets a buffer of its own" [[$iterm getInst] getName] $distance [[$driver getInst] getName]]
  }
  set count [llength $far]
  set name leaf_far_$added
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] $name]
  $buffer setOrient R0
  $buffer setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block ${name}_clk]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $buffer_net
  foreach entry $far {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $buffer_net
  }
  incr added
}
global_connect
puts "leaf: $added far-register buffers"
if {$added == 0} {
  flow_error "no far register passes $clock_slew_limit_ps ps; the stage has nothing to do"
}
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
puts "leaf: [dict size $touched] nets routed again"
if {[catch {global_route -end_incremental -congestion_iterations $eco_congestion_iterations \
    -congestion_report_file $report_dir/congestion_7_leaf.rpt} message]} {
  flow_error "the leaf stage's incremental global route: $message"
}

set fill_cells {}
foreach flavor {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
check_placement

if {![info exists route_repair_rounds]} {
  set route_repair_rounds 4
}
set violations [detailed_route_rounds $report_dir/7_leaf_drc.rpt $route_repair_rounds]
if {$violations > 0} {
  flow_error "the leaf stage's detailed route ends with $violations violations"
}
global_connect

write_db $build_dir/7_leaf.odb
stage_report 7_leaf "$added far-register buffers, [dict size $touched] nets touched, incremental reroute; detailed route $violations violations"
