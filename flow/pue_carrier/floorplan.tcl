source $root/flow/iora_pue/setup.tcl

set block [ord::get_db_block]
set core_x0 $carrier_margin
set core_y0 $carrier_margin
set core_x1 [expr {$carrier_width - $carrier_margin}]
set core_y1 [expr {$carrier_height - $carrier_margin}]

# KEEP-OUT BLOCKAGE
# The die's keep-out reaches into the column-1 partitions at this x. Every copy carries the
# blockage, since all eight share the master and the mirrored row keeps x. It covers the
# partition's own layers, and the top blocks M6 and above there itself.
block_region $carrier_blockage_x0 [expr {$carrier_height - $carrier_blockage_depth}] \
  $carrier_blockage_x1 $carrier_height $max_routing_layer

# MACROS
# The partition splits by word half: bits 63:0 (terms xx and xy) on the west side, bits 127:64
# (terms yx and yy) on the east. The accumulators stand in the band below the port strip, near
# the gradient and drain pins. The two low halves face each other across the west channel and
# the two high halves across the east one, so each half's read-modify-write logic sits between
# its own macros. The residuals stand in two columns along the far edge, one bank above the
# other, facing the middle where the residual update and tap combiner go.
# Accumulator pair p belongs to lane p, and residual bank b holds the bins of parity b.
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] &&
      [regexp {g_(pair|bank)\\?\[(\d)\\?\]\.u_(low|high)\.} [$inst getName] -> kind index half]} {
    dict set macro_names $kind$index$half [$inst getName]
  }
}
if {[dict size $macro_names] != 8} {
  flow_error "expected 8 accumulator and residual macros, found [dict values $macro_names]"
}

set accumulator_width 8.36
set accumulator_height 33.6
set residual_width 16.72
set residual_height 21.6
set row_height 0.27
set site_width 0.054

set accumulator_y [on_grid [expr {$core_y1 - $port_strip_depth - $accumulator_height}] $core_y0 $row_height]
set middle_x [on_grid [expr {$carrier_width / 2.0}] $core_x0 $site_width]
set east_accumulator_x [on_grid [expr {$core_x1 - $accumulator_width}] $core_x0 $site_width]
set east_residual_x [on_grid [expr {$core_x1 - $residual_width}] $core_x0 $site_width]
set upper_residual_y [on_grid [expr {$core_y0 + $residual_height + $macro_halo}] $core_y0 $row_height]
set upper_residual_y [expr {$upper_residual_y + $row_height}]

place_macro -macro_name [dict get $macro_names pair0low] -location [list $core_x0 $accumulator_y] -orientation MY
place_macro -macro_name [dict get $macro_names pair1low] -location [list [expr {$middle_x - $accumulator_width}] $accumulator_y] -orientation R0
place_macro -macro_name [dict get $macro_names pair0high] -location [list $middle_x $accumulator_y] -orientation MY
place_macro -macro_name [dict get $macro_names pair1high] -location [list $east_accumulator_x $accumulator_y] -orientation R0

place_macro -macro_name [dict get $macro_names bank0low] -location [list $core_x0 $core_y0] -orientation MY
place_macro -macro_name [dict get $macro_names bank1low] -location [list $core_x0 $upper_residual_y] -orientation MY
place_macro -macro_name [dict get $macro_names bank0high] -location [list $east_residual_x $core_y0] -orientation R0
place_macro -macro_name [dict get $macro_names bank1high] -location [list $east_residual_x $upper_residual_y] -orientation R0

# PINS
# Free M5 tracks along the spine edge, clear of the corners, the keep-out blockage and the
# supply straps, which end at the core edge right below the pins.
set strap_pair [expr {2 * $strap_width + $strap_spacing}]
set track_offset 0.012
set track_pitch 0.048
set slots {}
set x [expr {$track_offset + ceil(($pin_corner_clearance - $track_offset) / $track_pitch) * $track_pitch}]
while {$x <= $carrier_width - $pin_corner_clearance} {
  set in_blockage [expr {$x > $carrier_blockage_x0 - $pin_blockage_clearance && $x < $carrier_blockage_x1 + $pin_blockage_clearance}]
  set strap_x [expr {fmod($x - $core_x0 - $strap_offset, $strap_pitch)}]
  set on_strap [expr {$strap_x > -0.1 && $strap_x < $strap_pair + 0.1 || $strap_x > $strap_pitch - 0.1}]
  if {!$in_blockage && !$on_strap} {
    lappend slots $x
  }
  set x [expr {$x + $pin_pitch}]
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    lappend ports [$bterm getName]
  }
}
set signal_count [llength $ports]
set named {}
foreach group $pin_groups {
  foreach pattern $group {
    lappend named {*}[lsearch -all -inline -glob $ports $pattern]
  }
}
set broadcast {}
foreach port $ports {
  if {$port ni $named} {
    lappend broadcast $port
  }
}
if {[llength $broadcast] != $broadcast_width} {
  flow_error "[llength $broadcast] ports are left for the broadcast word, not $broadcast_width: $broadcast"
}
set pins {}
foreach group $pin_groups {
  if {[llength $group] == 0} {
    lappend pins {*}[lsort -dictionary $broadcast]
  }
  foreach pattern $group {
    lappend pins {*}[lsort -dictionary [lsearch -all -inline -glob $ports $pattern]]
  }
}
if {[llength $pins] != $signal_count || [llength [lsort -unique $pins]] != $signal_count} {
  flow_error "pin groups cover [llength [lsort -unique $pins]] of $signal_count signal ports"
}
if {[llength $pins] > [llength $slots]} {
  flow_error "[llength $pins] pins need more than the [llength $slots] free tracks"
}

# Groups stay together, and the spare tracks spread evenly between pins.
set step [expr {double([llength $slots]) / [llength $pins]}]
set index 0
foreach pin $pins {
  set x [lindex $slots [expr {int($index * $step)}]]
  place_pin -pin_name $pin -layer $pin_layer -location [list $x $carrier_height] \
    -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
  incr index
}
