# ELECTRICAL ECO
# The routed database is repaired where the flow left electrical misses: the scan enable,
# which case analysis holds constant in both modes and so hides from repair; tie cells with
# long nets; memory clock pins that slow a register leaf; ports that meet logic with no
# buffer; and setup and hold on the extracted wires. The nets of new and moved cells are routed
# again incrementally, or every net again from a new global route where the level asks for it
# (eco_reroute full) or the incremental global route ends in congestion.
set flow_corners {ss ff}
source [file join [file dirname [info script]] common.tcl]
load_stage 7_route
set block [ord::get_db_block]

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $global_route_adjustment
# A level's own routing settings and edits (flow/LEVEL/hooks/eco_start.tcl).
level_hook eco_start

# Locations before the edits, so that new and moved cells can be found after them.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# Parasitics of the routed wires, extracted in a session of their own, since extraction drops
# the router's patches from the database. The resizer estimates the nets it changes by wire
# load model, since it can't mix extracted parasitics with its own estimates.
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/7_route.spef
}
# The SDC comes after the SPEF, because its port delays count from the register nearest the
# mean clock arrival on the wires that the timer holds when it is read (runs/correlation.rst).
# The SPEF is read once more, so that the SDC's output loads are timed.
set ::clock_tree_built 1
read_timing
set scan_stitched 1
set_propagated_clock [all_clocks]
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/7_route.spef
}

# How the ECO's nets are routed again: incremental, or full (every signal and clock net from
# a new global route). A level's hook may choose.
if {![info exists eco_reroute]} {
  set eco_reroute incremental
}
remove_fillers
if {$eco_reroute eq "incremental"} {
  global_route -start_incremental
}

# SCAN ENABLE
# Released from case analysis for the repair only, since its tree must meet slew and
# capacitance limits even though no mode times it.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# TIE CELLS
# Synthesis ties whole memory masks to one tie cell, whose long net breaks the slew limit, so
# every load gets a tie cell of its own.
set tie_ports {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)x1_ASAP7_75t_\w+$} $master -> kind]} {
    set cell [get_full_name [lindex [get_lib_cells */$master] 0]]
    dict set tie_ports $cell/[expr {$kind eq "HI" ? "H" : "L"}] 1
  }
}
foreach port [dict keys $tie_ports] {
  repair_tie_fanout -separation 0.5 $port
}

# CLOCK GATES
# The tree builder does not size a clock gate. A gate whose output slew at SS passes the clock
# slew limit (60 ps) is sized up until it meets it: the base partition's lane gate, an ICGx1
# behind which the tree's first buffer saw 144 ps, clocked the lane's registers about 35 ps
# late, and the last register of scan chain 0 among them came 55.1 ps after the mean of the
# port registers, over sign-off's 50 ps (run pue_carrier-base at 12f1818). As ICGx2 it came
# within 20 ps.
set clock_gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}
set resized_gates 0
foreach cell [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  set gclk [get_pins -of_objects $cell -filter "name == GCLK"]
  set size [lsearch $clock_gate_sizes [get_property $cell ref_name]]
  while {$size >= 0 && $size < [llength $clock_gate_sizes] - 1 &&
         [get_property $gclk slew_max] > 60.0} {
    set from [get_property $cell ref_name]
    incr size
    replace_cell $cell [lindex $clock_gate_sizes $size]
    puts [format "eco: clock gate %s from %s to %s" [get_full_name $cell] $from \
      [lindex $clock_gate_sizes $size]]
    incr resized_gates
  }
}

# MEMORY CLOCK PINS
# A memory clock pin on a register leaf slows that leaf's edges past the clock slew limit, so
# each memory clock pin moves to the leaf buffer's input net behind a buffer of its own, which
# keeps it level with the leaf's registers. The buffer is a BUFx8: as a BUFx4 the memory pin
# saw 63 to 65 ps, and the fix stage sized every one of them up after the hold repair.
set memory_clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "pue_carrier"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    $iterm disconnect
    $iterm connect $parent
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] found x y
    set buffer_name eco_memclk_$memory_clock_buffers
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [$parent getName] -load_pins [get_pins $pin_name] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $buffer_name \
      -net_name ${buffer_name}_net
    incr memory_clock_buffers
  }
}
puts "eco: $memory_clock_buffers memory clock pins behind buffers of their own"

# PORT BUFFERS
# Each port meets a buffer of its own: an input's net feeds only buffers, and an output's net
# is driven by a buffer that drives the port alone. Any other port gets a buffer beside the
# pin. (The rule had looked for any buffer on the port's net, and left scan_out[3], driven by
# its chain's last register beside a buffer on another branch, unbuffered: run
# pue_carrier-base at 12f1818.) A partition pin counts as a buffer: the partition buffers each
# of its ports next to its pin.
set port_buffer BUFx2_ASAP7_75t_R
set buffered 0
proc port_buffer_master {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[string match BUF* $master] || $master eq "pue_carrier"}]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set has_buffer 1
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {![port_buffer_master $iterm]} {
        set has_buffer 0
      }
    }
  } else {
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
        if {![port_buffer_master $iterm]} {
          set has_buffer 0
        }
      } elseif {[[[$iterm getInst] getMaster] getName] ne "pue_carrier"} {
        # Another load beside the port.
        set has_buffer 0
      }
    }
    if {$drivers != 1} {
      set has_buffer 0
    }
  }
  if {$has_buffer} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  set name [string map {[ _ ] _} [$bterm getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -location $location \
      -buffer_name eco_port_$name -net_name eco_port_$name
  } else {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -load_pins [get_ports [$bterm getName]] \
      -location $location -buffer_name eco_port_$name -net_name eco_port_$name
  }
  incr buffered
}
puts "eco: $buffered ports buffered"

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

# TIMING
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp -max_passes $repair_passes
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent 40 \
  -max_utilization $max_utilization

# Legalization may move neighbours of the new cells, and their nets are routed again too. (With
# every other cell locked, fewer nets moved, but the router could not clear 139 shorts and
# spacing violations between the new nets and the untouched wires in four rounds.)
detailed_placement {*}$detailed_placement_args
check_placement

# REROUTE
# Nets on new or moved cells lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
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
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"

if {$eco_reroute eq "full"} {
  full_global_route eco
} elseif {[catch {global_route -end_incremental -congestion_iterations $eco_congestion_iterations \
    -congestion_report_file $report_dir/congestion_eco.rpt} message]} {
  if {![string match *GRT-0232* $message]} {
    flow_error "the ECO's incremental global route: $message"
  }
  puts "eco: the incremental global route ends in congestion ($message); every net is routed again"
  set eco_reroute full
  full_global_route eco
}

set fill_cells {}
foreach flavor {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
check_placement
# A pin of an untouched cell can lose every access point to the wires around it once the new
# cells stand beside it (DRT-1231). The wires of every net on that cell are then taken out too,
# and the detailed route runs again, at most five times.
# Untouched nets keep their wires, and the router leaves them in place, so a new net can end
# boxed in by them (139 violations that 64 rounds did not move in the base partition). The nets
# of every violation then lose their wires too and are routed again, at most three times; a
# route that stays dirty stops the flow.
proc eco_detailed_route {round} {
  global block report_dir route_end_iteration route_round_iteration
  set iterations [expr {$round == 1 || ![info exists route_round_iteration] ?
    $route_end_iteration : $route_round_iteration}]
  set freed 0
  for {set attempt 1} {1} {incr attempt} {
    set drt_log $report_dir/7_eco_drt_${round}_$attempt.log
    if {![catch {tee -file $drt_log "detailed_route -output_drc $report_dir/7_eco_drc.rpt \
        -droute_end_iter $iterations -verbose 1"} message]} {
      break
    }
    set file [open $drt_log]
    set text [read $file]
    close $file
    if {$attempt >= 5 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
      flow_error "detailed route: $message"
    }
    # The router prints the name as the database holds it, with its escapes.
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      flow_error "detailed route: $message (no instance $inst_name)"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
    puts "eco: no access point on $pin_name; $freed nets of its cells routed again"
  }
  return [drt::detailed_route_num_drvs]
}
set violations [eco_detailed_route 1]
if {![info exists route_repair_rounds]} {
  set route_repair_rounds 4
}
for {set round 2} {$violations > 0 && $round <= $route_repair_rounds} {incr round} {
  set file [open $report_dir/7_eco_drc.rpt]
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
  puts "eco: $violations violations; the wires of their $freed nets routed again"
  set violations [eco_detailed_route $round]
}
if {$violations > 0} {
  flow_error "the ECO's detailed route ends with $violations violations"
}
global_connect

level_hook eco_end
write_db $build_dir/7_eco.odb
stage_report 7_eco "$resized_gates clock gate sizes, $memory_clock_buffers memory clock buffers, $buffered ports buffered, [dict size $touched] nets touched, $eco_reroute reroute; detailed route $violations violations"
