f1: RTL freeze
==============

The RTL is frozen at b87aed9, the last change to ``rtl/``; the first full pass (runs r4 and r5) was
built from it unchanged. A later RTL change needs a reason from a report, a review or a failing test,
and goes into the run table with it.

The frozen RTL gives these cells and outlines, at the 50% starting utilization of the partitions:

========= ============= ============= ===================== ============================
Level     Synthesized   Placed        Outline (um)          Starting utilization, placed
========= ============= ============= ===================== ============================
tlb_bank  12,202        13,026        48.168 x 125.010      51.7% (16 SRAMs, 1,090 um2)
tlb_resp  18,498        19,479        44.712 x 125.010      53.8%
tlb_top   25,423        37,993        353.862 x 130.950     front end 53%, whole core 79.7%
all       92,729        109,576       353.862 x 130.950
========= ============= ============= ===================== ============================

The totals count each bank four times. The core of every level is its die: the partitions have no
ring, and the top's rows cover the die outside the partitions and their 0.54 um halo. The top's
placed count holds its scan and port buffers and its placement repair, before the clock tree and its
hold cells (46,940 cells routed). Synthesized counts are sign-off's (``synth_cells``) for the
partitions and the synthesis report for the top; placed counts are the placement reports of the runs
at 6a1a3e9.
