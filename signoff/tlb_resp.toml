include = ["signoff/tlb_resp.limits.toml", "signoff/tlb_resp_power.toml", "signoff/tlb_resp_common.toml"]

[files]
synth = "build/tlb_resp/1_synth.v"
def = "build/tlb_resp/6_final.def"
gds = "build/tlb_resp/6_final.gds"
