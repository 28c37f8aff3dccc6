# OWN TRUNK AND ROOT DELAYS
# The partitions' boundary registers are clocked at their clock pin plus the partition's own
# tree, between the view's min_clock_tree_path and max_clock_tree_path. The top's registers are
# to see the same edge, so:
# - a trunk of buffers along the spine drives the partitions' clock pins straight from the
#   clock port, each column's tap padded until the eight pins are clocked within a few ps;
# - a chain of buffers at the root of the register tree delays the top's registers to the
#   partition pins' mean arrival plus the middle of the view's clock tree path;
# - a chain at the root of axi_clk brings its registers to the same mean, since crossings
#   between axi_clk and clk are timed as synchronous paths.
# Arrivals are read at SS from placement parasitics with M5 clock wires.
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set column_match_ps 8.0
set added_cells {}
set added_nets {}

proc new_clock_buffer {name master x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient R0
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::added_cells $name
  return $inst
}
proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  lappend ::added_nets $name
  return $net
}
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc port_center {name} {
  set bterm [$::block findBTerm $name]
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc arrival_ps {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value]} {
    flow_error "no arrival at $pin_name"
  }
  return $value
}
proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in {pue_carrier fakeram7_128x64 fakeregfile_128x64}} {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
      continue
    }
    set sum [expr {$sum + $value}]
    incr count
  }
  if {$count == 0} {
    flow_error "no register of $clock has an arrival"
  }
  return [expr {$sum / $count}]
}
proc update_arrivals {} {
  estimate_parasitics -placement
}

# THE PARTITIONS' TRUNK
set clock_net [[$block findBTerm clk] getNet]
lassign [port_center clk] port_x port_y
set spine_mid [expr {int(($spine_y + $spine_height / 2.0) * $dbu)}]
set columns {}
foreach iterm $::partition_clock_pins {
  lassign [pin_center $iterm] x y
  dict lappend columns $x $iterm
}
set column_xs [lsort -integer [dict keys $columns]]
if {[llength $column_xs] != 4} {
  flow_error "partition clock pins stand in [llength $column_xs] columns, not 4"
}
set root_inst [new_clock_buffer clktrunk_root $trunk_master [expr {$port_x + 2 * $dbu}] $spine_mid]
set trunk_net [new_clock_net clktrunk_root_out]
[$root_inst findITerm A] connect $clock_net
[$root_inst findITerm Y] connect $trunk_net
set taps {}
set column 0
foreach x $column_xs {
  set hop [new_clock_buffer clktrunk_c$column $trunk_master [expr {$x - 3 * $dbu}] $spine_mid]
  [$hop findITerm A] connect $trunk_net
  set trunk_net [new_clock_net clktrunk_c${column}_out]
  [$hop findITerm Y] connect $trunk_net
  set tap [new_clock_buffer clktap_c$column $trunk_master [expr {$x + 1 * $dbu}] $spine_mid]
  [$tap findITerm A] connect $trunk_net
  set tap_net [new_clock_net clktap_c${column}_out]
  [$tap findITerm Y] connect $tap_net
  foreach iterm [dict get $columns $x] {
    $iterm connect $tap_net
  }
  dict set taps $column [list $tap $x 0]
  incr column
}

# Pads ahead of the earlier columns' taps, whole ones first and then a trim of their sizes.
proc column_arrival {column} {
  set sum 0.0
  set pins [dict get $::columns [lindex [dict get $::taps $column] 1]]
  foreach iterm $pins {
    set sum [expr {$sum + [arrival_ps [[$iterm getInst] getName]/clk]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc add_pad {column} {
  lassign [dict get $::taps $column] tap x pads
  set tap_input [$tap findITerm A]
  set feed [$tap_input getNet]
  set pad [new_clock_buffer clkpad_c${column}_$pads $::trunk_master \
    [expr {$x - (4 + $pads) * $::dbu}] [expr {$::spine_mid + $::dbu}]]
  set pad_net [new_clock_net clkpad_c${column}_${pads}_out]
  [$pad findITerm A] connect $feed
  [$pad findITerm Y] connect $pad_net
  $tap_input disconnect
  $tap_input connect $pad_net
  dict set ::taps $column [list $tap $x [expr {$pads + 1}]]
}
proc column_arrivals {} {
  update_arrivals
  set arrivals {}
  foreach column {0 1 2 3} {
    lappend arrivals [column_arrival $column]
  }
  return $arrivals
}
proc pin_spread {arrivals} {
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}
# One pad on the earliest column gives the pad's delay, and each column then gets the whole
# pads that its lag calls for.
set arrivals [column_arrivals]
puts [format "clock tree: partition pins %s ps before pads" [lmap a $arrivals {format %.1f $a}]]
set first [lsearch -exact $arrivals [tcl::mathfunc::min {*}$arrivals]]
add_pad $first
set padded [column_arrivals]
set pad_delay [expr {[lindex $padded $first] - [lindex $arrivals $first]}]
if {$pad_delay <= 0} {
  flow_error "a pad did not delay the partition pins"
}
set latest [tcl::mathfunc::max {*}$padded]
foreach column {0 1 2 3} {
  set lag [expr {$latest - [lindex $padded $column]}]
  for {set k 0} {$k < int(floor($lag / $pad_delay))} {incr k} {
    add_pad $column
  }
}
set arrivals [column_arrivals]
set spread [pin_spread $arrivals]
puts [format "clock tree: partition pins %s ps, spread %.1f ps, pads %.1f ps each" \
  [lmap a $arrivals {format %.1f $a}] $spread $pad_delay]

# PAD TRIM
# Whole pads leave a column up to one pad early (16.9 ps on the narrow top). Where the match is
# missed, the last two pads of each early column are tried in every pair of the sizes below,
# and the pair that brings the column nearest the latest one is kept. Driving the next pad or
# the tap, these sizes are 1 to 15 ps slower than BUFx12f, so a pair of them covers a whole pad
# in steps of a picosecond or two. All of them are L cells, like the rest of the trunk.
# A trial reads the timer on the parasitics of the whole pads, which puts a column up to 0.8 ps
# early, so the pins are estimated again after each pass, and at most three passes are made.
set trim_masters [lmap size {12f 6f 4f 16f 10 12 5 8 24 4} {
  [ord::get_db] findMaster BUFx${size}_ASAP7_75t_L
}]
proc trim_column {column target} {
  lassign [dict get $::taps $column] tap x pads
  set trimmed {}
  for {set k [expr {max(0, $pads - 2)}]} {$k < $pads} {incr k} {
    lappend trimmed [$::block findInst clkpad_c${column}_$k]
  }
  set choices [list {}]
  foreach pad $trimmed {
    set longer {}
    foreach choice $choices {
      foreach master $::trim_masters {
        lappend longer [concat $choice [list $master]]
      }
    }
    set choices $longer
  }
  set best {}
  set best_error 1e9
  foreach choice $choices {
    foreach pad $trimmed master $choice {
      $pad swapMaster $master
    }
    set error [expr {abs([column_arrival $column] - $target)}]
    if {$error < $best_error} {
      set best $choice
      set best_error $error
    }
  }
  foreach pad $trimmed master $best {
    $pad swapMaster $master
  }
  return [lmap master $best {$master getName}]
}
for {set pass 1} {$pass <= 3 && $spread > $column_match_ps} {incr pass} {
  set latest [tcl::mathfunc::max {*}$arrivals]
  foreach column {0 1 2 3} {
    if {[lindex $arrivals $column] < $latest && [lindex [dict get $taps $column] 2] > 0} {
      set sizes [trim_column $column $latest]
      puts "clock tree: column $column last pads [join $sizes { }]"
    }
  }
  set arrivals [column_arrivals]
  set spread [pin_spread $arrivals]
  puts [format "clock tree: partition pins %s ps, spread %.1f ps after trim pass %d" \
    [lmap a $arrivals {format %.1f $a}] $spread $pass]
}
if {$spread > $column_match_ps} {
  flow_error [format "partition clock pins still %.1f ps apart" $spread]
}
set pin_mean [expr {[tcl::mathop::+ {*}$arrivals] / 4.0}]

# LEAVES AT THEIR SINKS
# The tree builder places a leaf buffer at a branch point of its tree, and legalization then
# moves it out of the spine's keep-out: on the base top of the new outline, clkbuf_leaf_63
# stood at x = 146 um with its 30 registers at 194 to 202 um, and at global route its net
# carried 41 fF and reached the registers with 206.6 ps of slew, 170.6 ps after the capturing
# leaf (runs/route-sixth.rst). Other leaves spread their registers over up to 70 um of the
# spine. Each leaf buffer now stands at the centre of its sinks, and a leaf whose sinks span
# more than leaf_span_max_um along the longer side is cut into pieces of consecutive sinks
# along that side, each with a buffer of the leaf's size at its centre, fed from the leaf's
# input net. Sinks more than leaf_gap_um apart along that side (the keep-out, a partition) go
# to different pieces, since a leaf net routed around the keep-out came 82 ps late at global
# route. The branches are balanced after this.
set leaf_span_max_um 30.0
set leaf_gap_um 10.0

# The tree builder's dummy loads balanced its own tree, which is balanced again below, and they
# would tie a leaf to a point away from its registers (clkload9 held clkbuf_leaf_65 at 146 um,
# with its registers at 202 to 215 um).
set dummy_loads 0
foreach inst [$block getInsts] {
  if {![string match clkload* [$inst getName]]} {
    continue
  }
  set output_net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  if {$output_net eq "NULL"} {
    odb::dbInst_destroy $inst
    incr dummy_loads
  }
}
# A buffer left driving nothing goes too.
set dangling 1
while {$dangling > 0} {
  set dangling 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr dummy_loads
      incr dangling
    }
  }
}
puts "clock tree: $dummy_loads dummy loads and the buffers that drove only them removed"
proc leaf_nets {} {
  set leaves {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] && [$master getName] ne "pue_carrier"} {
        # A memory stays on the leaf's own net, where the ECO finds it and gives it a buffer.
        continue
      } elseif {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      } else {
        set leaf 0
      }
    }
    if {$leaf && [llength $sinks] > 0} {
      lappend leaves [list $net [$driver getInst] $sinks]
    }
  }
  return $leaves
}
proc place_at_centre {inst points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 1]}]
    set sum_y [expr {$sum_y + [lindex $point 2]}]
  }
  set master [$inst getMaster]
  set x [expr {$sum_x / [llength $points] - [$master getWidth] / 2}]
  set y [expr {$sum_y / [llength $points] - [$master getHeight] / 2}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
set moved_leaves 0
set split_leaves 0
set new_leaves 0
foreach leaf [leaf_nets] {
  lassign $leaf net driver sinks
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      flow_error "no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set span_x [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set span_y [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  # Runs of sinks without a gap, then each run in pieces of at most the span.
  set runs {}
  set run [list [lindex $points 0]]
  foreach point [lrange $points 1 end] {
    if {([lindex $point $axis] - [lindex $run end $axis]) / double($dbu) > $leaf_gap_um} {
      lappend runs $run
      set run {}
    }
    lappend run $point
  }
  lappend runs $run
  set groups {}
  foreach run $runs {
    set span [expr {([lindex $run end $axis] - [lindex $run 0 $axis]) / double($dbu)}]
    set pieces [expr {min(max(1, int(ceil($span / $leaf_span_max_um))), [llength $run])}]
    set count [llength $run]
    for {set piece 0} {$piece < $pieces} {incr piece} {
      lappend groups [lrange $run [expr {$piece * $count / $pieces}] \
        [expr {($piece + 1) * $count / $pieces - 1}]]
    }
  }
  set pieces [llength $groups]
  set input_net [[$driver findITerm A] getNet]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set group [lindex $groups $piece]
    if {$piece == 0} {
      place_at_centre $driver $group
      incr moved_leaves
      continue
    }
    set name [$driver getName]_part$piece
    set inst [odb::dbInst_create $block [$driver getMaster] $name]
    $inst setOrient R0
    lappend added_cells $name
    place_at_centre $inst $group
    set part_net [new_clock_net ${name}_net]
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $part_net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $part_net
    }
    incr new_leaves
  }
  if {$pieces > 1} {
    incr split_leaves
  }
}
puts "clock tree: $moved_leaves leaf buffers at their sinks' centre, $split_leaves leaves cut into $new_leaves more pieces"

# Long clock nets are buffered before the branches are balanced. Buffered after the balance,
# by the stage's repair, one leaf's path gained a max_length buffer of 100 ps and came 70 ps
# late at global route.
update_arrivals
repair_design

# CLOCK NETS ACROSS THE KEEP-OUT
# A clock net whose driver stands on one side of the keep-out's x span and whose loads stand on
# the other goes round the keep-out, over a column-1 partition on M6 and M7, where the tree
# builder's estimate goes straight through it. On the netlist of ccc42d0 the repair's buffer
# wire21276 stood east of the keep-out and drove nine leaf buffers west of it (x = 110 to
# 158 um) and one pad east of it: on the routing stage's wires its net carried 73.3 fF, reached
# the leaves with 368.6 ps of slew and 122.8 ps of wire delay, and their 52 registers came at
# 635 to 662 ps at SS against a mean of 572 ps (runs/route-fifteenth.rst). Moving the buffer to
# its loads moved the crossing to its input net and spread the rest of the tree
# (runs/patches/tree-keepout.diff). So the far loads get a buffer of their own at their centre,
# of the driver's cell, and the crossing wire drives that one pin: a net qualifies when its
# driver is a cell that this hook did not add (the partitions' trunk crosses the keep-out by
# design), it drives no clock pin of a partition or memory, at least two of its loads lie across the keep-out's
# x span from the driver, and the driver or one of those loads stands in the keep-out's rows.
set keepout_lo [expr {round($keepout_x0 * $dbu)}]
set keepout_hi [expr {round($keepout_x1 * $dbu)}]
set keepout_rows_lo [expr {round($keepout_y0 * $dbu)}]
set keepout_rows_hi [expr {round($keepout_y1 * $dbu)}]
proc keepout_side {x} {
  if {$x < $::keepout_lo} {
    return west
  } elseif {$x > $::keepout_hi} {
    return east
  }
  return inside
}
# The clock nets, from the clock ports through buffers, inverters and clock gates, since the
# nets that the repair adds are not marked as clock nets.
proc clock_tree_nets {} {
  set nets {}
  set pending {}
  foreach port {clk axi_clk} {
    lappend pending [[$::block findBTerm $port] getNet]
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CLKBUF)} $master]} {
        set out [$inst findITerm Y]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set out [$inst findITerm GCLK]
      } else {
        continue
      }
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend pending [$out getNet]
      }
    }
  }
  return [dict values $nets]
}
set crossing_splits {}
foreach net [clock_tree_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[lsearch -exact $added_cells [$inst getName]] >= 0} {
    continue
  }
  lassign [pin_center $driver] driver_x driver_y
  set own [keepout_side $driver_x]
  if {$own eq "inside"} {
    continue
  }
  set in_rows [expr {$driver_y >= $keepout_rows_lo && $driver_y <= $keepout_rows_hi}]
  set far {}
  set partition_pin 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set partition_pin 1
    }
    lassign [pin_center $iterm] x y
    set side [keepout_side $x]
    if {$side ne $own && $side ne "inside"} {
      lappend far [list $iterm $x $y]
      if {$y >= $keepout_rows_lo && $y <= $keepout_rows_hi} {
        set in_rows 1
      }
    }
  }
  if {!$partition_pin && $in_rows && [llength $far] >= 2} {
    lappend crossing_splits [list $inst $net $far]
  }
}
foreach split $crossing_splits {
  lassign $split inst net far
  set name [$inst getName]_across
  set buffer [new_clock_buffer $name [$inst getMaster] 0 0]
  place_at_centre $buffer $far
  set far_net [new_clock_net ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  foreach point $far {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $far_net
  }
  lassign [$buffer getLocation] x y
  puts [format "clock tree: %s drives %d loads across the keep-out from %s at (%.1f, %.1f) um" \
    [$inst getName] [llength $far] $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "clock tree: [llength $crossing_splits] clock nets across the keep-out split"
update_arrivals

# BALANCING THE REGISTER TREE
# Over the long spine, with the keep-out in it, the tree builder's register tree spread its
# leaves from 323 to 479 ps at SS, and it hung the clock gate on one leaf, so that the gated
# registers came 160 ps after the free ones. The clock gate moves to the root, each tree (the
# free one and the gated one) is balanced on its own, each branch brought up to the latest of
# its siblings by pads (small buffers ahead of the branch's buffer), from the leaves up, and
# the gate is then padded until the gated registers' mean meets the free ones'.
set balance_tolerance_ps 10.0

# Buffers and inverters on NET, which pass the clock on. Clock gates are trees of their own.
proc clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CLKBUF)} $master] && [$iterm getMTerm] ne "NULL"} {
      set out Y
      set out_iterm [$inst findITerm $out]
      if {$out_iterm ne "NULL" && [$out_iterm getNet] ne "NULL"} {
        lappend children [list $inst $iterm [$out_iterm getNet]]
      }
    }
  }
  return $children
}
# Register clock pins on NET.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
        [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set pin [sta::find_pin "[[$iterm getInst] getName]/CLK"]
      if {$pin eq "NULL" || $pin eq ""} {
        flow_error "no timing pin for [[$iterm getInst] getName]/CLK"
      }
      lappend sinks $pin
    }
  }
  return $sinks
}
# Depth of every net below ROOT and the register pins under each.
proc map_tree {root} {
  set ::tree_depth [dict create]
  set ::tree_sinks [dict create]
  set ::tree_kids [dict create]
  proc walk {net depth} {
    dict set ::tree_depth [$net getName] $depth
    set sinks [clock_sinks $net]
    set kids [clock_children $net]
    dict set ::tree_kids [$net getName] $kids
    foreach kid $kids {
      lassign $kid inst iterm out
      set sinks [concat $sinks [walk $out [expr {$depth + 1}]]]
    }
    dict set ::tree_sinks [$net getName] $sinks
    return $sinks
  }
  walk $root 0
}
proc pin_arrival_ps {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    flow_error "no arrival at [get_full_name $pin]"
  }
  return $value
}
proc mean_of_pins {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival_ps $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}
# A pad ahead of the child's clock input.
set pad_count 0
proc pad_child {iterm} {
  set net [$iterm getNet]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set name clkbal_$::pad_count
  incr ::pad_count
  set pad [new_clock_buffer $name $::chain_master [expr {$x - 0.5 * $::dbu}] $y]
  set pad_net [new_clock_net ${name}_out]
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $pad_net
  $iterm disconnect
  $iterm connect $pad_net
}
# Bottom-up, a level of the tree at a time: under each net, each branch gets the pads that its
# lag behind the latest sibling calls for, at a pad's delay as measured on the first one, and
# the arrivals are estimated again before the next level up.
proc balance_tree {root} {
  map_tree $root
  set deepest [tcl::mathfunc::max {*}[dict values $::tree_depth]]
  set pad_delay 0.0
  set padded 0
  for {set depth [expr {$deepest - 1}]} {$depth >= 0} {incr depth -1} {
    update_arrivals
    set plan {}
    dict for {name depth_of} $::tree_depth {
      if {$depth_of != $depth} {
        continue
      }
      set kids {}
      foreach kid [dict get $::tree_kids $name] {
        lassign $kid inst iterm out
        set pins [dict get $::tree_sinks [$out getName]]
        if {[llength $pins] > 0} {
          lappend kids [list $iterm [mean_of_pins $pins] $pins]
        }
      }
      if {[llength $kids] < 2} {
        continue
      }
      set latest [tcl::mathfunc::max {*}[lmap kid $kids {lindex $kid 1}]]
      foreach kid $kids {
        lassign $kid iterm mean pins
        if {$latest - $mean > $::balance_tolerance_ps} {
          lappend plan [list $iterm [expr {$latest - $mean}] $pins $mean]
        }
      }
    }
    foreach entry $plan {
      lassign $entry iterm lag pins mean
      if {$pad_delay == 0.0} {
        pad_child $iterm
        incr padded
        update_arrivals
        set pad_delay [expr {[mean_of_pins $pins] - $mean}]
        if {$pad_delay <= 0} {
          flow_error "a pad did not delay its branch"
        }
        set lag [expr {$lag - $pad_delay}]
      }
      for {set k 0} {$k < int(round($lag / $pad_delay))} {incr k} {
        pad_child $iterm
        incr padded
      }
    }
  }
  update_arrivals
  set pins [dict get $::tree_sinks [$root getName]]
  set values [lmap pin $pins {pin_arrival_ps $pin}]
  puts [format "clock tree: %s balanced with %d pads of %.1f ps, registers %.1f to %.1f ps" \
    [$root getName] $padded $pad_delay [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
proc tree_mean {net} {
  map_tree $net
  return [mean_of_pins [dict get $::tree_sinks [$net getName]]]
}
foreach port {clk axi_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set tree_roots {}
  foreach kid [clock_children $port_net] {
    lassign $kid inst iterm out
    if {[$inst getName] eq "clktrunk_root"} {
      continue
    }
    # The tree's clock-net repair can put a buffer between the port and the clock gate, which
    # leads to no register of its own (on the base top of the new outline, load_slew18247).
    map_tree $out
    if {[llength [dict get $::tree_sinks [$out getName]]] == 0} {
      continue
    }
    lappend tree_roots [list $iterm $out]
  }
  if {[llength $tree_roots] != 1} {
    flow_error "$port drives [llength $tree_roots] register trees, not one"
  }
  lassign [lindex $tree_roots 0] root_input free_root
  # Clock gates anywhere in the tree move to the net at the tree's root.
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set gclk [[$inst findITerm GCLK] getNet]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || $gclk eq "NULL"} {
      continue
    }
    set clocks [get_property [sta::find_pin "[$inst getName]/CLK"] clocks]
    if {[lsearch -exact [lmap c $clocks {get_name $c}] $port] < 0} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect [$root_input getNet]
    lappend gates [list $inst $clock_pin $gclk]
  }
  update_arrivals
  balance_tree $free_root
  foreach gate $gates {
    lassign $gate inst clock_pin gclk
    balance_tree $gclk
  }
  update_arrivals
  set free_mean [tree_mean $free_root]
  foreach gate $gates {
    lassign $gate inst clock_pin gclk
    # The earlier tree gets pads until it is within half a pad (about 10 ps) of the other.
    update_arrivals
    set start [tree_mean $gclk]
    set gate_early [expr {$start < [tree_mean $free_root]}]
    set pads 0
    for {set round 0} {$round < 40} {incr round} {
      update_arrivals
      set gated_mean [tree_mean $gclk]
      set free_mean [tree_mean $free_root]
      set gap [expr {$gate_early ? $free_mean - $gated_mean : $gated_mean - $free_mean}]
      if {$gap <= $balance_tolerance_ps} {
        break
      }
      pad_child [expr {$gate_early ? $clock_pin : $root_input}]
      incr pads
    }
    puts [format "clock tree: %s gate from %.1f to %.1f ps against %.1f ps of the free tree (%d pads)" \
      [$inst getName] $start $gated_mean $free_mean $pads]
  }
}

# THE REGISTER TREE'S ROOT DELAY
# The middle of the SS view's clock tree path, from the partition's Liberty.
set file [open $partition_views/pue_carrier_ss.lib]
set liberty [read $file]
close $file
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $liberty -> path_min] ||
    ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $liberty -> path_max]} {
  flow_error "the partition's SS view has no clock tree path"
}
set inside [expr {($path_min + $path_max) / 2.0}]
set target [expr {$pin_mean + $inside}]
puts [format "clock tree: partition pins at %.1f ps, inside %.1f to %.1f ps, registers due at %.1f ps" \
  $pin_mean $path_min $path_max $target]

# Every load of the port net but the trunk moves behind the chain.
proc grow_chain {port_net prefix count x y} {
  set out $port_net
  for {set k 0} {$k < $count} {incr k} {
    set index [llength [lsearch -all -glob $::added_cells ${prefix}_*]]
    set loads {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clktrunk_root"} {
        lappend loads $iterm
      }
    }
    set inst [new_clock_buffer ${prefix}_$index $::chain_master [expr {$x + $index * 0.6 * $::dbu}] $y]
    set next [new_clock_net ${prefix}_${index}_out]
    [$inst findITerm A] connect $out
    [$inst findITerm Y] connect $next
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $next
    }
    set out $next
  }
  return $out
}
# Takes the last buffer of a chain out again: its loads return to its input net.
proc shrink_chain {out} {
  set driver [[$out getFirstOutput] getInst]
  set feed [[$driver findITerm A] getNet]
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
  set ::added_cells [lsearch -all -inline -not -exact $::added_cells [$driver getName]]
  set ::added_nets [lsearch -all -inline -not -exact $::added_nets [$out getName]]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $out
  return $feed
}
proc match_chain {port prefix clock target} {
  set net [[$::block findBTerm $port] getNet]
  lassign [port_center $port] x y
  set x [expr {$x + 4 * $::dbu}]
  update_arrivals
  set start [mean_register_arrival $clock]
  set out [grow_chain $net $prefix 1 $x $y]
  set count 1
  update_arrivals
  set mean [mean_register_arrival $clock]
  set step [expr {$mean - $start}]
  if {$step <= 0} {
    flow_error "a chain buffer did not delay $clock"
  }
  set more [expr {int(round(($target - $mean) / $step))}]
  if {$more > 0} {
    set out [grow_chain $out $prefix $more $x $y]
    incr count $more
  }
  # Single buffers in or out until the mean is within half a buffer of the target.
  for {set round 0} {$round < 12} {incr round} {
    update_arrivals
    set mean [mean_register_arrival $clock]
    if {$mean > $target + $step / 2.0 && $count > 1} {
      set out [shrink_chain $out]
      incr count -1
    } elseif {$mean < $target - $step / 2.0} {
      set out [grow_chain $out $prefix 1 $x $y]
      incr count
    } else {
      break
    }
  }
  puts [format "clock tree: %s registers from %.1f to %.1f ps (target %.1f) behind %d buffers" \
    $clock $start $mean $target $count]
  return $mean
}
set clk_mean [match_chain clk clkdelay clk $target]
set axi_mean [match_chain axi_clk axidelay axi_clk $clk_mean]

# The supplies first: global_connect skips a cell marked dont_touch.
global_connect
set_dont_touch [get_cells $added_cells]
set_dont_touch [get_nets $added_nets]
puts "clock tree: [llength $added_cells] trunk and delay buffers added"


# HOLD CELLS (shared_hold_cells.tcl): the stage's hold repair uses the delay cells first.
source [file join [file dirname [info script]] shared_hold_cells.tcl]
