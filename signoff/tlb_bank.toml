include = "signoff/tlb_bank.limits.toml"
design = "designs/tlb_bank.json"

[files]
synth = "build/tlb_bank/1_synth.v"
def = "build/tlb_bank/6_final.def"
gds = "build/tlb_bank/6_final.gds"

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/tlb_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlb_bank.sdc"]

# Port budgets: a one-cycle top bus takes about 300 ps of wire, which leaves 400 ps at each end.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Derived from the placed top: results and the fill broadcast cross the banks.
[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.612]

[[timing.port]]
name = "bfill_*"
input_ns = [0.0, 0.500]

[[timing.port]]
name = "lkp_*"
input_ns = [0.0, 0.550]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.550]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
