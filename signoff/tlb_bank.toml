include = "signoff/tlb_bank.limits.toml"
design = "designs/tlb_bank.json"

[files]
synth = "build/tlb_bank/1_synth.v"
def = "build/tlb_bank/6_final.def"
gds = "build/tlb_bank/6_final.gds"

# The top's M8 rows, 10 um apart for each net, land on the bank's M5 straps: each crossing is a
# feed point.
[power]
sources.VDD = [
    ["M5", 1.632, 7.000], ["M5", 4.512, 7.000], ["M5", 7.392, 7.000], ["M5", 10.272, 7.000],
    ["M5", 13.152, 7.000], ["M5", 16.032, 7.000], ["M5", 18.912, 7.000], ["M5", 21.792, 7.000],
    ["M5", 24.672, 7.000], ["M5", 27.552, 7.000], ["M5", 30.432, 7.000], ["M5", 33.312, 7.000],
    ["M5", 36.192, 7.000], ["M5", 39.072, 7.000], ["M5", 41.952, 7.000], ["M5", 44.832, 7.000],
    ["M5", 47.712, 7.000], ["M5", 1.632, 17.000], ["M5", 4.512, 17.000], ["M5", 7.392, 17.000],
    ["M5", 10.272, 17.000], ["M5", 13.152, 17.000], ["M5", 16.032, 17.000], ["M5", 18.912, 17.000],
    ["M5", 21.792, 17.000], ["M5", 24.672, 17.000], ["M5", 27.552, 17.000], ["M5", 30.432, 17.000],
    ["M5", 33.312, 17.000], ["M5", 36.192, 17.000], ["M5", 39.072, 17.000], ["M5", 41.952, 17.000],
    ["M5", 44.832, 17.000], ["M5", 47.712, 17.000], ["M5", 1.632, 27.000], ["M5", 4.512, 27.000],
    ["M5", 7.392, 27.000], ["M5", 10.272, 27.000], ["M5", 13.152, 27.000], ["M5", 16.032, 27.000],
    ["M5", 18.912, 27.000], ["M5", 21.792, 27.000], ["M5", 24.672, 27.000], ["M5", 27.552, 27.000],
    ["M5", 30.432, 27.000], ["M5", 33.312, 27.000], ["M5", 36.192, 27.000], ["M5", 39.072, 27.000],
    ["M5", 41.952, 27.000], ["M5", 44.832, 27.000], ["M5", 47.712, 27.000], ["M5", 1.632, 37.000],
    ["M5", 4.512, 37.000], ["M5", 7.392, 37.000], ["M5", 10.272, 37.000], ["M5", 13.152, 37.000],
    ["M5", 16.032, 37.000], ["M5", 18.912, 37.000], ["M5", 21.792, 37.000], ["M5", 24.672, 37.000],
    ["M5", 27.552, 37.000], ["M5", 30.432, 37.000], ["M5", 33.312, 37.000], ["M5", 36.192, 37.000],
    ["M5", 39.072, 37.000], ["M5", 41.952, 37.000], ["M5", 44.832, 37.000], ["M5", 47.712, 37.000],
    ["M5", 1.632, 47.000], ["M5", 4.512, 47.000], ["M5", 7.392, 47.000], ["M5", 10.272, 47.000],
    ["M5", 13.152, 47.000], ["M5", 16.032, 47.000], ["M5", 18.912, 47.000], ["M5", 21.792, 47.000],
    ["M5", 24.672, 47.000], ["M5", 27.552, 47.000], ["M5", 30.432, 47.000], ["M5", 33.312, 47.000],
    ["M5", 36.192, 47.000], ["M5", 39.072, 47.000], ["M5", 41.952, 47.000], ["M5", 44.832, 47.000],
    ["M5", 47.712, 47.000], ["M5", 1.632, 57.000], ["M5", 4.512, 57.000], ["M5", 7.392, 57.000],
    ["M5", 10.272, 57.000], ["M5", 13.152, 57.000], ["M5", 16.032, 57.000], ["M5", 18.912, 57.000],
    ["M5", 21.792, 57.000], ["M5", 24.672, 57.000], ["M5", 27.552, 57.000], ["M5", 30.432, 57.000],
    ["M5", 33.312, 57.000], ["M5", 36.192, 57.000], ["M5", 39.072, 57.000], ["M5", 41.952, 57.000],
    ["M5", 44.832, 57.000], ["M5", 47.712, 57.000], ["M5", 1.632, 67.000], ["M5", 4.512, 67.000],
    ["M5", 7.392, 67.000], ["M5", 10.272, 67.000], ["M5", 13.152, 67.000], ["M5", 16.032, 67.000],
    ["M5", 18.912, 67.000], ["M5", 21.792, 67.000], ["M5", 24.672, 67.000], ["M5", 27.552, 67.000],
    ["M5", 30.432, 67.000], ["M5", 33.312, 67.000], ["M5", 36.192, 67.000], ["M5", 39.072, 67.000],
    ["M5", 41.952, 67.000], ["M5", 44.832, 67.000], ["M5", 47.712, 67.000], ["M5", 1.632, 77.000],
    ["M5", 4.512, 77.000], ["M5", 7.392, 77.000], ["M5", 10.272, 77.000], ["M5", 13.152, 77.000],
    ["M5", 16.032, 77.000], ["M5", 18.912, 77.000], ["M5", 21.792, 77.000], ["M5", 24.672, 77.000],
    ["M5", 27.552, 77.000], ["M5", 30.432, 77.000], ["M5", 33.312, 77.000], ["M5", 36.192, 77.000],
    ["M5", 39.072, 77.000], ["M5", 41.952, 77.000], ["M5", 44.832, 77.000], ["M5", 47.712, 77.000],
    ["M5", 1.632, 87.000], ["M5", 4.512, 87.000], ["M5", 7.392, 87.000], ["M5", 10.272, 87.000],
    ["M5", 13.152, 87.000], ["M5", 16.032, 87.000], ["M5", 18.912, 87.000], ["M5", 21.792, 87.000],
    ["M5", 24.672, 87.000], ["M5", 27.552, 87.000], ["M5", 30.432, 87.000], ["M5", 33.312, 87.000],
    ["M5", 36.192, 87.000], ["M5", 39.072, 87.000], ["M5", 41.952, 87.000], ["M5", 44.832, 87.000],
    ["M5", 47.712, 87.000], ["M5", 1.632, 97.000], ["M5", 4.512, 97.000], ["M5", 7.392, 97.000],
    ["M5", 10.272, 97.000], ["M5", 13.152, 97.000], ["M5", 16.032, 97.000], ["M5", 18.912, 97.000],
    ["M5", 21.792, 97.000], ["M5", 24.672, 97.000], ["M5", 27.552, 97.000], ["M5", 30.432, 97.000],
    ["M5", 33.312, 97.000], ["M5", 36.192, 97.000], ["M5", 39.072, 97.000], ["M5", 41.952, 97.000],
    ["M5", 44.832, 97.000], ["M5", 47.712, 97.000], ["M5", 1.632, 107.000], ["M5", 4.512, 107.000],
    ["M5", 7.392, 107.000], ["M5", 10.272, 107.000], ["M5", 13.152, 107.000], ["M5", 16.032, 107.000],
    ["M5", 18.912, 107.000], ["M5", 21.792, 107.000], ["M5", 24.672, 107.000], ["M5", 27.552, 107.000],
    ["M5", 30.432, 107.000], ["M5", 33.312, 107.000], ["M5", 36.192, 107.000], ["M5", 39.072, 107.000],
    ["M5", 41.952, 107.000], ["M5", 44.832, 107.000], ["M5", 47.712, 107.000], ["M5", 1.632, 117.000],
    ["M5", 4.512, 117.000], ["M5", 7.392, 117.000], ["M5", 10.272, 117.000], ["M5", 13.152, 117.000],
    ["M5", 16.032, 117.000], ["M5", 18.912, 117.000], ["M5", 21.792, 117.000], ["M5", 24.672, 117.000],
    ["M5", 27.552, 117.000], ["M5", 30.432, 117.000], ["M5", 33.312, 117.000], ["M5", 36.192, 117.000],
    ["M5", 39.072, 117.000], ["M5", 41.952, 117.000], ["M5", 44.832, 117.000], ["M5", 47.712, 117.000],
]
sources.VSS = [
    ["M5", 1.440, 2.000], ["M5", 4.320, 2.000], ["M5", 7.200, 2.000], ["M5", 10.080, 2.000],
    ["M5", 12.960, 2.000], ["M5", 15.840, 2.000], ["M5", 18.720, 2.000], ["M5", 21.600, 2.000],
    ["M5", 24.480, 2.000], ["M5", 27.360, 2.000], ["M5", 30.240, 2.000], ["M5", 33.120, 2.000],
    ["M5", 36.000, 2.000], ["M5", 38.880, 2.000], ["M5", 41.760, 2.000], ["M5", 44.640, 2.000],
    ["M5", 47.520, 2.000], ["M5", 1.440, 12.000], ["M5", 4.320, 12.000], ["M5", 7.200, 12.000],
    ["M5", 10.080, 12.000], ["M5", 12.960, 12.000], ["M5", 15.840, 12.000], ["M5", 18.720, 12.000],
    ["M5", 21.600, 12.000], ["M5", 24.480, 12.000], ["M5", 27.360, 12.000], ["M5", 30.240, 12.000],
    ["M5", 33.120, 12.000], ["M5", 36.000, 12.000], ["M5", 38.880, 12.000], ["M5", 41.760, 12.000],
    ["M5", 44.640, 12.000], ["M5", 47.520, 12.000], ["M5", 1.440, 22.000], ["M5", 4.320, 22.000],
    ["M5", 7.200, 22.000], ["M5", 10.080, 22.000], ["M5", 12.960, 22.000], ["M5", 15.840, 22.000],
    ["M5", 18.720, 22.000], ["M5", 21.600, 22.000], ["M5", 24.480, 22.000], ["M5", 27.360, 22.000],
    ["M5", 30.240, 22.000], ["M5", 33.120, 22.000], ["M5", 36.000, 22.000], ["M5", 38.880, 22.000],
    ["M5", 41.760, 22.000], ["M5", 44.640, 22.000], ["M5", 47.520, 22.000], ["M5", 1.440, 32.000],
    ["M5", 4.320, 32.000], ["M5", 7.200, 32.000], ["M5", 10.080, 32.000], ["M5", 12.960, 32.000],
    ["M5", 15.840, 32.000], ["M5", 18.720, 32.000], ["M5", 21.600, 32.000], ["M5", 24.480, 32.000],
    ["M5", 27.360, 32.000], ["M5", 30.240, 32.000], ["M5", 33.120, 32.000], ["M5", 36.000, 32.000],
    ["M5", 38.880, 32.000], ["M5", 41.760, 32.000], ["M5", 44.640, 32.000], ["M5", 47.520, 32.000],
    ["M5", 1.440, 42.000], ["M5", 4.320, 42.000], ["M5", 7.200, 42.000], ["M5", 10.080, 42.000],
    ["M5", 12.960, 42.000], ["M5", 15.840, 42.000], ["M5", 18.720, 42.000], ["M5", 21.600, 42.000],
    ["M5", 24.480, 42.000], ["M5", 27.360, 42.000], ["M5", 30.240, 42.000], ["M5", 33.120, 42.000],
    ["M5", 36.000, 42.000], ["M5", 38.880, 42.000], ["M5", 41.760, 42.000], ["M5", 44.640, 42.000],
    ["M5", 47.520, 42.000], ["M5", 1.440, 52.000], ["M5", 4.320, 52.000], ["M5", 7.200, 52.000],
    ["M5", 10.080, 52.000], ["M5", 12.960, 52.000], ["M5", 15.840, 52.000], ["M5", 18.720, 52.000],
    ["M5", 21.600, 52.000], ["M5", 24.480, 52.000], ["M5", 27.360, 52.000], ["M5", 30.240, 52.000],
    ["M5", 33.120, 52.000], ["M5", 36.000, 52.000], ["M5", 38.880, 52.000], ["M5", 41.760, 52.000],
    ["M5", 44.640, 52.000], ["M5", 47.520, 52.000], ["M5", 1.440, 62.000], ["M5", 4.320, 62.000],
    ["M5", 7.200, 62.000], ["M5", 10.080, 62.000], ["M5", 12.960, 62.000], ["M5", 15.840, 62.000],
    ["M5", 18.720, 62.000], ["M5", 21.600, 62.000], ["M5", 24.480, 62.000], ["M5", 27.360, 62.000],
    ["M5", 30.240, 62.000], ["M5", 33.120, 62.000], ["M5", 36.000, 62.000], ["M5", 38.880, 62.000],
    ["M5", 41.760, 62.000], ["M5", 44.640, 62.000], ["M5", 47.520, 62.000], ["M5", 1.440, 72.000],
    ["M5", 4.320, 72.000], ["M5", 7.200, 72.000], ["M5", 10.080, 72.000], ["M5", 12.960, 72.000],
    ["M5", 15.840, 72.000], ["M5", 18.720, 72.000], ["M5", 21.600, 72.000], ["M5", 24.480, 72.000],
    ["M5", 27.360, 72.000], ["M5", 30.240, 72.000], ["M5", 33.120, 72.000], ["M5", 36.000, 72.000],
    ["M5", 38.880, 72.000], ["M5", 41.760, 72.000], ["M5", 44.640, 72.000], ["M5", 47.520, 72.000],
    ["M5", 1.440, 82.000], ["M5", 4.320, 82.000], ["M5", 7.200, 82.000], ["M5", 10.080, 82.000],
    ["M5", 12.960, 82.000], ["M5", 15.840, 82.000], ["M5", 18.720, 82.000], ["M5", 21.600, 82.000],
    ["M5", 24.480, 82.000], ["M5", 27.360, 82.000], ["M5", 30.240, 82.000], ["M5", 33.120, 82.000],
    ["M5", 36.000, 82.000], ["M5", 38.880, 82.000], ["M5", 41.760, 82.000], ["M5", 44.640, 82.000],
    ["M5", 47.520, 82.000], ["M5", 1.440, 92.000], ["M5", 4.320, 92.000], ["M5", 7.200, 92.000],
    ["M5", 10.080, 92.000], ["M5", 12.960, 92.000], ["M5", 15.840, 92.000], ["M5", 18.720, 92.000],
    ["M5", 21.600, 92.000], ["M5", 24.480, 92.000], ["M5", 27.360, 92.000], ["M5", 30.240, 92.000],
    ["M5", 33.120, 92.000], ["M5", 36.000, 92.000], ["M5", 38.880, 92.000], ["M5", 41.760, 92.000],
    ["M5", 44.640, 92.000], ["M5", 47.520, 92.000], ["M5", 1.440, 102.000], ["M5", 4.320, 102.000],
    ["M5", 7.200, 102.000], ["M5", 10.080, 102.000], ["M5", 12.960, 102.000], ["M5", 15.840, 102.000],
    ["M5", 18.720, 102.000], ["M5", 21.600, 102.000], ["M5", 24.480, 102.000], ["M5", 27.360, 102.000],
    ["M5", 30.240, 102.000], ["M5", 33.120, 102.000], ["M5", 36.000, 102.000], ["M5", 38.880, 102.000],
    ["M5", 41.760, 102.000], ["M5", 44.640, 102.000], ["M5", 47.520, 102.000], ["M5", 1.440, 112.000],
    ["M5", 4.320, 112.000], ["M5", 7.200, 112.000], ["M5", 10.080, 112.000], ["M5", 12.960, 112.000],
    ["M5", 15.840, 112.000], ["M5", 18.720, 112.000], ["M5", 21.600, 112.000], ["M5", 24.480, 112.000],
    ["M5", 27.360, 112.000], ["M5", 30.240, 112.000], ["M5", 33.120, 112.000], ["M5", 36.000, 112.000],
    ["M5", 38.880, 112.000], ["M5", 41.760, 112.000], ["M5", 44.640, 112.000], ["M5", 47.520, 112.000],
    ["M5", 1.440, 122.000], ["M5", 4.320, 122.000], ["M5", 7.200, 122.000], ["M5", 10.080, 122.000],
    ["M5", 12.960, 122.000], ["M5", 15.840, 122.000], ["M5", 18.720, 122.000], ["M5", 21.600, 122.000],
    ["M5", 24.480, 122.000], ["M5", 27.360, 122.000], ["M5", 30.240, 122.000], ["M5", 33.120, 122.000],
    ["M5", 36.000, 122.000], ["M5", 38.880, 122.000], ["M5", 41.760, 122.000], ["M5", 44.640, 122.000],
    ["M5", 47.520, 122.000],
]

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
