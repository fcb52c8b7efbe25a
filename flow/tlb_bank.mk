# SYNTHESIS
tlb_bank.RTL_FILES = rtl/tlb_pkg.sv rtl/tlb_clock_gate.sv rtl/tlb_sram.sv rtl/tlb_bank.sv

# FLOORPLAN
# 48.168 x 125.01 um (1:2.6): 892 sites by 463 rows, the columns centred
tlb_bank.DIE_AREA = 0 0 48.168 125.01
tlb_bank.MACRO_SPAN = 17.705 107.305
tlb_bank.MACRO_HALO = 1.0
tlb_bank.PIN_BANDS = $(tlb_bank.MACRO_SPAN)
tlb_bank.MIN_ROUTING_LAYER = M2
tlb_bank.MAX_ROUTING_LAYER = M5

# PLACEMENT
tlb_bank.PLACE_DENSITY = 0.60
# Spare groups stay 4 um clear of the SRAMs, whose pin faces take the hold buffers: with groups
# beside them the bank took 335 hold cells, against 257 without spares (run r11).
tlb_bank.SPARE_CLEARANCE = 4

# CLOCK TREE AND REPAIR
# The hold margin is derived in the specification. Delay cells pad the SRAMs' 50 ps of hold with
# fewer cells than buffers.
tlb_bank.HOLD_MARGIN = 2
# The flow's two-corner reference register lay 0.5 ps later at FF than sign-off's, and one scan input
# missed hold by 0.5 ps (run r11): the repair counts the inputs from 1 ps earlier (see the SDC).
tlb_bank.PORT_HOLD_GUARD = 1
tlb_bank.HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
# With the spares in place the routed bank met setup by 16.6 ps at sign-off (+23.4 in release 1.1), on
# configuration inputs to the valid array. The ECO round repairs it towards 20 ps in the flow's own
# extraction, which reads about as sign-off does here (16.5 against 16.6 ps, run r11).
# In flat timing the bank's worst path runs from an SRAM's read data to res_set[3], clocked through
# the result gate: +26.3 ps in sign-off's extraction against the flat target of +34.0 (run r12), where
# the bank alone met +21.7 on its port budgets. Aimed at 36 ps, the round takes that path to 30.3 ps
# in the flow's extraction (21.4 at 20 ps) for 0.2 um2; at 40 and 45 ps it comes out the same.
tlb_bank.ECO_SETUP_TARGET = 36

# VIEWS
# The abstract's supply pins are cut at the top's M8 rows, where the bank's own IR run is fed (see
# flow/abstract_pins.py).
tlb_bank.SUPPLY_PIN_ROWS = signoff/tlb_bank_power.toml

# EARLY SIGN-OFF
tlb_bank.EARLY_INPUT = 3_place.def
