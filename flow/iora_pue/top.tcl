# Settings of the top's own. flow/iora_pue/setup.tcl sources this file for the top only, and
# only the top's stages count it among their inputs.

# PARTITION VIEWS
# The routed partition's timing views. The top reads its abstract with the M5 obstruction cut
# to the pin band, and blocks the rest of M5 itself (flow/bin/partition-lef), so that the router
# keeps M6's tracks over the partitions.
set partition_views $root/build/pue_carrier/$variant/views
set partition_lef $root/build/iora_pue/$variant/partition/pue_carrier.lef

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
# Pins are of the layers' minimum width: the deck allows no width that is an even multiple of
# it (M6.W.3, M7.W.3), and pins of 0.064 um broke that rule 2,198 times in run
# iora_pue-baseroute.
set vertical_pin_pitch 0.128
set horizontal_pin_pitch 0.128
set pin_width_m7 0.032
set pin_width_m6 0.032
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
# The straps' via pads on M3 land on its track grid (pitch 0.036 um), so that a signal wire on
# the next track keeps its spacing: 21 of the 107 violations after the top's first detailed
# route were M3 wires 3 to 15 nm from an off-grid pad.
set strap_width 0.12
set strap_spacing 0.096
set strap_pitch 5.4
set strap_offset 0.297
set upper_strap_width 0.288
set upper_strap_spacing 0.096
set upper_strap_pitch 10.8
set upper_strap_offset 1.0

# CLOCK TREE
# A sink cluster no wider than the keep-out (30 um): clusters of the stock diameter straddled
# it, and their leaf buffers, which can't stand in it, stood at one end of a 70 um net, with
# 113 ps of clock slew at TT on 90 pins (run iora_pue-baseroute).
lappend cts_args -sink_clustering_max_diameter 25

# SCAN
# Chains 0 to 31 run through the partitions and are joined in the RTL. The top's own flops
# form three core chains and one AXI chain.
set scan_chains {clk {32 33 34} axi_clk {35}}
set scan_exclude {*reset*sync*}

# PLACEMENT
set max_routing_layer M7
# Global route: M2 to M5 exist only in the strip, the spine and the channels, where the top's
# cells sit, so they keep 10% of their tracks back rather than the partition's 25%; M6, M7 and
# the channels get their own settings in hooks/route_start.tcl. With these the routed top's
# global route ended without overflow in 10 rounds; the partition's settings had left 35,866.
# The router may take 60 rounds: on the tree database of the netlist of ccc42d0 it stood at
# 10,467 after 20 and ended without overflow after 34 (runs/route-fourteenth.rst).
set global_route_adjustment 0.1
set route_congestion_iterations 60
set place_density 0.60
set repair_passes 10
set repair_setup_margin 30
# The resizer counts the partitions into its utilization (86% of the core before any repair),
# so its limit would stop every repair; the rows' own fill is held by detailed placement.
set max_utilization 99
# Repair buffers on nets that cross a partition land over it, where there are no rows, and the
# nearest row can be a partition's length away.
set detailed_placement_args {-max_displacement {150 150}}

# DETAILED ROUTE
# Passes end before the router's fourth iteration, and what is left is routed again in rounds
# of three iterations, which route only the freed nets (detailed_route_rounds in
# flow/lib/common.tcl): the fourth iteration of the second route worked on one box over long
# nets' guides for 57 minutes on one thread and did not end.
set route_end_iteration 3
set route_round_iteration 2
set route_rounds 8
set route_repair_rounds 8
