r1: the response stops at global route
======================================

The response went through the same new stages as the bank (``make gds-tlb_resp``), with
``THREADS=6``. It reached the clock tree, and global routing overflowed, so the stage stops there
and the response has no routed database, GDS or sign-off run yet.

Scan and clock tree
-------------------

The 3,890 SDFH flops form three chains of 1,296, 1,298 and 1,296 flops, cut as in the bank, each
starting and ending on an ungated flop. All lengths are even, so each ``scan_out`` repeats its
``scan_in``, and flop *k* holds the shifted bit inverted when *k* is odd. The response has no reset
synchronizer of its own. 1,047 inputs reached logic straight from the pin and got a buffer each.

The tree has 243 buffers, 214 to 225 ps of latency and 12 ps of skew at SS. After repair at both
corners, setup at SS is +1.0 ps and hold at FF +10.0 ps on placement estimates.

Overflow
--------

The global router does not stop by itself where a few edges stay over capacity, and the first run
went on to a clean detailed route (0 violations, setup -4.8 ps at SS on extracted wires). The stage now reads the router's congestion report and stops on any
overflowed edge. On the first run it listed 9 edges, all vertical, at the west edge just below the
band of the result pins (x 1 to 11 um, y 100 to 107 um):

.. code-block:: text

   M3              185475         89717           48.37%             0 /  1 /  6
   M5              124478         52411           42.10%             0 /  1 /  3

The nets there are the results of the four banks (``res0_*`` to ``res3_*``, 196 pins in the band from
108.3 um up), which turn south to their registers, and the queue logic that the placer packed into the
same corner. The 784 side-band pins fill the rest of the west edge below. The overflow was already
there after placement (one edge), and the tree and hold buffers added the rest.

The first four rows below each changed the first run alone; from the density of 0.55 on, the changes
add up.

=========================================== ========== ================================
Change                                      Overflow   Note
=========================================== ========== ================================
first run (density 0.60, hold margin 15)    9          4,166 hold buffers at the tree
routability-driven placement                9          placement unchanged
soft blockage under the result band         4          the hot spot moved south
half-density blockage along the west edge   73         cells pushed into the middle
density 0.55 and input buffers              4          kept
hold margin 10 ps                           1          kept, 2,811 hold buffers
input buffers among their loads             2          taken back
=========================================== ========== ================================

The two blockages moved the hot spot or made it worse, and were removed. What is kept is a target density of 0.55, which spreads
the corner's logic, and a hold margin of 10 ps for this level, since most of its hold buffers sit on
scan paths and a 10 ps margin still leaves +10 ps at FF. One edge is left, at (3.4, 83.2) um on M3,
with the side-band input buffers on it.

The cause lies at the west edge: it carries 1,125 input pins on M4 and M6, and their buffers and
registers stand in the first few microns beside them, so the wires that turn north or south there
compete for M3 with the pins of those cells. The east edge has more pins (1,607 outputs), but they
leave one output register and do not turn. The next step is to spread the result pins over more of
the west edge, or to keep the input registers a column further east, before the response can route.

Not checked: everything after global route, and sign-off.

The west column, tried in r2
----------------------------

We tried the second of those steps, judged at global route only: a hard placement blockage from the
row-end cells to 2.16 um (40 sites) along the side-band band (18.7 to 106.3 um), so that the input
buffers and registers stand a column further east. Placement, scan and the tree ran through, and
global routing overflowed on two edges in place of one:

.. code-block:: text

   M3              185475        100862           54.38%             0 /  1 /  1
   M5              124478         56384           45.30%             0 /  1 /  1
   bbox = (5.7000, 83.7900) - (6.2700, 84.3600)   capacity 20, usage 21
   bbox = (0.0000, 106.0200) - (0.5700, 106.5900)

=========================================== ========== ================================
Change                                      Overflow   Note
=========================================== ========== ================================
r1 as kept (density 0.55, hold margin 10)   1          M3 at (3.4, 83.2) um, 21 of 21
hard blockage 2.16 um along the sb band     2          M3 at (5.7, 83.8), M5 at (0.0, 106.0)
=========================================== ========== ================================

The M3 hot spot moved east by the blockage's width, together with the cells, and a second edge came
up at the north end of the blockage, below the result pins. The wires that turn there follow their
loads, so moving the cells alone moves the crowding with them. The blockage was taken back, and the
rebuilt response is again at one edge, at (3.4, 83.2) um. The first step, spreading the result pins,
was not tried: the edge that is left lies in the side-band band, 20 um south of them. What remains
is to take part of the side-band off the west edge (the north edge has room), or a wider outline;
both change the top.
