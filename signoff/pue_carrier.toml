include = ["signoff/pue_carrier.limits.toml", "signoff/pue_carrier.common.toml"]
name = "pue_carrier-$variant"
design = "designs/pue_carrier.json"

[vars]
variant = "base"

[files]
synth = "build/pue_carrier/1_synth.v"
odb = "build/pue_carrier/$variant/8_final.odb"
gds = "build/pue_carrier/$variant/8_final.gds"

