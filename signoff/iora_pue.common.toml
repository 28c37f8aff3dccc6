[[mode]]
name = "func"
sdc = ["flow/constraints/iora_pue.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/iora_pue.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# The top is laid out with the partition's abstract whose M5 obstruction is cut to the pin
# band, and blocks the rest of M5 over each partition itself (flow/bin/partition-lef), so that
# abstract is the one the layout was made with.
[[macro]]
name = "pue_carrier"
lef = "build/iora_pue/$variant/partition/pue_carrier.lef"
gds = "build/pue_carrier/$variant/8_final.gds"
lib = { slow = "build/pue_carrier/$variant/views/pue_carrier_ss.lib", typical = "build/pue_carrier/$variant/views/pue_carrier_tt.lib", fast = "build/pue_carrier/$variant/views/pue_carrier_ff.lib" }

# PORT BUDGETS BEYOND THE LIMITS
# Chains 0 to 34 run on clk and chain 35 on axi_clk, each with 40% of its period outside, but
# the core chains' inputs have 30%, since the chains run across the die into the partitions.
[[timing.port]]
name = "scan_in[35]"
modes = ["func"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = "scan_out[35]"
modes = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Functional ports keep their budgets in shift mode.
[[timing.port]]
name = "grad_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "tap_*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "mon_*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
to = ["*reset*sync*"]
modes = ["func"]
reason = "each reset pin reaches only its two-flop synchronizers: rst_n the clear pins of both flops of u_core_reset_sync on clk and the D input of the first flop of u_core_reset_axi_sync on axi_clk, axi_rst_n the D input of the first flop of u_axi_reset_sync on axi_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
to = ["*reset*sync*"]
modes = ["shift"]
reason = "synchronizer flops are kept off the chains and no reset is bypassed for test, so shift keeps the functional structure"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location in the physical flow"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0 (doc/interface.rst)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no writable field lies above bit 19 (doc/interface.rst, Register map), so write data bits 31 to 20 and the strobe of byte 3 are not stored"
