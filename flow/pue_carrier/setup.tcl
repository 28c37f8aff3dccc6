# NETLIST
set design pue_carrier
set netlist $root/build/pue_carrier/1_synth.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}

# AREA
# Synthesis reports 26,268 cells of 3,608.7 um2. The scan swap widens 4,694 flops by 0.0729 um2
# each (DFFHQNx1 to SDFHx1), and taps add about 75 um2, so the placed netlist starts at about
# 4,030 um2 of cells. Macros are four fakeregfile_128x64 (8.36 x 33.6) and four
# fakeram7_128x64 (16.72 x 21.6), 1,123.6 + 1,444.6 = 2,568.2 um2. The outline below was sized
# on the first synthesis (4,240 um2 of cells), which the present one stays under.

# OUTLINE
# Heights are whole row pairs (0.54 um) and widths whole multiples of 0.432 um, the common grid
# of the placement site (0.054) and the M5 tracks (0.048), so that every copy lands on track.
# The core is the die less 0.54 um all round. The height follows from the top's die and spine
# (flow/iora_pue/setup.tcl). The placed partition holds about 6,545 um2 of cells, taps and
# macros, so the widths give 52.0% in the base revision and 55.8% in the narrow one, under its
# 56% ceiling. The derivation is in doc/spec.rst (Floorplan).
set carrier_height 109.08
set carrier_margin 0.54
set carrier_widths {narrow 109.728 base 117.504}
if {![dict exists $carrier_widths $variant]} {
  error "unknown variant $variant"
}
set carrier_width [dict get $carrier_widths $variant]
set outline_width $carrier_width
set outline_height $carrier_height
set core_margin $carrier_margin

# MACROS
# Accumulators stand below the port strip at the spine edge, residuals along the far edge.
# The port strip is 6.5 um deeper than the keep-out blockage (11.49 um). In the narrow
# revision the blockage stands over the middle accumulator pair, and with M5 the only layer
# above them the gap between the two is the one east-west way there. A 2.55 um gap left 7,429
# of overflow at the placement's global route, all of it in that band.
set macro_halo 1.08
set port_strip_depth 18.0

# PINS
# Signal pins go on M5 at the spine edge (north in the master), two tracks apart, in the order
# the data flows: settings, gradient in, clock and reset, drain out, the broadcast model word
# in, taps out, status and scan. The keep-out blockage and the corners are kept clear.
# The empty group takes every port that no other group names, which must be the 73 bits of
# the broadcast word (data, bin and valid).
set pin_layer M5
set pin_pitch 0.096
set pin_width 0.024
set pin_depth 0.48
set pin_corner_clearance 2.16
set pin_blockage_clearance 1.08
set broadcast_width 73
set pin_groups {
  {pass_start pass_member cfg_enable cfg_blocks* cfg_res_shift* cfg_leak_shift*}
  {grad_valid grad_start grad_bin* grad_data*}
  {clk rst_n}
  {drain_valid drain_data*}
  {}
  {tap_valid tap_addr* tap_data*}
  {ready status_short status_long status_repeat}
  {scan_en scan_in* scan_out*}
}

# POWER
set grid_top_layer M5
set grid_pin_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# SCAN
# Chains by clock, each with its scan_in and scan_out index.
set scan_chains {clk {0 1 2 3}}
set scan_exclude {*reset_sync*}

# PLACEMENT
set max_routing_layer M5
set place_density 0.62
set repair_passes 10
set repair_setup_margin 30
set detailed_placement_args {}

# CLOCK TREE
# Buffers of the registers' flavor (LVT), with BUFx12f at the root for the trunk.
set cts_args {-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets}

# HOLD
# Hold is repaired 10 ps beyond zero at both corners, for flat timing at the top, which reads
# a block's hold 4 to 6 ps worse than the block alone, and for what routing moves.
set repair_hold_margin 10
set max_utilization 70

# ROUTING
set global_route_adjustment 0.25
set route_congestion_iterations 50
set route_setup_margin 10
set route_end_iteration 64
# The incremental route of an ECO gives up rather than search on: a change that leaves overflow
# after these rounds needs a look, not more rounds.
set eco_congestion_iterations 20
