# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# axi_clk is divided outside and may reach its pin 20 ps apart from clk, so paths between the
# two clocks carry that skew on top of the uncertainty.
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 50 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks clk]

# MODE
# Functional mode holds the scan enable low, so the flops capture their data inputs.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The polarization model macros have a typical Liberty view only, so they carry 10% instead
# of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers, which is the clock itself before
# the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Gradient input
set_input_delay {*}$core -max 400 [get_ports grad_*]
set_input_delay {*}$core -min 0 [get_ports grad_*]

# Tap write
set_output_delay {*}$core -max 450 [get_ports tap_*]
set_output_delay {*}$core -min 0 [get_ports tap_*]

# Monitor stream
set_output_delay {*}$core -max 500 [get_ports mon_*]
set_output_delay {*}$core -min 0 [get_ports mon_*]

# AXI4-Lite slave
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 1100 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1100 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Scan chains
# The chains shift only in the shift mode, but their ports are timed here too. A core chain's
# input takes 30% of the period outside, since chains 0 to 31 run straight into the partitions,
# and the partition's own budget (doc/budgets.rst) leaves the wire across the die 400 ps of its
# 700; the outputs take 40%. Chains 0 to 34 run on clk and chain 35 on axi_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 300 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$axi -max 800 [get_ports {scan_in[35]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$axi -max 800 [get_ports {scan_out[35]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[35]}]

# RESETS
# rst_n and axi_rst_n are asynchronous and reach only the two-flop synchronizers beside their
# pins. A bound of half a core period keeps each wire short and buffered.
set_max_delay -ignore_clock_latency 500 -from [get_ports {rst_n axi_rst_n}]
# Every edge that a synchronizer's first flop takes from a reset pin, at its clear or at its D
# input, passes a second flop before any logic, so the reset pins need no hold or removal check.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
