include = ["signoff/llc_data.common.toml"]
design = "designs/llc_data.json"

[files]
synth = "build/llc_data/1_synth.v"
odb = "build/llc_data/12_final.odb"
gds = "build/llc_data/12_final.gds"
