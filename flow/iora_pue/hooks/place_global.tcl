# THE WEST LOGIC WEST OF THE KEEP-OUT
# The model update, the projection, the sequencer, the register file and the AXI slave belong
# in the west strip beside the model macros (architecture, Floorplan). Placed freely, the model
# update's logic spread from x = 13 to 287 um along the spine, on both sides of the keep-out
# (x = 180 to 210 um), and its nets to the matrix registers went round the keep-out over the
# partitions: setup -290 ps and -456 ps at the last two global routes (runs/route-third.rst).
#
# After the free global placement and its legalization, the registers of these units and the
# logic that feeds only them are placed again in the strip and the spine west of the keep-out,
# while every other cell holds its place:
# - they are spread over that area in the order of their x (the strip first), each slice of it
#   taking cells in the order of their y, at half its free area;
# - the other cells are fixed, and the spine east of the area and every channel are blocked;
# - the placer starts from there (-skip_initial_place), timing driven.
# The blockages go and the other cells are freed again before repair and legalization.
# OpenROAD's regions did not serve: a fence from the start stopped the placer (GPL-0305), since
# cells that its first placement put inside the fence could not leave it, and an incremental
# placement inside a region left the moved cells piled at its east end (-2.0 ns after
# legalization).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Registers of the west units. The flat netlist names a register after the net that it drives,
# so a unit's output registers carry the top's net name (matrix, result and so on). The adder
# tree's last sum stays free, so that the placer shares the long way from columns 2 and 3
# between the last addition and the model update's shift.
set west_units {u_model_update u_projection u_sequencer u_axi_regs u_axi_slave u_axi_reset_sync
  u_core_reset_sync u_core_reset_axi_sync u_pipeline_gate}
set west_outputs {matrix matrix_bin matrix_valid result result_bin result_valid init_done
  model_fault cfg_[a-z_]+ pass_active pass_start pass_member missed error_[a-z]+ ready_seen
  acknowledge request request_[a-z]+ response_[a-z]+ s_axi_[a-z]+ read_bin read_valid
  axi_reset_sync_n core_reset_[a-z_]+}
set west_unit_pattern "^([join $west_units |])\[./\]|^u_broadcast\[./\]west_"
set west_output_pattern "^([join $west_outputs |])(\\\[\[0-9\]+\\\])?_reg\$"

proc west_sequential {master} {
  return [expr {[$master isBlock] ||
    [regexp {^(DFF|SDF|ICG|DLL|DHL|fakeram|fakeregfile)} [$master getName]]}]
}
proc west_register {name} {
  set name [string map {\\ {}} $name]
  return [expr {[regexp $::west_unit_pattern $name] || [regexp $::west_output_pattern $name]}]
}
# Marks with FLAG every combinational cell in the fan-in of the input pins SEEDS.
proc west_mark_cones {seeds flag} {
  set stack $seeds
  while {[llength $stack] > 0} {
    set iterm [lindex $stack end]
    set stack [lreplace $stack end end]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[west_sequential [$inst getMaster]]} {
        continue
      }
      set name [$inst getName]
      if {[dict exists $::west_marks $name] && [string first $flag [dict get $::west_marks $name]] >= 0} {
        continue
      }
      dict append ::west_marks $name $flag
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend stack $input
        }
      }
    }
  }
}

# Seeds: the data inputs of west registers and of the model macros (W), and of every other
# register, the partitions and the output ports but the AXI ones (E).
set west_marks [dict create]
set west_cells {}
set west_seeds {}
set other_seeds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![west_sequential $master]} {
    continue
  }
  set name [$inst getName]
  if {[string match fakeram* [$master getName]]} {
    set west 1
  } elseif {[$master isBlock]} {
    set west 0
  } else {
    set west [west_register $name]
  }
  if {$west && ![$master isBlock]} {
    lappend west_cells $inst
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    if {$west} {
      lappend west_seeds $iterm
    } else {
      lappend other_seeds $iterm
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || [west_sequential [[$iterm getInst] getMaster]]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal]} {
        if {[string match s_axi_* [$bterm getName]]} {
          lappend west_seeds $input
        } else {
          lappend other_seeds $input
        }
      }
    }
  }
}
if {[llength $west_cells] < 1000} {
  flow_error "only [llength $west_cells] west registers found; their names have changed"
}
west_mark_cones $west_seeds W
west_mark_cones $other_seeds E
set west_registers [llength $west_cells]
dict for {name marks} $west_marks {
  if {$marks eq "W"} {
    lappend west_cells [$block findInst $name]
  }
}

# The area: the strip less the macro halo, and the spine up to 2 um short of the keep-out.
set region_x0 [expr {round($die_margin * $dbu)}]
set region_y0 [expr {round($die_margin * $dbu)}]
set region_y1 [expr {round(($die_height - $die_margin) * $dbu)}]
set strip_x1 [expr {round(($strip_width - $macro_halo) * $dbu)}]
set spine_x1 [expr {round(($keepout_x0 - 2.0) * $dbu)}]
set spine_y0 [expr {round($spine_y * $dbu)}]
set spine_y1 [expr {round(($spine_y + $spine_height) * $dbu)}]
proc in_west_area {x y} {
  return [expr {($x >= $::region_x0 && $x < $::strip_x1 && $y >= $::region_y0 && $y < $::region_y1) ||
    ($x >= $::strip_x1 && $x < $::spine_x1 && $y >= $::spine_y0 && $y < $::spine_y1)}]
}

detailed_placement {*}$detailed_placement_args

# Other cells that the free placement put inside the area join the west cells, so that none is
# fixed there.
set members [dict create]
foreach inst $west_cells {
  dict set members [$inst getName] 1
}
set joined 0
set held {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [dict exists $members [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[in_west_area $x $y]} {
    lappend west_cells $inst
    dict set members [$inst getName] 1
    incr joined
  } else {
    lappend held $inst
  }
}

# Free y intervals of a slice of the strip, less the model macros and their halo.
set halo_dbu [expr {round($macro_halo * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
      [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
  }
}
proc free_intervals {x0 x1 y0 y1} {
  set cuts {}
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 > $x0 && $bx0 < $x1} {
      lappend cuts [list $by0 $by1]
    }
  }
  set intervals {}
  set low $y0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut a b
    if {$a > $low} {
      lappend intervals [list $low [expr {min($a, $y1)}]]
    }
    set low [expr {max($low, $b)}]
  }
  if {$low < $y1} {
    lappend intervals [list $low $y1]
  }
  return $intervals
}

# Slices of 2 um across the strip, then of 4 um along the spine, each filled to half its free
# area (more evenly if the cells need more).
set fill 0.5
set slices {}
for {set x $region_x0} {$x < $strip_x1} {incr x [expr {2 * $dbu}]} {
  set x1 [expr {min($x + 2 * $dbu, $strip_x1)}]
  lappend slices [list $x $x1 [free_intervals $x $x1 $region_y0 $region_y1]]
}
for {set x $strip_x1} {$x < $spine_x1} {incr x [expr {4 * $dbu}]} {
  lappend slices [list $x [expr {min($x + 4 * $dbu, $spine_x1)}] [list [list $spine_y0 $spine_y1]]]
}
proc interval_length {intervals} {
  set length 0
  foreach interval $intervals {
    incr length [expr {[lindex $interval 1] - [lindex $interval 0]}]
  }
  return $length
}
set capacity 0.0
foreach slice $slices {
  lassign $slice x0 x1 intervals
  set capacity [expr {$capacity + $fill * ($x1 - $x0) * double([interval_length $intervals]) / ($dbu * $dbu)}]
}
set items {}
set west_area 0.0
foreach inst $west_cells {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set west_area [expr {$west_area + $area}]
  lappend items [concat [$inst getLocation] [list $inst $area]]
}
set items [lsort -integer -index 0 $items]
set scale [expr {max(1.0, $west_area / $capacity)}]
set next 0
foreach slice $slices {
  lassign $slice x0 x1 intervals
  set room [expr {$scale * $fill * ($x1 - $x0) * double([interval_length $intervals]) / ($dbu * $dbu)}]
  set chunk {}
  set taken 0.0
  while {$next < [llength $items] && $taken < $room} {
    set item [lindex $items $next]
    lappend chunk $item
    set taken [expr {$taken + [lindex $item 3]}]
    incr next
  }
  set length [interval_length $intervals]
  set count [llength $chunk]
  set index 0
  foreach item [lsort -integer -index 1 $chunk] {
    set position [expr {($index + 0.5) / $count * $length}]
    foreach interval $intervals {
      lassign $interval a b
      if {$position <= $b - $a} {
        set y [expr {$a + $position}]
        break
      }
      set position [expr {$position - ($b - $a)}]
    }
    # A fixed spread across the slice's width, so that no two neighbours share an x.
    set x [expr {$x0 + (($index * 7919) % 1000) / 1000.0 * ($x1 - $x0 - $dbu / 2)}]
    [lindex $item 2] setLocation [expr {round($x)}] [expr {round($y)}]
    incr index
  }
}
if {$next < [llength $items]} {
  flow_error "[expr {[llength $items] - $next}] west cells found no room in the strip and the spine"
}

# Every other cell fixed; the spine east of the area and every channel blocked. Cells are kept
# by name, since the timing-driven placement may remove buffers.
set held_names [lmap inst $held {$inst getName}]
set west_names [lmap inst $west_cells {$inst getName}]
foreach inst $held {
  $inst setPlacementStatus FIRM
}
set die [$block getDieArea]
set blockages [list [odb::dbBlockage_create $block $spine_x1 $spine_y0 [$die xMax] $spine_y1]]
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pue_carrier"} {
    lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set spans [lsort -integer -index 0 $spans]
set covered [lindex $spans 0 1]
foreach span [lrange $spans 1 end] {
  lassign $span a b
  if {$a > $covered} {
    lappend blockages [odb::dbBlockage_create $block $covered [$die yMin] $a [$die yMax]]
  }
  set covered [expr {max($covered, $b)}]
}
if {$covered < [$die xMax]} {
  lappend blockages [odb::dbBlockage_create $block $covered [$die yMin] [$die xMax] [$die yMax]]
}
puts [format "west logic: %d registers, %d cells of their cones, %d other cells in the area, %.0f um2 spread over %.0f um2 at %.2f; %d cells held" \
  $west_registers [expr {[llength $west_cells] - $west_registers - $joined}] $joined $west_area \
  [expr {$capacity / $fill}] [expr {$west_area * $scale / $capacity * $fill}] [llength $held]]
global_placement -skip_initial_place -timing_driven -density $place_density
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach name $held_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# The blockages count only in the placer's density, so a cell may still end past them: on the
# narrow top one west cell did. Such a cell is put back at the spine's east end at the nearest
# y, and legalization seats it.
set moved 0
foreach name $west_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < $spine_x1} {
    continue
  }
  set master [$inst getMaster]
  set new_x [expr {$spine_x1 - [$master getWidth]}]
  set new_y [expr {min(max($y, $spine_y0), $spine_y1 - [$master getHeight])}]
  puts [format "west logic: %s stood at %.3f %.3f um, east of the area; put back at %.3f %.3f um" \
    $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}]]
  $inst setLocation $new_x $new_y
  incr moved
}
puts "west logic: $moved cells put back into the area after their placement"

# SCAN ENABLE
# The scan enable gets its buffer tree here, before the tree and routing, rather than in the
# ECO: left whole (3,319 pins), it held 12 of the 107 violations after the top's first
# detailed route. Case analysis hides it from repair, so it is lifted for this step only.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
