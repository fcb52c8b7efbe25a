# The next flop of the chain taken off the spare flop's QN net, for a logic load in its place.
use spare_g025_flop SDFHx1_ASAP7_75t_L
connect spare_g025_flop D _11645_
disconnect u_queue.state\[3\]\[1\]$_SDFFE_PP0P_ SI
disconnect _26258_ B3
connect _26258_ B3 spare_g025_flop_scan_qn
