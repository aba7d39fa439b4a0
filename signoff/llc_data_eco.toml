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
except = [
    # the 25 registers that the ECO adds (new clock tree sinks)
    "u_regs.u_counters.overflow$_SDFFE_PN0P_",
    "u_regs.snapshot[94]$_DFFE_PP_",
    "u_regs.u_registers.u_clear_sync.d$_SDFFE_PN0P_",
    "u_regs.u_counters.u_clear_sync.stage1$_DFF_P_",
    "u_regs.u_counters.u_clear_sync.q$_DFF_P_",
    "u_regs.clear_value[0]$_DFFE_PP_",
    "u_regs.clear_value[1]$_DFFE_PP_",
    "u_regs.clear_value[2]$_DFFE_PP_",
    "u_regs.clear_value[3]$_DFFE_PP_",
    "u_regs.clear_value[4]$_DFFE_PP_",
    "u_regs.clear_value[5]$_DFFE_PP_",
    "u_regs.clear_value[6]$_DFFE_PP_",
    "u_regs.clear_value[7]$_DFFE_PP_",
    "u_regs.clear_value[8]$_DFFE_PP_",
    "u_regs.clear_value[9]$_DFFE_PP_",
    "u_regs.clear_value[10]$_DFFE_PP_",
    "u_regs.clear_value[11]$_DFFE_PP_",
    "u_regs.clear_value[12]$_DFFE_PP_",
    "u_regs.clear_value[13]$_DFFE_PP_",
    "u_regs.clear_value[14]$_DFFE_PP_",
    "u_regs.clear_value[15]$_DFFE_PP_",
    "u_regs.u_counters.u_clear_sync.d$_SDFFE_PN0P_",
    "u_regs.u_registers.u_clear_sync.stage1$_DFF_P_",
    "u_regs.u_registers.u_clear_sync.q$_DFF_P_",
    "u_regs.u_registers.shadow[94]$_SDFFE_PP0P_",
    # the v1.0 log select, removed (build/llc_data_eco/reports/eco_log_removed.txt)
    "_33112_", "_33113_", "_33114_", "_33116_", "_33120_", "_33122_",
    "_33124_", "_33127_", "_33128_", "_33129_", "_33130_", "_33132_",
    "_33133_", "_33136_", "_33137_", "_33138_", "_33139_", "_33141_",
    "_33142_", "_33143_", "_33144_", "_33145_", "_33146_", "_33147_",
    "_33148_", "_33149_", "_33150_", "_33151_", "_33152_", "_33154_",
    "_33155_", "_33156_", "_33157_", "_33158_", "_33159_", "_33160_",
    "_33161_", "_33162_", "_33163_", "_33164_", "_33165_", "_33166_",
    "_33167_", "_33168_", "_33169_", "_33170_", "_33171_", "_33172_",
    "_33173_", "_33174_", "_33175_", "_33176_", "_33177_", "_33178_",
    "_33179_", "_33180_", "_33181_", "_33182_", "_33183_", "_33184_",
    "_33185_", "_33186_", "_33187_", "_33188_", "_33189_", "_33190_",
    "_33191_", "_33192_", "_33193_", "_33194_", "_33195_", "_33196_",
    "_33197_", "_33198_", "_33199_", "_33200_", "_33201_", "_39628_",
    "place12492", "place12493", "place12494", "place12495", "place12496", "place12497",
    "place13031", "place13032", "place13240", "place13241", "place13242", "place13243",
    "place13244", "place13897", "place13898", "place13899", "place14227", "place14228",
    "place14229", "place14232", "place14233",
]
reason = "Release 1.1 changes the error log's function (Interface chapter, section Error log): the ECO adds 25 registers on existing clock leaves and removes the 99 cells of the v1.0 log select. Every other start cell keeps its place."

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
