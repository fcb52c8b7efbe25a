p3: outline corrected from the first synthesis
==============================================

The plan sized the banks at about 54 x 136 um for 20,000 cells of 0.11 um2. The first synthesis gave
12,116 cells and about 1,900 um2 with scan flops and taps, so 50% starting utilization with the 16
SRAMs (1,090 um2) needs about 6,000 um2. The response needs about 5,590 um2 and the front end about
9,660 um2.

A first placement kept the plan's height (136.08 um): banks 44.28 um wide (1:3.1), die 328.9 x 142.0
um (2.3:1). Both ratios missed their targets (banks about 1:2.5, die about 2.5:1) in opposite
directions, because the front end and the response take the die's height: taller banks make a
longer die. We shaped the banks at 1:2.6 and kept every area:

========== ======================= ======================= =============
Block      Before (um)             After (um)              Ratio after
========== ======================= ======================= =============
bank       44.28 x 136.08          48.168 x 125.01         1:2.6
response   41.04 x 136.08          44.712 x 125.01         1:2.8
front end  68.04 wide              73.818 wide
die        328.86 x 142.02         353.862 x 130.95        2.7:1
========== ======================= ======================= =============

Results after placement at SS (estimated parasitics, ideal clocks, scan flops and clock gates in):

========= ============ ============ =========== ===========
Level     WNS before   WNS after    TNS after   SLVT after
========= ============ ============ =========== ===========
tlb_bank  +128 ps      +96 ps       0           0.3%
tlb_resp  +79 ps       +78 ps       0           0.9%
tlb_top   +68 ps (clk) +65 ps       0           4.5%
========= ============ ============ =========== ===========

The bank lost 32 ps because its pin bands are 17.7 um instead of 23.2 um, which lengthens the wires
from the west pins to the hash. The floorplan check passes at every level, and the early sign-off
check gives SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing at every level.

Not run yet: clock trees, hold repair, routing, IR drop and the whole sign-off. The top's placement
estimates its wires as M6, since its long buses run over the banks on M6 and M7; global routing has
to confirm that.
