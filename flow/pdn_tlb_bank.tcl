# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5, and the M5 straps are the block's supply pins.
# Every 2.88 um a VSS strap is centred at 1.44 + 2.88 k um and a VDD strap 0.192 um east of it: the
# top's M8 rows land on those centres. The straps are 0.12 um wide but for the pairs below.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 4.32 -number_of_straps 14

# Over the SRAM columns (tag 0 to 6.08 um, data 42.088 to 48.168 um) each SRAM draws its current
# from the M4 bars at the macro's centre, and the bars carry it to the straps that the rows feed.
# There the pairs are 0.408 um wide, still covering the landing centres, with vias of 7 cuts in
# place of 2. The easternmost pair is 0.312 um wide, to stay inside the die. The tag pair at 4.32 um,
# beside the SRAMs' pins, stays 0.12 um wide: at 0.408 um an M3 edge beside the column overflowed
# at global route. A pair over the macro's centre carried next to no current, since it meets only
# the bars' centres and no feed.
proc sram_pair {vss_centre width} {
    add_pdn_stripe -grid core -layer M5 -width $width -spacing 0.072 -pitch 2.88 -offset $vss_centre \
        -number_of_straps 1
}
foreach centre {1.296 44.496} { sram_pair $centre 0.408 }
sram_pair 47.376 0.312

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAMS
# The SRAMs' M4 supply bars meet the M5 straps that cross them.
define_pdn_grid -name sram -macro -cells fakeram_32x46 -orient {R0 MY MX R180} -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M5}
