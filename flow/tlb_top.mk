# SYNTHESIS
tlb_top.RTL_FILES = $(sort $(wildcard rtl/*.sv))
tlb_top.BLACKBOXES = tlb_bank tlb_resp
tlb_top.PARTITIONS = tlb_bank tlb_resp

# FLOORPLAN
# West to east: front end 73.818, then channel 8.10 and bank 48.168 four times, channel 8.10, the
# response 44.712 and a strip of 4.32 for the east ports and their buffers, 356.022 um in all (2.7:1);
# the partitions' 125.01 um and a north band of 5.94 um. Sign-off wants a buffer at every port that
# switches, also where a partition drives it, and the 1,607 east ports take 140 um2 of buffers, over
# half of the 2.16 um strip first planned.
tlb_top.DIE_AREA = 0 0 356.022 130.95
tlb_top.EAST_STRIP = 4.32
tlb_top.FRONT_END_WIDTH = 73.818
# The front end's registers and their next-state logic are fenced west of channel 0 during global
# placement, the registers that feed side-band station 1 within it in the middle band (the
# specification's Floorplan; flow/macros_tlb_top.tcl; run r12).
tlb_top.FRONT_END_FENCE = 1
# The stations' fences take the banks' middle band, where the lane side-band ends at the response
# (the bus plan; flow/macros_tlb_top.tcl, run r12).
tlb_top.STATION_BAND = 17.705 107.305
tlb_top.CHANNEL_WIDTH = 8.10
tlb_top.MACRO_HALO = 0.54
tlb_top.MIN_ROUTING_LAYER = M2
tlb_top.MAX_ROUTING_LAYER = M7
tlb_top.EXTRA_LEFS = $(BUILD)/tlb_bank/tlb_bank.lef $(BUILD)/tlb_resp/tlb_resp.lef
tlb_top.EXTRA_LIBS = $(BUILD)/tlb_bank/tlb_bank_SS.lib $(BUILD)/tlb_resp/tlb_resp_SS.lib

# PLACEMENT
# The top's long buses run over the banks on M6 and M7, so its wires are estimated as M6.
tlb_top.PLACE_DENSITY = 0.55
tlb_top.SIGNAL_WIRE_LAYER = M6
# With the front end fenced, single gcell edges inside it overflowed by a track on M4 or M7 in two of
# nine builds; global placement routes as it goes and swells the cells there (run r12).
tlb_top.PLACE_ROUTABILITY = 1

# SCAN
# The top's own chains: 0 to 7 on clk, 8 on pclk. Chains 9 to 19 run through the partitions.
tlb_top.SCAN_DOMAINS = clk 0 7 pclk 8 8
# Eight clock gates feed nine tenths of the top's flops: chains follow one gate's flops at a time.
tlb_top.SCAN_ORDER = gate

# CLOCK TREE
# The tree is built of BUFx8 and BUFx12 alone. With BUFx4 as well, the branches through BUFx4 slowed
# more from FF to SS than the rest: the levels' mean arrivals lay 15 ps apart at SS where they lay 8
# ps apart at FF, and the top's clock gates up to 13 ps apart at SS (run r9).
tlb_top.CTS_BUFFERS = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The tree is evened out against the data paths once built. Between the slot gates' branches the
# tree left 12 ps at SS, and with the derates the slots' paths into the next slot came out of the
# ECO round at +2 to +57 ps over eleven builds; evened out, the build that had come out at +11.0 ps
# came out at +46.8 ps, with 3,213 hold cells against 3,045 (run r12).
tlb_top.CTS_TREE_REPAIR = 1
# The top's ungated registers are few and lie in the front end and the north band: spare flops
# joined to the nearest ungated leaf after the tree were clocked up to 70 ps after the registers, and
# as sinks of the tree builder they made the evened-out tree overflow global routing in the front end
# (run r12). Spare flops farther than 10 um from an ungated register stay sinks.
tlb_top.SPARE_LEAF_REACH = 10
# The tree builder balances the partitions' clock pins to within its skew target, not their
# registers, and the ECO round can size tree buffers on the routed tree (CLOCK_RESIZES: each entry
# names the pin, the levels above it, the cell and fanout that the tree must show there, and the new
# cell). The banks' registers are clocked about 189 ps after their pins at SS and 112 ps at FF, the
# response's 158 and 95 ps after its pin (flat timing, run r12). Release 1.3's first build gave banks
# 0 and 1's BUFx8 leaf a BUFx4, which `make clock-whatif` put 9.0 ps later at their pins at SS; their
# registers came 12.5 ps later, and the levels' register means 13.8 ps apart at SS against the 10
# allowed (run rel13). The same layout without it kept them within 6.6 ps at SS and 8.8 ps at FF,
# with the same slack (build nr, run r12), so the top resizes none.
tlb_top.CLOCK_RESIZES =
# The hold margin is derived in the specification. The response is no longer clocked late: its
# outputs now carry their own minimum budget, so their hold is met inside it.
tlb_top.HOLD_MARGIN = 6
# Hold is repaired once, in the ECO round on the extracted routes. The tree's and the global routes'
# estimates put the wave register's clock 40 ps after the input ports' reference register at FF,
# where the extracted routes put it 33 ps after, and repair on them took 7,700 to 10,100 cells; on the
# extracted routes 3,200 cells cover the 2,800 ends that miss (run r9).
tlb_top.CTS_HOLD_REPAIR = 0
tlb_top.GRT_HOLD_REPAIR = 0
tlb_top.ECO_HOLD_REPAIR = 1
# Eight thousand paths at the west inputs and on scan links between clock branches need padding.
tlb_top.HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# ROUTING
# The buses cross the banks straight on M6, which needs little of the room that detailed routing
# keeps back elsewhere. The 139 tracks still over in the front end and the north band, on M2, M4 and
# M6, were over the held-back room only, with free tracks on every edge.
tlb_top.LAYER_ADJUSTMENTS = M2 0.10 M3 0.15 M4 0.10 M5 0.15 M6 0.10 M7 0.15
# Global routing used to end with a few edges of the north band one track over the held-back room (a
# tenth of each layer), and the check allowed ten such tracks (run r7). With hold repaired only in the
# ECO round and a tree of two buffer sizes, neither global route overflows (run r9), so no allowance
# is given.

# The repair after the first global route leaves the buses over the banks unbuffered (see the hook).
tlb_top.GRT_HOOK = tools/grt_top.tcl
# The routed top of run r7 met setup by 25.9 ps, on a path of the front end's slot logic, where r6
# had 40.5 ps; the ECO round took its setup back to 40 ps. With the spares in place the round's 40 ps
# left the raw reset's forcing of miss_valid, through the response, at +37.2 ps in sign-off (release
# 1.1: +50.7 ps at its worst path). Aimed at 50 ps it came to +46.2, at 55 ps to +52.3 (run r11).
# With the tree evened out the round stops short of its aim, on the slots' paths, and the aim sets
# how much area it spends on the way: at 45 ps it ended at 42.0 ps in the flow's extraction, +52.0
# ps in sign-off, with 7,704.6 um2 of cells; at 55 ps at 46.6, +52.6 ps, with 69.5 um2 more in the
# flow's count; at 65 ps at 32.6 ps (run r12).
tlb_top.ECO_SETUP_TARGET = 45

# EARLY SIGN-OFF
# The partitions have no views in sign-off's eyes yet, so the early check reads the netlist.
tlb_top.EARLY_INPUT = 1_synth.v
