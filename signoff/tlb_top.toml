include = ["signoff/tlb_top.limits.toml", "signoff/tlb_top_power.toml"]
design = "designs/tlb_top.json"
# A top of 113,000 cells: every tool gets three times its time-out.
patience = 3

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

# Scan ports are timed in both modes, with the partitions' budget.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Clocks and resets: drivers and loads only.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# In shift mode every port keeps the tightest functional budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "tlb_bank"
lef = "build/tlb_bank/tlb_bank.lef"
gds = "build/tlb_bank/6_final.gds"
lib = { slow = "build/tlb_bank/tlb_bank_SS.lib", typical = "build/tlb_bank/tlb_bank_TT.lib", fast = "build/tlb_bank/tlb_bank_FF.lib" }

[[macro]]
name = "tlb_resp"
lef = "build/tlb_resp/tlb_resp.lef"
gds = "build/tlb_resp/6_final.gds"
lib = { slow = "build/tlb_resp/tlb_resp_SS.lib", typical = "build/tlb_resp/tlb_resp_TT.lib", fast = "build/tlb_resp/tlb_resp_FF.lib" }

# A second bench of the top: a main reset with a miss request held at the port, not taken, at three
# points and reset widths (tb/tlb_reset_tb.sv). It runs beside the main bench in the bench, coverage
# and mutant checks.
[[extra_bench]]
top = "tlb_reset_tb"
files = ["tb/tlb_reset_tb.sv"]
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

# APB addresses are byte addresses of word registers, and an access starts on its setup phase.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the registers are words, so address bits 1:0 are ignored, and an access starts when apb_psel rises and completes after its wait states, so the access phase marker adds nothing"

# CROSSINGS
# The APB handshake and the main domain's running state cross as levels through two-flop
# synchronizers (the specification, Configuration).
[[crossing]]
scheme = "synchroniser"
from = ["u_config.request", "u_config.ack", "u_config.refuse", "u_main_reset_sync.fourth"]
reason = "levels of the APB handshake, and the main domain's running state, each through a two-flop synchronizer"

# Address, data and read data are held by the sending side from the request until the handshake
# ends, and taken by the other side only once the synchronized request or acknowledge arrives.
[[crossing]]
scheme = "qualified"
from = ["u_config.hold_register", "u_config.hold_write", "u_config.hold_wdata", "u_config.read_data"]
reason = "held stable by the sending side for the whole handshake and taken on the synchronized request or acknowledge"

# The APB ready flop clears at once on the raw preset_n, so that no transfer completes while the APB
# side is in reset; it is set again only by an access after the release (the specification, Resets).
[[crossing]]
scheme = "other"
from = ["preset_n"]
to = ["u_config.ready"]
modes = ["func"]
reason = "asynchronous clear of the ready flop, which only a new access sets after the synchronized release"

[[crossing]]
scheme = "reset"
from = ["preset_n", "rst_n"]
modes = ["func"]
reason = "each reset asserts at once and is released through its own synchronizer"
