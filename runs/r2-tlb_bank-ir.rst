r2: the bank's IR drop at the tag SRAMs
=======================================

The bank's sign-off ir check failed in r1 at 1.12% (VDD) and 1.08% (VSS) against its 0.75% share,
both at tag SRAMs. This run changes only the bank's power grid (``flow/pdn_tlb_bank.tcl``) and
rebuilds the bank to GDS (``make gds-tlb_bank``, ``THREADS=6``). The feed points in ``[power]`` of
``signoff/tlb_bank.toml`` are unchanged: they stand for the top's M8 rows, and every one of them
still lies on a strap of its net.

Cause
-----

The solver attaches each SRAM's current to its M4 supply bars at the macro's centre, x = 3.04 um
in the tag column. The tag column (x 0 to 6.08 um) had two 0.12 um pairs over it, VSS at 1.44 and
4.32 um and VDD 0.192 um east of each, with a 2-cut V4 via at each bar. The current ran 1.3 to
1.6 um along the 0.096 um bar (about 6.4 ohm), through the 2-cut via (5.9 ohm) and along the
0.12 um strap (3.9 ohm a micron) to the nearest row. The data column drops less because its VDD
pair at 44.832 um lies 0.3 um from its macros' centre.

We first added a third pair, 0.408 um wide, over each column's centre. The solver's currents show
that it carries almost nothing (45 nA through the via on the worst bar, against 0.51 mA along the
bar beside it): it meets only the bars' centres, where the current is drawn, and no feed, so it only
evens out the bars. Taking it out again cost 0.05 mV on VDD and 0.13 mV on VSS (table below), and
gave its M5 tracks back to the signals. The drop is set by the bar and the via to a fed strap, and
by that strap.

Fix
---

Over each SRAM column the fed pairs are wider and keep their centres' landing points:

- tag: the pair at 1.44 um is 0.408 um wide (VSS 1.092 to 1.500, VDD 1.572 to 1.980 um). Each via
  to a bar has 7 cuts in place of 2; the VDD via moves 0.14 um towards the macro's centre, the VSS
  via 0.14 um away from it;
- data: the pair at 44.64 um is 0.408 um wide, and the one at 47.52 um 0.312 um, to stay inside
  the die;
- the tag pair at 4.32 um, beside the SRAMs' pins, stays 0.12 um wide. With it at 0.408 um (and the
  centre pair), the first rebuild overflowed one M3 edge beside the column at global route
  (capacity 16, usage 17, at (7.4, 65.6) um); at 0.12 um global routing was clean.

The 13 pairs between the columns are as before. Each wide pair is one stripe command, since the
grid generator dropped a strap of one net that a separate command put within 0.12 um of the other
net.

Results
-------

Before (r1) and after, each from ``signoff run signoff/tlb_bank.toml --only ir``:

.. code-block:: text

   r1  fail drop/VDD: 1.1187 % (at most 0.75), 7.83 mV at g_way[2].u_tag.u_macro (3.04, 45.408)
       fail drop/VSS: 1.0824 % (at most 0.75), 7.58 mV at g_way[5].u_tag.u_macro (3.04, 79.248)
   r2  pass drop/VDD: 0.66957 % (at most 0.75), 4.69 mV at g_way[2].u_tag.u_macro (3.04, 45.408)
       pass drop/VSS: 0.70871 % (at most 0.75), 4.96 mV at g_way[6].u_tag.u_macro (3.04, 90.528)

=============================== ============= ============= =============
Figure                          r1            r2, centre    r2, kept
                                              pair too
=============================== ============= ============= =============
IR drop, VDD                    1.12%, 7.83   0.66%, 4.64   0.67%, 4.69
IR drop, VSS                    1.08%, 7.58   0.69%, 4.83   0.71%, 4.96
Worst instance                  tag SRAMs     tag SRAMs     tag SRAMs
M5 straps over the tag column   4 x 0.12      4 x 0.408,    2 x 0.408,
                                              2 x 0.12      2 x 0.12
Global route overflow           0             0             0
Router violations               0             0             0
Cells (no fill)                 15,507        15,533        15,514
Setup at SS, func (flow, ps)    +9.1          +8.6          +16.5
=============================== ============= ============= =============

Each drop is given as a share of the supply and in mV. The middle column was read from the solver's
voltage file of its own ir run, which was then overwritten by the kept version's. Sign-off setup
at SS is +16.6 ps and hold at FF +12.3 ps (r1: +7.8 and +13.5).

VSS passes by 0.04 points only. The rest of its drop is the 1.3 to 1.6 um of M4 bar between the
macro's centre and the fed straps; a strap can reach closer only where a landing point lies nearer
the centre, which is for the top's M8 rows to give.

The rest of sign-off on the rebuilt bank (``--only timing,routing,drc,lvs,grid,macros``) passed:
grid, macros, parasitics, electrical, slack, corners, routing, lvs, exceptions, constrained,
clocks, sdc and drc, 13 of 13. The two ir rows are out of ``signoff/pending``.

The grid changes the floorplan database, so the bank was placed again. ``make ci-flow ci-equiv
check-floorplan-tlb_bank early-tlb_bank`` ran on the new placement: the equivalence stage found the
placed netlist identical to the one already proven, the floorplan check passed, and the early
sign-off passed its five checks (lock, placement, exceptions, constrained, sdc).

Not checked here: the bank's views for the top were not written again, and the top's own grid was
not rerun with the wider straps.
