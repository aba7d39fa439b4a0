include = "signoff/llc_bank.limits.toml"
design = "designs/llc_bank.json"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[files]
synth = "build/llc_bank/1_synth.v"
odb = "build/llc_bank/12_final.odb"
gds = "build/llc_bank/12_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_bank.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

[[timing.port]]
name = ["cmd_*", "inj_arm", "inj_parity", "inj_bit*", "rst"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["wb_*"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["rd_*"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["dl_*"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["gate_done", "squash", "rb_*", "err_*", "inj_used"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
