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

# SCAN
# The west edge's 929 input buffers filled the first 3 um beside it, and global routing overflowed
# there after repair; two free sites each side spread them.
tlb_resp.INPUT_BUFFER_PADDING = 2

# CLOCK TREE AND ROUTING
# Beside the west edge's input pins the vertical layers run full. With a quarter of M3 and M5 held
# back for detailed routing, one to five edges there overflowed by a track; with M3 alone lowered,
# one still did. With 15% held back on both, global routing fits before and after repair.
tlb_resp.LAYER_ADJUSTMENTS = M3 0.15 M5 0.15
# The hold margin is derived in the specification.
tlb_resp.HOLD_MARGIN = 2
# Sign-off's reference register at FF lay 5.4 ps before the one that the flow's two-corner sessions
# took, and 27 input paths missed hold by up to 2.9 ps (run r11), so the repair counted the inputs
# from 5 ps earlier (see the SDC). With the spare flops clocked, the tree step's reference register
# lies 9 ps earlier at FF than before (98.3 against 107.4 ps), and with the 5 ps guard the response
# took 1,445 to 1,667 hold cells; without it 1,239, with sign-off's hold at -0.2 ps on one internal
# path, which the ECO round's hold repair on the extracted routes mends (hold +1.6 ps, 1,244 cells;
# run r12). A guard of 2 ps overflowed global routing by a track.
tlb_resp.PORT_HOLD_GUARD = 0
tlb_resp.ECO_HOLD_REPAIR = 1
# The ECO round then takes out the hold buffers whose paths keep the margin and 1 ps more without
# them, ahead of its hold repair: 81 of 1,239 went and the repair put 5 back, 1,163 hold buffers
# with sign-off's hold at +1.6 ps; with no extra ps, 1,132 and +1.5 ps (run r13).
tlb_resp.ECO_HOLD_RECOVERY = 1
tlb_resp.HOLD_CELLS = $(tlb_bank.HOLD_CELLS)
# The tree step's setup repair padded hold at 789 ends with BUFx2 and BUFx4 once the fill path's copy
# of the size enables came in, and the response took 1,409 hold cells; with the delay cells free for
# it, 1,042 (run r14).
tlb_resp.CTS_SETUP_HOLD_CELLS = 1
# The repair on the global routes keeps 20 ps of setup in hand, and the ECO round aims at 20 ps and
# may spend ten times the area share for a share of the period. Repaired to 0 ps there, the response
# came out of the ECO round at 8 to 13 ps in the flow's own extraction (sign-off +15.5 ps, below
# release 1.0's +16.8 ps, run r9).
tlb_resp.SETUP_MARGIN = 20
tlb_resp.ECO_SETUP_TARGET = 20
tlb_resp.AREA_PER_PERIOD = 10

# VIEWS
# The abstract keeps the wires within 0.25 um of the edge as drawn (see flow/abstract.tcl).
tlb_resp.ABSTRACT_BLOAT = 0
tlb_resp.ABSTRACT_EDGE = 0.25

# EARLY SIGN-OFF
tlb_resp.EARLY_INPUT = 3_place.def
