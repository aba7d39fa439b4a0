include = ["signoff/llc_data.common.toml", "signoff/llc_data_eco.crossings.toml"]
design = "designs/llc_data_eco.json"

[files]
synth = "build/llc_data_eco/1_synth.v"
odb = "build/llc_data_eco/12_final.odb"
gds = "build/llc_data_eco/12_final.gds"

# release 1.1 changes the error log on the routed v1.0 top
[frozen]
start = "build/llc_data/12_final.odb"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]

# the ECO's own limits on its size
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600
