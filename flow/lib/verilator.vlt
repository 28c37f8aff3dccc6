`verilator_config

// The kit's cell models are read as they ship, so their warnings are not ours.
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
lint_off -rule SPECIFYIGN -file "*/platforms/asap7/verilog/stdcell/*"

// rst_n clears the core's synchronizer at once, and the AXI slave's copy samples it at axi_clk
// edges, so that the slave's ready outputs only change at an edge.
lint_off -rule SYNCASYNCNET -file "*rtl/iora_pue.sv" -match "*'rst_n'*"
