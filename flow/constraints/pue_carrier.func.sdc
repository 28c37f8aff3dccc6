# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds the scan enable low, so the flops capture their data inputs.
set_case_analysis 0 [get_ports scan_en]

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
# Each delay is the share of the top, counted from the mean clock arrival. The partition keeps
# the rest of the period for the register beside the pin.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Gradient input and tap write
# The top's port budget plus 150 ps for the crossing of one partition height on M6 and M7
# (a port buffer into about 115 um of wire).
set_input_delay {*}$core -max 550 [get_ports grad_*]
set_input_delay {*}$core -min 0 [get_ports grad_*]
set_output_delay {*}$core -max 600 [get_ports tap_*]
set_output_delay {*}$core -min 0 [get_ports tap_*]

# Spine registers one hop away
# Broadcast, pass control and the reset pipeline come from a register in the spine beside the
# column, and the spine registers ready. The top takes 40%.
set spine_inputs [get_ports {shared_* pass_* rst_n}]
set_input_delay {*}$core -max 400 $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs
set_output_delay {*}$core -max 400 [get_ports ready]
set_output_delay {*}$core -min 0 [get_ports ready]

# Drain
# The top adds the two drained words of a column before its column register, so it takes 60%.
set_output_delay {*}$core -max 600 [get_ports drain_*]
set_output_delay {*}$core -min 0 [get_ports drain_*]

# Settings and status
# Settings come from the register file in the west strip and block events go back to it, up
# to about 470 um away. The top takes 60%.
set_input_delay {*}$core -max 600 [get_ports cfg_*]
set_input_delay {*}$core -min 0 [get_ports cfg_*]
set_output_delay {*}$core -max 600 [get_ports status_*]
set_output_delay {*}$core -min 0 [get_ports status_*]

# Scan chains
# The top's 40% at its west pins plus 300 ps of wire across the die.
set_input_delay {*}$core -max 700 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 700 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
