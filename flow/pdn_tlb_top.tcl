# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails and M5 straps feed the top's own cells; the M8 and M9 mesh spans the die. M8 straps of each
# net stand 10 um apart, so that a bank's M5 straps are fed at least every 10 um. Their via stacks
# down to a bank's M5 block M6 across the row's width every 2.88 um, and M6 carries the buses over
# the banks: at 1.6 um the rows took a third of M6 there and global routing overflowed, so they are
# 0.544 um wide. Rows of 2 um with stacks of two cut rows left 2,000 router violations over the
# response. The banks draw about 10 W/mm2, and with M9 straps of 1.6 um every 20 um the drop at their
# pins reached 118 mV; M9 carries no signal, and its straps are now 3.8 um every 10 um.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 1.44
add_pdn_stripe -grid core -layer M8 -width 0.544 -spacing 4.456 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 3.8 -spacing 1.2 -pitch 10.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Stacks through V6 need a cut pitch of at least 77 nm (45 nm between 32 nm cuts): at pdngen's own
# 34 nm spacing sign-off's deck counted 17,339 V6 markers in the grid.
# Each stack of the core grid has two rows of cuts, not the seven that fill the M8 row's width. With
# seven, its M6 pads stood 0.53 um tall and took 8 of the 9 M6 tracks of a gcell row, once every
# 2.88 um along each M8 row, and single gcell edges in the front end beside them overflowed by a
# track in the top's global route: on M4, M6 or M7 in five of run r12's builds, and on M6 in the
# first build of run r13 with seven rows. In run r13's builds with other partitions' views, four
# rows overflowed in one of three, three in the one build tried, two in none of three. Two rows take
# 2 tracks. The top's drop rose from 1.30% to 1.60% on VDD and from 1.61% to 1.84% on VSS
# (sign-off, run rel131). The partitions' stacks keep every row.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# The mesh lands on the banks' M5 straps. The response's M6 straps run parallel to the M8 rows, so
# M7 straps over it cross both. The core grid's M5 straps stop at the 0.54 um placement halo short of
# the partitions' north edge, where their clock, reset and scan pins lie on M5: ending on the edge,
# the straps shorted to them.
define_pdn_grid -name banks -macro -cells tlb_bank -halo {0 0 0 0.54}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch {0.08 0.08}
# West of the response the channel's M5 straps keep clear of its edge, as far as the rows allow: a
# VSS strap 0.24 um from the edge, with its via stacks to M8, took the room where the top's wires
# turn into its west pins, and the router left spacing faults and a short there (run r6).
define_pdn_grid -name response -macro -cells tlb_resp -halo {0.54 0 0 0.54}
add_pdn_stripe -grid response -layer M7 -width 0.288 -spacing 0.096 -pitch 2.88 -offset 1.28
add_pdn_connect -grid response -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid response -layers {M7 M8}
