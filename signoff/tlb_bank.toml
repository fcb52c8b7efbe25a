include = ["signoff/tlb_bank.limits.toml", "signoff/tlb_bank_power.toml"]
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

# 4 KB pages are always enabled, so the bank never reads bit 0 of the enables; the top drives it 1.
[[allow]]
what = "unread_input"
names = ["cfg_size_en[0]"]
reason = "4 KB pages are always enabled by the specification, so the bank has no use for the bit"

# Coverage exclusions, each with its reason
[[coverage.exclude]]
module = "tlb_pkg"
text = ["SIZE_64K: return 9'h00f;", "SIZE_2M: return 9'h1ff;", "default: return 9'h000;",
        "SIZE_64K: return {4'd0, vpn[VPN_BITS-1:4]};", "SIZE_2M: return {9'd0, vpn[VPN_BITS-1:9]};",
        "default: return vpn;", "4, 5: return SIZE_64K;", "6, 7: return SIZE_2M;", "default: return SIZE_4K;"]
reason = "package functions are inlined where they are called and their case arms are never credited there; every arm is taken, since the sizes, fills and vectors runs install and hit 4 KB, 64 KB and 2 MB pages and check the merged addresses"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
