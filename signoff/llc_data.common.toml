include = ["signoff/llc_data.limits.toml", "signoff/llc_data.bumps.toml", "signoff/llc_data.crossings.toml"]

# the top's die is 5.6 times the bank's, and its layout checks take that
# much longer (78 minutes at -j 10 for the first complete run)
patience = 4

[vars]
bank_views = "build/llc_bank/views"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/llc_data.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_data.shift.sdc"]

[[macro]]
name = "llc_bank"
lef = "$bank_views/llc_bank.lef"
gds = "$bank_views/llc_bank.gds"
lib = { slow = "$bank_views/llc_bank_SS.lib", typical = "$bank_views/llc_bank_TT.lib", fast = "$bank_views/llc_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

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


# shift mode keeps the functional budgets of the data ports, which the scan
# clock's 10 ns covers many times over
[[timing.port]]
name = ["req_*"]
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["wr_*", "rd_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["mesh_*"]
modes = ["shift"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
