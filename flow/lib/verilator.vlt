`verilator_config

// The kit's cell models are read as they ship, so their warnings are not ours.
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
lint_off -rule SPECIFYIGN -file "*/platforms/asap7/verilog/stdcell/*"
