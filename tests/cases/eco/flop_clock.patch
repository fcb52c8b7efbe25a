# The spare flop moved to another leaf of the clock tree.
use spare_g025_flop SDFHx1_ASAP7_75t_L
connect spare_g025_flop D _11645_
disconnect spare_g025_flop CLK
connect spare_g025_flop CLK clknet_leaf_140_clk
disconnect _26258_ B3
connect _26258_ B3 spare_g025_flop_scan_qn
