source $root/flow/pue_carrier/setup.tcl

# NETLIST
if {$level eq "iora_pue"} {
  set design iora_pue
  set netlist $root/build/iora_pue/1_synth.v
}
set partition_views $root/build/pue_carrier/$variant/views

# ARRANGEMENT
# Two rows of four partitions with the spine between them, and the west strip for the model
# macros and the top's logic. Steps of 0.432 um keep every partition on the site and M5 grid.
# The top's 26,298 cells (3,650 um2 with scan, about 4,000 um2 placed) live in the strip and
# the spine only, since the channels are at most 3 um. A 7 um spine and a 20.7 um strip left
# 5,364 um2 free, 75% full before repair, so the spine is 11.88 um (44 rows, under the 12 um
# limit) and the strip 30.24 um, about 11,000 um2 free.
# Narrow: 30.24 + 4 x 117.936 + 3 x 1.296 + 1.296 = 507.168 um.
# Base: 507.168 / 0.91 = 557.33, so 557.712 um (the east edge moves 9.06%), with 11.664 um
# channels and a 12.096 um east margin: 30.24 + 4 x 120.096 + 3 x 11.664 + 12.096.
# Height: 1.08 + 106.92 + 11.88 + 106.92 + 1.08 = 227.88 um (844 rows), 2.23:1 in the narrow die.
set strip_width 30.24
set spine_height 11.88
set die_margin 1.08
set die_height 227.88
set die_widths {narrow 507.168 base 557.712}
set channel_widths {narrow 1.296 base 11.664}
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
# same die position. It reaches 9.06 um into the column-1 partitions beside the spine.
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

# Settings below are the top's own, and a partition run reading this file keeps its own.
if {$level ne "iora_pue"} {
  return
}

# AREA
# Top logic of 26,298 cells (3,401.7 um2, 3,645 um2 after the scan swap), two model macros
# (722.3 um2) and eight partitions of about 6,900 um2 placed, 59,570 um2 in all. The core is
# the die less 1.08 um all round: 113,860 um2 narrow (52.3%) and 125,345 um2 base (47.5%).
# The partitions keep 0.54 um of core margin inside their edge, so a halo of 0.54 at the top
# leaves rows in the narrow channels for repair buffers.
set macro_halo 0.54
set macro_masters {fakeregfile_128x64 fakeram7_128x64 pue_carrier}

# PINS
# North and south pins stand on M7 over their carrier's column, at the same x in both
# revisions, so each column's pins share the span that its partition covers in both. West and
# east pins stand on M6, the monitor stream at mid-height so that it leaves the spine straight.
set top_pin_layers {north M7 south M7 west M6 east M6}
set vertical_pin_pitch 0.128
set horizontal_pin_pitch 0.128
set pin_width_m7 0.064
set pin_width_m6 0.064
set pin_depth 0.64
set pin_span_clearance 2.16

proc top_pin_side {name} {
  if {[string match grad_c* $name]} {
    return south
  }
  if {[string match tap_c* $name]} {
    return north
  }
  if {[string match mon_* $name]} {
    return east
  }
  return west
}

# West edge, from the middle outwards: clock and reset at mid-height, then AXI above and scan
# below.
set west_centre_groups {clk rst_n axi_clk axi_rst_n}
set west_north_groups {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}
set west_south_groups {scan_en scan_in* scan_out*}

# POWER
set grid_top_layer M7
set grid_pin_layer M7
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
set upper_strap_width 0.288
set upper_strap_spacing 0.096
set upper_strap_pitch 10.8
set upper_strap_offset 1.0

# SCAN
# Chains 0 to 31 run through the partitions and are joined in the RTL. The top's own flops
# form three core chains and one AXI chain.
set scan_chains {clk {32 33 34} axi_clk {35}}
set scan_exclude {*reset_sync*}

# PLACEMENT
set max_routing_layer M7
set place_density 0.60
set repair_passes 10
set repair_setup_margin 30
# Repair buffers on nets that cross a partition land over it, where there are no rows, and the
# nearest row can be a partition's length away.
set detailed_placement_args {-max_displacement {150 150}}
# The spine stays congested in the estimate, and each extra round costs about half a minute.
set route_estimate_iterations 5
