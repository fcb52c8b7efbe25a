# SYNTHESIS
tlb_resp.RTL_FILES = rtl/tlb_pkg.sv rtl/tlb_clock_gate.sv $(sort $(wildcard rtl/tlb_resp*.sv))

# FLOORPLAN
# 44.712 x 125.01 um: 828 sites by 463 rows
tlb_resp.DIE_AREA = 0 0 44.712 125.01
# pin bands as the banks'
tlb_resp.PIN_BANDS = $(tlb_bank.MACRO_SPAN)
tlb_resp.MIN_ROUTING_LAYER = M2
tlb_resp.MAX_ROUTING_LAYER = M6

# PLACEMENT
# Below the bank's 0.60, so that the queue logic beside the west pins spreads: global routing
# overflowed there.
tlb_resp.PLACE_DENSITY = 0.55

# CLOCK TREE AND ROUTING
# Most hold buffers here sit on scan paths, and 10 ps over the 8 ps uncertainty needs fewer of them.
tlb_resp.HOLD_MARGIN = 10

# EARLY SIGN-OFF
tlb_resp.EARLY_INPUT = 3_place.def
