set block [ord::get_db_block]
set core_x0 $die_margin
set row_height 0.27

# PARTITIONS
# Carriers 0 to 3 form the south row, west to east, in R0. Carriers 4 to 7 form the north row
# in MX, so that every partition's spine edge faces the spine.
for {set carrier 0} {$carrier < 8} {incr carrier} {
  set column [expr {$carrier % 4}]
  if {$carrier < 4} {
    place_macro -macro_name u_carrier$carrier -location [list [column_x $column] $south_row_y] -orientation R0
  } else {
    place_macro -macro_name u_carrier$carrier -location [list [column_x $column] $north_row_y] -orientation MX
  }
}

# M5 OVER THE PARTITIONS
# The abstract that the flow reads obstructs M5 only along the spine edge (flow/bin/partition-lef);
# the rest of each partition's M5 is a routing obstruction of the top, placed with the copy.
set cover_file [file join [file dirname $partition_lef] m5_cover.tcl]
if {![file exists $cover_file]} {
  flow_error "$cover_file is missing"
}
source $cover_file
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pue_carrier"} {
    continue
  }
  lassign [lmap value $partition_m5_cover {expr {round($value * $dbu)}}] cx0 cy0 cx1 cy1
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x0 [expr {[$box xMin] + $cx0}]
  set x1 [expr {[$box xMin] + $cx1}]
  switch [$inst getOrient] {
    R0 {
      set y0 [expr {[$box yMin] + $cy0}]
      set y1 [expr {[$box yMin] + $cy1}]
    }
    MX {
      set y0 [expr {[$box yMin] + $height - $cy1}]
      set y1 [expr {[$box yMin] + $height - $cy0}]
    }
    default {
      flow_error "[$inst getName] stands in [$inst getOrient], which has no M5 cover"
    }
  }
  odb::dbObstruction_create $block $m5 $x0 $y0 $x1 $y1
}

# MODEL MACROS
# The two model banks stand against the west edge on either side of the spine, where the
# halves' sum arrives and the broadcast leaves. They face east (MY), towards the strip's logic.
set model_height 21.6
set even_y [on_grid [expr {$spine_y - $macro_halo - $model_height}] $die_margin $row_height]
set odd_y [expr {[on_grid [expr {$spine_y + $spine_height + $macro_halo}] $die_margin $row_height] + $row_height}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
    continue
  }
  if {[string match *model_even* $name]} {
    place_macro -macro_name $name -location [list $core_x0 $even_y] -orientation MY
  } elseif {[string match *model_odd* $name]} {
    place_macro -macro_name $name -location [list $core_x0 $odd_y] -orientation MY
  } else {
    flow_error "no place is planned for macro $name"
  }
}

# KEEP-OUT
# Blocked on every layer of the stack, not just those the top routes on.
block_region $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1 Pad

# PIN LISTS
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    lappend ports [$bterm getName]
  }
}
proc matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary [lsearch -all -inline -glob $::ports $pattern]] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# Spread pins evenly over the tracks of a span. Pins stand on one edge, at x for north and south
# or at y for west and east.
proc spread_pins {pins edge layer low high track_offset track_pitch pin_size} {
  set first [expr {int(ceil(($low - $track_offset) / $track_pitch))}]
  set last [expr {int(floor(($high - $track_offset) / $track_pitch))}]
  set tracks [expr {$last - $first + 1}]
  if {[llength $pins] > $tracks / 2} {
    flow_error "[llength $pins] pins do not fit $tracks tracks on the $edge edge"
  }
  set step [expr {double($tracks) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set position [expr {$track_offset + ($first + int(($index + 0.5) * $step)) * $track_pitch}]
    switch $edge {
      north {
        set location [list $position $::die_height]
      }
      south {
        set location [list $position 0]
      }
      west {
        set location [list 0 $position]
      }
      east {
        set location [list $::die_width $position]
      }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $pin_size -force_to_die_boundary
    incr index
  }
}

# NORTH AND SOUTH PINS
# Each pin stands as near as it can to the x of the partition pin that it drops onto, in the
# base revision, so that the gradient and tap buses run straight down over the partitions on
# M7. Spread evenly over the column, the buses had jogged sideways on M6 along the die edges
# and crossed each other over the keep-out's x (a guide count of 200 to 470 tracks over M6's
# capacity in each 12 um of the edge rows). The north and south carrier's pins of one partition
# pin stand side by side, two M7 tracks apart. The narrow revision reads the same base
# positions, so the pins keep their x when the east edge moves; every pin stays in the span that
# its carrier covers in both revisions, which lies in the western 91% of the base die.
set m7_offset 0.016
set m7_pitch 0.064
set base_partition_lef $root/build/pue_carrier/base/views/pue_carrier.lef
if {![file exists $base_partition_lef]} {
  flow_error "$base_partition_lef is missing: the top's pins follow the base partition's"
}
set file [open $base_partition_lef]
set base_pin_x {}
foreach {all name x0 x1} [regexp -all -inline \
    {PIN (\S+)\s+DIRECTION[^;]*;\s+USE[^;]*;\s+PORT\s+LAYER M5 ;\s+RECT\s+([-0-9.]+) [-0-9.]+ ([-0-9.]+)} \
    [read $file]] {
  dict set base_pin_x $name [expr {($x0 + $x1) / 2.0}]
}
close $file
set base_column_step [expr {[dict get $carrier_widths base] + [dict get $channel_widths base]}]

# The partition pin that a port drops onto, and whether it belongs to the north carrier.
proc partition_pin_of {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "pue_carrier"} {
      set carrier [string range [$inst getName] [string length u_carrier] end]
      return [list [[$iterm getMTerm] getName] [expr {$carrier >= 4}]]
    }
  }
  flow_error "port $port meets no partition pin"
}

# Tracks two apart, each as near its target as the order allows: a pass east, then a pass west
# from the span's end.
proc place_straight {ports column edge low high} {
  set first [expr {int(ceil(($low - $::m7_offset) / $::m7_pitch))}]
  set last [expr {int(floor(($high - $::m7_offset) / $::m7_pitch))}]
  set keyed {}
  foreach port $ports {
    lassign [partition_pin_of $port] pin north
    if {![dict exists $::base_pin_x $pin]} {
      flow_error "the base partition's abstract has no pin $pin"
    }
    set x [expr {$::strip_width + $column * $::base_column_step + [dict get $::base_pin_x $pin]}]
    lappend keyed [list [expr {int(round(($x - $::m7_offset) / $::m7_pitch))}] $north $port]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set tracks {}
  set previous [expr {$first - 2}]
  foreach entry $keyed {
    set track [expr {max([lindex $entry 0], $previous + 2, $first)}]
    lappend tracks $track
    set previous $track
  }
  set next [expr {$last + 2}]
  for {set i [expr {[llength $tracks] - 1}]} {$i >= 0} {incr i -1} {
    set track [expr {min([lindex $tracks $i], $next - 2)}]
    lset tracks $i $track
    set next $track
  }
  if {[lindex $tracks 0] < $first} {
    flow_error "[llength $ports] pins do not fit column $column on the $edge edge"
  }
  set moved 0.0
  foreach entry $keyed track $tracks {
    set x [expr {$::m7_offset + $track * $::m7_pitch}]
    set moved [expr {max($moved, abs($track - [lindex $entry 0]) * $::m7_pitch)}]
    set y [expr {$edge eq "north" ? $::die_height : 0}]
    place_pin -pin_name [lindex $entry 2] -layer M7 -location [list $x $y] \
      -pin_size [list $::pin_width_m7 $::pin_depth] -force_to_die_boundary
  }
  puts [format "pins: column %d %s, %d pins, at most %.2f um beside their partition pin" \
    $column $edge [llength $ports] $moved]
}

for {set column 0} {$column < 4} {incr column} {
  set low 0.0
  set high 1e9
  foreach revision {narrow base} {
    set width [dict get $carrier_widths $revision]
    set start [expr {$strip_width + $column * ($width + [dict get $channel_widths $revision])}]
    set low [expr {max($low, $start)}]
    set high [expr {min($high, $start + $width)}]
  }
  set low [expr {$low + $pin_span_clearance}]
  set high [expr {$high - $pin_span_clearance}]
  set south_carrier $column
  set north_carrier [expr {$column + 4}]
  set south_pins [matching [list grad_c${south_carrier}_* grad_c${north_carrier}_*]]
  set north_pins [matching [list tap_c${south_carrier}_* tap_c${north_carrier}_*]]
  place_straight $south_pins $column south $low $high
  place_straight $north_pins $column north $low $high
}

# WEST AND EAST PINS
# Clock and resets sit at mid-height, where the spine starts. AXI runs north of them and scan
# south. The monitor stream leaves the east end of the spine at mid-height.
set m6_offset 0.016
set m6_pitch 0.064
set middle [expr {$spine_y + $spine_height / 2.0}]
set centre_pins [matching $west_centre_groups]
set north_west_pins [matching $west_north_groups]
set south_west_pins [matching $west_south_groups]
set east_pins [matching {mon_valid mon_first mon_data*}]
set centre_span [expr {[llength $centre_pins] * $horizontal_pin_pitch * 2}]
set north_span [expr {[llength $north_west_pins] * $horizontal_pin_pitch * 2}]
set south_span [expr {[llength $south_west_pins] * $horizontal_pin_pitch * 2}]
set east_span [expr {[llength $east_pins] * $horizontal_pin_pitch * 2}]
set pin_size [list $pin_depth $pin_width_m6]
spread_pins $centre_pins west M6 [expr {$middle - $centre_span / 2}] [expr {$middle + $centre_span / 2}] \
  $m6_offset $m6_pitch $pin_size
spread_pins $north_west_pins west M6 [expr {$middle + $centre_span / 2 + 2}] \
  [expr {$middle + $centre_span / 2 + 2 + $north_span}] $m6_offset $m6_pitch $pin_size
spread_pins $south_west_pins west M6 [expr {$middle - $centre_span / 2 - 2 - $south_span}] \
  [expr {$middle - $centre_span / 2 - 2}] $m6_offset $m6_pitch $pin_size
spread_pins $east_pins east M6 [expr {$middle - $east_span / 2}] [expr {$middle + $east_span / 2}] \
  $m6_offset $m6_pitch $pin_size

set placed [llength [concat $centre_pins $north_west_pins $south_west_pins $east_pins]]
foreach column {0 1 2 3} {
  incr placed [llength [matching [list grad_c${column}_* grad_c[expr {$column + 4}]_* tap_c${column}_* tap_c[expr {$column + 4}]_*]]]
}
if {$placed != [llength $ports]} {
  flow_error "pin lists hold $placed of [llength $ports] signal ports"
}
