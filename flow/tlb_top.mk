# SYNTHESIS
tlb_top.RTL_FILES = $(sort $(wildcard rtl/*.sv))
tlb_top.BLACKBOXES = tlb_bank tlb_resp
tlb_top.PARTITIONS = tlb_bank tlb_resp

# FLOORPLAN
# West to east: front end 73.818, then channel 8.10 and bank 48.168 four times, channel 8.10, the
# response 44.712 and a strip of 2.16 for the east pins, 353.862 um in all (2.7:1); the partitions'
# 125.01 um and a north band of 5.94 um.
tlb_top.DIE_AREA = 0 0 353.862 130.95
tlb_top.EAST_STRIP = 2.16
tlb_top.FRONT_END_WIDTH = 73.818
tlb_top.CHANNEL_WIDTH = 8.10
tlb_top.MACRO_HALO = 0.54
tlb_top.MIN_ROUTING_LAYER = M2
tlb_top.MAX_ROUTING_LAYER = M7
tlb_top.EXTRA_LEFS = $(BUILD)/tlb_bank/tlb_bank.lef $(BUILD)/tlb_resp/tlb_resp.lef
tlb_top.EXTRA_LIBS = $(BUILD)/tlb_bank/tlb_bank_SS.lib $(BUILD)/tlb_resp/tlb_resp_SS.lib

# PLACEMENT
# The top's long buses run over the banks on M6 and M7, so its wires are estimated as M6.
tlb_top.PLACE_DENSITY = 0.60
tlb_top.SIGNAL_WIRE_LAYER = M6

# SCAN
# The top's own chains: 0 to 6 on clk, 7 on pclk. Chains 8 to 18 run through the partitions.
tlb_top.SCAN_DOMAINS = clk 0 6 pclk 7 7
# Eight clock gates feed nine tenths of the top's flops: chains follow one gate's flops at a time.
tlb_top.SCAN_ORDER = gate

# EARLY SIGN-OFF
# The partitions have no views in sign-off's eyes yet, so the early check reads the netlist.
tlb_top.EARLY_INPUT = 1_synth.v
