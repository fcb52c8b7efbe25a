include = ["signoff/tlb_resp.limits.toml", "signoff/tlb_resp_power.toml", "signoff/tlb_resp_common.toml"]

# The response with eco/tlb_resp_trial.patch, from the same RTL and synthesis.
[files]
synth = "build/tlb_resp/1_synth.v"
def = "build/tlb_resp_trial/6_final.def"
gds = "build/tlb_resp_trial/6_final.gds"

[frozen]
start = "build/tlb_resp/6_final.def"
keep = ["base_layers", "pins", "outline", "ports"]
layers = ["V4", "M5", "V5", "M6"]
reason = "metal-only: spares take over gates, and only the nets whose pins changed are routed again, on M2 to M4, so M1 to M4 and V1 to V3 may change (M1 and V1 only where the new vias land on cell pins); the layers listed, which carry the supply straps and the long routes, stay as released"
