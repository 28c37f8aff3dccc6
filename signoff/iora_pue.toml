include = ["signoff/iora_pue.limits.toml", "signoff/iora_pue.common.toml"]
name = "iora_pue-$variant"
design = "designs/iora_pue.json"
related_clocks = [["clk", "axi_clk"]]

[vars]
variant = "base"

[files]
synth = "build/iora_pue/1_synth.v"
odb = "build/iora_pue/$variant/8_final.odb"
gds = "build/iora_pue/$variant/8_final.gds"

