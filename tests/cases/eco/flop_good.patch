# A copy of queue state bit [6][2] in the spare flop beside it, which takes over one of its loads.
use spare_g025_flop SDFHx1_ASAP7_75t_L
connect spare_g025_flop D _11645_
disconnect _26258_ B3
connect _26258_ B3 spare_g025_flop_scan_qn
