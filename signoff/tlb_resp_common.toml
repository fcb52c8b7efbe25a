design = "designs/tlb_resp.json"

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

# A second bench of the top: a main reset with a miss request held at the port, not taken, at three
# points and reset widths (tb/tlb_reset_tb.sv). It runs beside the main bench in the bench, coverage
# and mutant checks.
[[extra_bench]]
top = "tlb_reset_tb"
files = ["rtl/tlb_sram.sv", "rtl/tlb_sync.sv", "rtl/tlb_reset_sync.sv", "rtl/tlb_bank.sv", "rtl/tlb_slot_stage.sv",
         "rtl/tlb_frontend.sv", "rtl/tlb_config.sv", "rtl/tlb_station.sv", "rtl/tlb_top.sv", "tb/tlb_reset_tb.sv"]
plusargs = ["+at=20 +hold=3", "+at=0 +hold=3", "+at=5 +hold=16"]
timescale = "1ns/1ps"

# Coverage exclusions, each with its reason
[[coverage.exclude]]
module = "tlb_pkg"
text = ["SIZE_64K: return 9'h00f;", "SIZE_2M: return 9'h1ff;", "default: return 9'h000;",
        "SIZE_64K: return {4'd0, vpn[VPN_BITS-1:4]};", "SIZE_2M: return {9'd0, vpn[VPN_BITS-1:9]};",
        "default: return vpn;", "4, 5: return SIZE_64K;", "6, 7: return SIZE_2M;", "default: return SIZE_4K;"]
reason = "package functions are inlined where they are called and their case arms are never credited there; every arm is taken, since the sizes, fills and vectors runs install and hit 4 KB, 64 KB and 2 MB pages and check the merged addresses"

[[coverage.exclude]]
module = "tlb_resp_queue"
text = ["default: state_next[i] = FREE;"]
reason = "the five entry states use five of the eight codes, and no input leads to another code"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# 4 KB pages are always enabled, and the four banks return the same fill marker in the same cycle,
# so the response reads the marker of port 0 alone.
[[allow]]
what = "unread_input"
names = ["cfg_size_en[0]", "res1_slot", "res2_slot", "res3_slot"]
reason = "4 KB pages are always enabled by the specification, and the banks' fill markers are equal, so port 0's serves"
