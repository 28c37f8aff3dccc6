# CLOCKS
# The tester runs the clock at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode holds the scan enable high, so every chain flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The accumulator and residual macros have a typical Liberty view only, so they carry 10%
# instead of 5%.
set macros [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Scan chains
# The top's 40% of the period at its west pins plus 300 ps of wire across the die.
set_input_delay {*}$core -max 4300 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 4300 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Functional ports keep the budgets of the functional mode.
set_input_delay {*}$core -max 550 [get_ports grad_*]
set_input_delay {*}$core -min 0 [get_ports grad_*]
set_output_delay {*}$core -max 600 [get_ports tap_*]
set_output_delay {*}$core -min 0 [get_ports tap_*]

set spine_inputs [get_ports {shared_* pass_* rst_n}]
set_input_delay {*}$core -max 400 $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs
set_output_delay {*}$core -max 400 [get_ports ready]
set_output_delay {*}$core -min 0 [get_ports ready]

set_output_delay {*}$core -max 600 [get_ports drain_*]
set_output_delay {*}$core -min 0 [get_ports drain_*]

set_input_delay {*}$core -max 600 [get_ports cfg_*]
set_input_delay {*}$core -min 0 [get_ports cfg_*]
set_output_delay {*}$core -max 600 [get_ports status_*]
set_output_delay {*}$core -min 0 [get_ports status_*]
