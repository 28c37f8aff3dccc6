include = ["signoff/pue_carrier.limits.toml", "signoff/pue_carrier.common.toml"]
name = "pue_carrier-narrow"
design = "designs/pue_carrier.json"

[vars]
variant = "narrow"

[files]
synth = "build/pue_carrier/1_synth.v"
odb = "build/pue_carrier/narrow/8_final.odb"
gds = "build/pue_carrier/narrow/8_final.gds"

# NARROW OUTLINE
# The partition at 56%: 109.728 x 109.080 um (doc/spec.rst, Floorplan).
[[goal]]
figure = "die_area_um2"
max = 11970

# PINS AGAINST THE BASE REVISION
# Every pin stands on the north edge, which is 7.776 um shorter, so pins keep their order but
# not their x.
[frozen]
start = "build/pue_carrier/base/8_final.odb"
keep = ["ports", "pin_order"]
