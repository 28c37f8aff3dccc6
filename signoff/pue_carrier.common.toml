[[mode]]
name = "func"
sdc = ["flow/constraints/pue_carrier.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pue_carrier.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# PORT BUDGETS
# The share of the top at each pin, derived in flow/constraints/budgets.rst.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "grad_*"
input_ns = [0.0, 0.55]

[[timing.port]]
name = "tap_*"
output_ns = [0.0, 0.6]

[[timing.port]]
name = "shared_*"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "pass_*"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "ready"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "drain_*"
output_ns = [0.0, 0.6]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "status_*"
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.3]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location in the physical flow"
