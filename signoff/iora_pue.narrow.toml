include = ["signoff/iora_pue.limits.toml", "signoff/iora_pue.common.toml"]
name = "iora_pue-narrow"
design = "designs/iora_pue.json"
related_clocks = [["clk", "axi_clk"]]

[vars]
variant = "narrow"

[files]
synth = "build/iora_pue/1_synth.v"
odb = "build/iora_pue/narrow/8_final.odb"
gds = "build/iora_pue/narrow/8_final.gds"

# NARROW OUTLINE
# The die that 55% gives: 466.290 x 227.340 um (doc/spec.rst, Floorplan).
[[goal]]
figure = "die_area_um2"
max = 106010

# PINS AGAINST THE BASE REVISION
# The east edge moves 46.1 um west, so the monitor pins on it keep their order and height but
# not their x. Their heights are compared by scripts/pin_compare.py (make pin-compare).
[frozen]
start = "build/iora_pue/base/8_final.odb"
keep = ["ports", "pin_order", "pins"]
except = ["mon_data*", "mon_first", "mon_valid"]
reason = "the east pins follow the narrow die's east edge, which lies 46.1 um further west"
