include = "signoff/tlb_resp.limits.toml"
design = "designs/tlb_resp.json"

[files]
synth = "build/tlb_resp/1_synth.v"
def = "build/tlb_resp/6_final.def"
gds = "build/tlb_resp/6_final.gds"

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/tlb_resp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlb_resp.sdc"]

# Port budgets: a one-cycle top bus takes about 300 ps of wire, which leaves 400 ps at each end.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Derived from the placed top: bank results and the fill broadcast cross the banks, and the east
# ports carry the top's own budgets and its wires to the edge.
[[timing.port]]
name = "res*_*"
input_ns = [0.0, 0.500]

[[timing.port]]
name = "bfill_*"
output_ns = [0.0, 0.662]

[[timing.port]]
name = "slot_req"
output_ns = [0.0, 0.500]

[[timing.port]]
name = "rsp_*"
output_ns = [0.0, 0.480]

[[timing.port]]
name = "miss_*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "fill_*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.480]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
