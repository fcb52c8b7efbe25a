include = "signoff/tlb_top.limits.toml"
design = "designs/tlb_top.json"

[files]
synth = "build/tlb_top/1_synth.v"
def = "build/tlb_top/6_final.def"
gds = "build/tlb_top/6_final.gds"

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/tlb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlb_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
