r14: the fill path's copy of the size enables, and the flow's own mode on the routed design
===========================================================================================

Two repairs to release 1.3.1 were due in one release. The response's fill path formed a fill's
candidate ways from the size enables after the edge of a SIZE_EN write while its installed size came
from those before it, and sign-off holds ``scan_en`` in both of its modes, so no report of a routed
level timed ``scan_en``'s own transitions. This run made both changes, tried a new layout of the
response and the top with the mended RTL, which did not close, and then made the change as a
metal-only patch on release 1.3.1's response, which release 1.3.2 takes (run rel132). Builds ran at
six threads, two side by side, each in a scratch copy of the checkout with its own build folder, from
release 1.3.1's build, which the machine rebuilt equal to the release (GDS sha256 4094c7fb87cb,
9f6a5c305868 and 74dd3ce1cf99).

The fill path's candidates
--------------------------

The fill path now keeps a copy of ``cfg_size_en`` registered one edge behind the configuration
register, as it already kept one of the key, and forms the candidate ways from it. Both copies change
at the edge of the invalidate that comes with a write, as the banks' own copies do, so the candidates
of a fill taken at the write's edge come from the same enables as its installed size. The testbench's
``sizes`` run now also races SIZE_EN writes against fills, with colliding pages looked up, as the
verification plan describes. It runs inside ``sizes`` because the sign-off command takes twelve bench
runs at most: a thirteenth run of its own failed the design check at every level. With release 1.3.1's
fill path the run fails (``BENCH FAIL sizes: lane 16 hit/fault 10, expected 00 (tag 2)``, edge 7783).

The flow's own mode on the routed design
----------------------------------------

``make flow-mode`` times each level's final netlist in the flow's own mode, where ``scan_en`` is free
with its 11-cycle multicycle, at SS and at FF, one session each, with sign-off's parasitics, and fails
on negative slack or on a session that times no path from ``scan_en``. It is a step of ``make
signoff``. On release 1.3.1's layout, with the parasitics of ``signoff run --only parasitics`` on the
rebuilt levels:

========== ====== ========= ========= ============== ===================== ======
Level      Corner Setup     Hold      Setup from     Hold from scan_en     Result
                  WNS (ps)  WNS (ps)  scan_en (ps)   (ps), endpoints
========== ====== ========= ========= ============== ===================== ======
tlb_bank   SS     +20.07    +15.75    +8,789.21      +15.75, 2,670         PASS
tlb_bank   FF     +133.07   +2.07     +9,027.80      +6.35, 2,670          PASS
tlb_resp   SS     +21.69    +9.94     +8,850.89      +23.36, 3,954         PASS
tlb_resp   FF     +103.07   +1.62     +9,041.98      +9.28, 3,954          PASS
tlb_top    SS     +44.11    +7.23     +8,321.51      +25.78, 25,815        PASS
tlb_top    FF     +214.53   +1.62     +8,722.21      +7.48, 25,815         PASS
========== ====== ========= ========= ============== ===================== ======

The endpoints from ``scan_en`` include the clock gates' test enables (``u_icg/SE``). The top is timed
flat with the partitions' netlists. No hold repair of these paths was needed. The selftests hold
``scan_en`` by case analysis, which leaves no path and stops the session, and move its input budget
to 10 ns, which fails on its setup slack.

The new layout
--------------

With the mended RTL the response was built again from synthesis. The first build took 1,409 hold
cells, over the 1,213 allowed. Its tree step's setup repair had padded hold at 870 ends as it
finished (52 and 737 buffers, the second pass stopped at its buffer cap) with BUFx2 and BUFx4, since
the delay cells are barred outside the hold repair. Release 1.3.1's tree step padded 61 ends there
and left the rest to the hold repair, which used ``HB3xp67`` and ``HB4xp67`` of about 28 ps each.
The tree step now frees the delay cells for its setup repair where ``CTS_SETUP_HOLD_CELLS`` is set,
and the response sets it.

=========================================== ========== ================ ==========================
Build (the response, then the top with its  Response's Response's final Top's hold cells, final
views)                                      hold cells setup, hold (ps) setup, hold (ps)
=========================================== ========== ================ ==========================
release 1.3.1                               1,163      +17.4, +2.2      2,451, +43.3, +6.0
mended RTL, flow as released                1,409      +21.9, +2.2      3,245, +40.5, +5.6
tree step's hold repair off                 1,491      n/a              n/a
tree and global-route hold repairs off      1,481      n/a              n/a
setup repair without its finish             1,409      n/a              n/a
delay cells free in the tree's setup        1,042      +20.1, +2.1      3,917, +38.7, +5.8
repair, every level
delay cells free there, the response alone  1,042      +20.1, +2.1      2,708, +7.1, +5.8
(9b405df)
=========================================== ========== ================ ==========================

The figures are the flow's final reports (setup at SS, hold at FF) and ``make hold-count``. The
response of the last two rows is the same layout. Sign-off on it (``signoff run
signoff/tlb_resp.toml --only parasitics,slack``) gave setup +33.4 ps and hold -3.3 ps, on
``sb_lane_port[46]`` to ``r1_lane_port[46]``, with the input budget counted from sign-off's reference
register at 98.2 ps at FF. This is the kind of miss that the response's port hold guard was set
against in run r11; the flow's own reference in this build was not read.

The top moves far with each new set of response views. Its hold cells lie almost all on two groups
of the front end: the 1,536 bits of ``req_vaddr`` into ``u_frontend.addr`` and the slots'
``out_addr`` registers (1,245 and 1,000 cells in release 1.3.1; 1,931 and 1,798 in the build with
3,917). At the tree step of that build the address registers are clocked at 239.6 ps at FF, 32.9 ps
after the input budgets' reference at 206.7 ps, and their input paths miss hold by up to 32.4 ps
(22.4 ps in release 1.3.1). The hold buffers stand at the registers' D pins, behind the address
mux, so they also delay the slots' select path into the same registers: in the build with 2,708
cells the worst setup path runs from ``g_slot[3].u_slot.out_last`` through the select's buffer tree
and an ``HB4xp67`` of 87.5 ps into ``u_frontend.addr[1464]``, and the ECO round stopped at +7.1 ps
against its 45 ps aim. The ECO round's hold recovery at the top took out 14 of 170 buffers it
considered.

The metal-only patch
--------------------

``eco/tlb_resp_size_en.patch`` gives the candidate logic of release 1.3.1's response the copy. In its
netlist the candidate cone of ``u_age.cand`` reads ``cfg_size_en[1]`` and ``[2]`` through their
input buffers (nets ``net1586`` and ``net1587``) at nine pins of 24 gates, two of them through the
inverter ``_24362_`` that the installed size shares, and bit 0 has no load. The patch takes the flops,
buffers and first inverters of groups ``spare_g016`` and ``spare_g012``, beside the candidate gates.
The enable nets run on M5 and M6 from the west pins, so the first build of the patch stopped at its
layer check (M2 to M4, then M2 to M5), and the patch routes on M2 to M6. Without the buffers, sign-off
found ``cfg_size_en[2]`` to ``spare_g012_flop/D`` 4.1 ps short of hold at FF (the only miss); with
them the patched response's whole sign-off, run on its own under a scratch name, passed every check but
the record of that name: frozen 6 of 6, equiv 5 of 5, rtl 5 of 5, slack 30 of 30 (setup +24.1 ps,
hold +1.7 ps), mutants, gatesim and drc. The spare check now takes a patch's named spares as wired by
it. The release's layout step builds release 1.3.1 from its commit with its own flow; in a scratch
build it gave the released GDS again (bank 4094c7fb87cb, response 9f6a5c305868, top 74dd3ce1cf99),
the patched response 7cb29622782c, and an abstract equal to the released one.

What failed or went unchecked
-----------------------------

- The new layouts were not taken: the response's sign-off hold (-3.3 ps) and the top's hold cells
  (3,917 against 3,326) or setup (+7.1 ps in the flow) would each have been worse than release 1.3.1.
  The tree step's delay cell setting stays for the response's next layout.
- A top that no longer moves with the partitions' views would need its front-end address registers
  clocked at the input budgets' reference and its hold padding ahead of the address mux. Neither was
  built.
- Only the flows' reports and one sign-off slack run judged the new layouts; no whole sign-off ran
  on them.
