include = ["signoff/tlb_resp.limits.toml", "signoff/tlb_resp_power.toml", "signoff/tlb_resp_common.toml"]

# The released response is release 1.3.1's layout with eco/tlb_resp_size_en.patch, against the
# present RTL's synthesis (see the release's layout in flow/release.mk).
[files]
synth = "build/tlb_resp/1_synth.v"
def = "build/tlb_resp/6_final.def"
gds = "build/tlb_resp/6_final.gds"

[frozen]
start = "build/tlb_resp/released/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "outline", "ports"]
reason = "metal-only: two spare flops, two spare buffers and two spare inverters take over the candidate logic's size enable inputs, and only the nets whose pins changed are routed again, on M2 to M6, since the enable nets run on M5 and M6; every cell stays where it was, the spare flops on the clock tree and their scan chains"
