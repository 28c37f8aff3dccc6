source [file join [file dirname [info script]] .. flow lib common.tcl]
source $root/flow/iora_pue/setup.tcl
source $root/flow/pue_carrier/targets.tcl
source $root/flow/iora_pue/targets.tcl

# DATABASE
# The placed database of the level and variant, or another one named in CHECK_DB.
set database $build_dir/5_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
if {![file exists $database]} {
  puts "CHECK database FAIL $database is missing"
  puts "FLOORPLAN CHECK FAIL"
  exit 1
}
read_db $database
read_timing

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name passed detail} {
  if {$passed} {
    puts "CHECK $name PASS $detail"
  } else {
    puts "CHECK $name FAIL $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# OUTLINE AND UTILIZATION
set die_ok [expr {abs([microns [$die dx]] - $outline_width) < 0.001 && abs([microns [$die dy]] - $outline_height) < 0.001}]
result outline $die_ok "die [microns [$die dx]] x [microns [$die dy]] um, settings $outline_width x $outline_height"

lassign [core_utilization] used core_area utilization
if {$level eq "pue_carrier"} {
  lassign $carrier_utilization_band lowest highest
} else {
  lassign $top_utilization_band lowest highest
}
result utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
  "[format %.2f $utilization]% of [format %.0f $core_area] um2, band $lowest% to $highest%"

# RATIO AND EAST EDGE
# The base die is about 2.2:1. The narrow die is the base with its east edge moved west by 9% of
# the base width, on the same origin and height. The other revision's placed database, or the
# one named in CHECK_OTHER_DB, is read into a second database beside this one.
proc die_microns {block} {
  set box [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box dy]] {expr {double($value) / $units}}]
}

if {$level eq "pue_carrier"} {
  puts "CHECK ratio and step not held at pue_carrier, whose outline follows the top's"
} else {
  set ratio [expr {[$die dy] > 0 ? double([$die dx]) / [$die dy] : 0.0}]
  set shape "[format %.3f $ratio]:1, die [microns [$die dx]] x [microns [$die dy]] um"
  if {$variant eq "base"} {
    lassign {2.1 2.3} lowest highest
    result ratio [expr {$ratio >= $lowest && $ratio <= $highest}] "$shape, band $lowest to $highest"
  } else {
    puts "CHECK ratio INFO $shape, held in the base revision only"
  }

  set other_variant [dict get {base narrow narrow base} $variant]
  set other_database $root/build/iora_pue/$other_variant/5_place.odb
  if {[info exists ::env(CHECK_OTHER_DB)]} {
    set other_database $::env(CHECK_OTHER_DB)
  }
  set other_db [odb::dbDatabase_create]
  if {![file exists $other_database]} {
    result step 0 "the $other_variant database $other_database is missing"
  } elseif {[catch {odb::read_db $other_db $other_database} message] || [$other_db getChip] eq "NULL"} {
    result step 0 "the $other_variant database $other_database cannot be read: $message"
  } else {
    set dies [dict create $variant [die_microns $block] $other_variant [die_microns [[$other_db getChip] getBlock]]]
    lassign [dict get $dies base] base_x0 base_y0 base_x1 base_height
    lassign [dict get $dies narrow] narrow_x0 narrow_y0 narrow_x1 narrow_height
    set base_width [expr {$base_x1 - $base_x0}]
    set step [expr {$base_width > 0 ? 100.0 * ($base_x1 - $narrow_x1) / $base_width : 0.0}]
    lassign {8.9 9.1} lowest highest
    set same_origin [expr {abs($base_x0 - $narrow_x0) < 0.001 && abs($base_y0 - $narrow_y0) < 0.001}]
    set same_height [expr {abs($base_height - $narrow_height) < 0.001}]
    result step [expr {$step >= $lowest && $step <= $highest && $same_origin && $same_height}] \
      [format "east edge %.3f um in base and %.3f um in narrow, %.2f%% of the base width, band %s%% to %s%%, origins (%.3f, %.3f) and (%.3f, %.3f), heights %.3f and %.3f um, %s from %s" \
        $base_x1 $narrow_x1 $step $lowest $highest $base_x0 $base_y0 $narrow_x0 $narrow_y0 \
        $base_height $narrow_height $other_variant $other_database]
  }
  odb::dbDatabase_destroy $other_db
}

# KEEP-OUT
# The die's keep-out in this level's coordinates: the blockage along the spine edge of the
# partition master, or the keep-out itself at the top.
if {$level eq "pue_carrier"} {
  set keepout [list $carrier_blockage_x0 [expr {$carrier_height - $carrier_blockage_depth}] \
    $carrier_blockage_x1 $carrier_height]
} else {
  set keepout [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
}
lassign [lmap value $keepout {expr {round($value * $dbu)}}] x0 y0 x1 y1

set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1 && ![$blockage isSoft]} {
    set placement_blocked 1
  }
}
result keepout_placement_blockage $placement_blocked "hard blockage over [join $keepout { }]"

# The partition blocks its own layers, M5 and below. The top blocks every layer.
set blocked_to [dict get {pue_carrier M5 iora_pue Pad} $level]
set last_number [[$tech findLayer $blocked_to] getNumber]
set unblocked {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT} || [$layer getNumber] > $last_number} {
    continue
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend unblocked [$layer getName]
  }
}
result keepout_routing_blockage [expr {[llength $unblocked] == 0}] "layers without obstruction: [llength $unblocked] $unblocked"

# At the top the column-1 partitions reach into the keep-out by design, and their own blockage
# keeps it empty, which the partition's run of this script checks.
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pue_carrier"} {
    continue
  }
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
    lappend intruders [$inst getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $x0 $y0 $x1 $y1]} {
        lappend intruders "[$net getName] wire"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[overlaps $box $x0 $y0 $x1 $y1]} {
        lappend intruders "[$bterm getName] pin"
      }
    }
  }
}
result keepout_empty [expr {[llength $intruders] == 0}] "[llength $intruders] objects inside [lrange $intruders 0 4]"

# PINS
# Partition: every signal pin on the spine edge (north in the master), on M5, and none in front
# of the keep-out blockage. Top: grad south and tap north on M7, the rest west, mon east on M6.
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  incr counted
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend misplaced "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set on_north [expr {[$box yMax] == [$die yMax]}]
  set on_south [expr {[$box yMin] == [$die yMin]}]
  set on_west [expr {[$box xMin] == [$die xMin]}]
  set on_east [expr {[$box xMax] == [$die xMax]}]
  if {$level eq "pue_carrier"} {
    set facing [expr {[$box xMax] > $x0 && [$box xMin] < $x1}]
    if {!$on_north || $layer ne $pin_layer || $facing} {
      lappend misplaced "$name $layer at [microns [$box xMin]] [microns [$box yMin]]"
    }
  } else {
    set side [top_pin_side $name]
    set expected_layer [dict get $top_pin_layers $side]
    set on_side [dict get [dict create north $on_north south $on_south west $on_west east $on_east] $side]
    if {!$on_side || $layer ne $expected_layer} {
      lappend misplaced "$name $layer at [microns [$box xMin]] [microns [$box yMin]], expected $side $expected_layer"
    }
  }
}
result pins [expr {[llength $misplaced] == 0}] "$counted signal pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# MACROS
set macro_faults {}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    lappend macro_faults "[$inst getName] in $orient"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "[$inst getName] outside the core"
  }
  if {![$inst isFixed]} {
    lappend macro_faults "[$inst getName] not fixed"
  }
}
result macros [expr {[llength $macro_faults] == 0}] "$macro_count macros, faults: [lrange $macro_faults 0 4]"

# CHANNELS
# At the top, every gap between neighbouring partitions, the spine included, is 12 um at most.
if {$level eq "iora_pue"} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pue_carrier"} {
      dict set boxes [$inst getName] [$inst getBBox]
    }
  }
  set widest 0.0
  set gaps 0
  dict for {name box} $boxes {
    dict for {other other_box} $boxes {
      if {$name eq $other} {
        continue
      }
      set beside [expr {[$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]}]
      set above [expr {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]}]
      if {$beside && [$other_box xMin] >= [$box xMax]} {
        set gap [expr {[$other_box xMin] - [$box xMax]}]
      } elseif {$above && [$other_box yMin] >= [$box yMax]} {
        set gap [expr {[$other_box yMin] - [$box yMax]}]
      } else {
        continue
      }
      if {$gap < 20 * $dbu} {
        incr gaps
        set widest [expr {max($widest, double($gap) / $dbu)}]
      }
    }
  }
  result channels [expr {[dict size $boxes] == 8 && $widest <= 12.0}] \
    "[dict size $boxes] partitions, $gaps neighbouring gaps, widest [format %.3f $widest] um"
}

# SCAN CHAINS
# Each chain is traced from its scan input through SI and QN to its scan output, across the
# buffers and inverters that repair puts on the nets, and must hold flops of one clock only.
proc chain_step {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

set chain_faults {}
set chain_count 0
set planned_chains [llength [concat {*}[dict values $scan_chains]]]
dict for {domain ports} $scan_chains {
  foreach port $ports {
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set length 0
    set clocks {}
    set ended 0
    set visited {}
    while {!$ended} {
      lassign [chain_step $net] flops reached
      if {"scan_out\[$port\]" in $reached} {
        set ended 1
        break
      }
      if {[llength $flops] != 1} {
        break
      }
      set next [lindex $flops 0]
      if {[dict exists $visited [$next getName]]} {
        break
      }
      dict set visited [$next getName] 1
      incr length
      foreach clock [get_property [get_pins [$next getName]/CLK] clocks] {
        dict set clocks [get_name $clock] 1
      }
      set net [[$next findITerm QN] getNet]
    }
    if {!$ended || $length == 0} {
      lappend chain_faults "chain $port does not reach scan_out\[$port\] ($length flops)"
    } elseif {[dict keys $clocks] ne [list $domain]} {
      lappend chain_faults "chain $port has clocks [dict keys $clocks]"
    } else {
      incr chain_count
      puts "chain $port: $length flops on $domain"
    }
  }
}
result scan_chains [expr {[llength $chain_faults] == 0 && $chain_count == $planned_chains}] \
  "$chain_count of $planned_chains chains complete [lrange $chain_faults 0 3]"

# ROUTING LAYERS
set layer_limit [dict get {pue_carrier M5 iora_pue M7} $level]
set top_level [[$tech findLayer $layer_limit] getRoutingLevel]
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        dict set above [$layer getName] 1
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        dict set above [[$box getTechLayer] getName] 1
      }
    }
  }
}
result routing_layers [expr {$max_routing_layer eq $layer_limit && [dict size $above] == 0}] \
  "limit $layer_limit, flow setting $max_routing_layer, shapes above: [dict keys $above]"

# VERDICT
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL ($failures checks failed on $database)"
  exit 1
}
puts "FLOORPLAN CHECK PASS ($database)"
