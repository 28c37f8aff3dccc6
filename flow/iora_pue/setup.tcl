source $root/flow/pue_carrier/setup.tcl

# NETLIST
if {$level eq "iora_pue"} {
  set design iora_pue
  set netlist $root/build/iora_pue/1_synth.v
}

# ARRANGEMENT
# Two rows of four partitions with the spine between them, and the west strip for the model
# macros and the top's logic. Steps of 0.432 um keep every partition on the site and M5 grid.
# The base die holds the whole design at 50% within the die area ceiling, and the narrow die is
# 0.91 of its width. The narrow partitions at 56% then leave the strip and the spine, which are
# derived in doc/spec.rst (Floorplan).
# Narrow: 24.624 + 4 x 109.728 + 3 x 0.432 + 1.458 = 466.290 um.
# Base: 24.624 + 4 x 117.504 + 3 x 4.320 + 4.806 = 512.406 um.
# Height: 1.08 + 109.08 + 7.02 + 109.08 + 1.08 = 227.34 um (842 rows).
set strip_width 24.624
set spine_height 7.02
set die_margin 1.08
set die_height 227.34
set die_widths {narrow 466.29 base 512.406}
set channel_widths {narrow 0.432 base 4.32}
set die_width [dict get $die_widths $variant]
set channel_width [dict get $channel_widths $variant]
set base_die_width [dict get $die_widths base]
if {$level eq "iora_pue"} {
  set outline_width $die_width
  set outline_height $die_height
  set core_margin $die_margin
}

# Partition origins, column k at x = strip + k * (width + channel), south row at the core's
# bottom edge and north row above the spine.
set south_row_y $die_margin
set north_row_y [expr {$die_margin + $carrier_height + $spine_height}]
set spine_y [expr {$die_margin + $carrier_height}]
proc column_x {column} {
  return [expr {$::strip_width + $column * ($::carrier_width + $::channel_width)}]
}

# KEEP-OUT
# 30 x 30 um at 35% of the base die width and half height. The narrow revision keeps it at the
# same die position. It reaches 11.49 um into the column-1 partitions beside the spine.
set keepout_size 30.0
set keepout_center_x [expr {0.35 * $base_die_width}]
set keepout_center_y [expr {$die_height / 2.0}]
set keepout_x0 [expr {$keepout_center_x - $keepout_size / 2.0}]
set keepout_x1 [expr {$keepout_center_x + $keepout_size / 2.0}]
set keepout_y0 [expr {$keepout_center_y - $keepout_size / 2.0}]
set keepout_y1 [expr {$keepout_center_y + $keepout_size / 2.0}]
set keepout_column 1

# The blockage that every partition copy carries, in the master's own coordinates with the
# spine edge at the top.
set carrier_blockage_x0 [expr {$keepout_x0 - [column_x $keepout_column]}]
set carrier_blockage_x1 [expr {$keepout_x1 - [column_x $keepout_column]}]
set carrier_blockage_depth [expr {$spine_y - $keepout_y0}]

# Settings of the top's own stand in flow/iora_pue/top.tcl, so that a partition run reading this
# file neither sees them nor counts them among its inputs.
if {$level eq "iora_pue"} {
  source $root/flow/iora_pue/top.tcl
}
