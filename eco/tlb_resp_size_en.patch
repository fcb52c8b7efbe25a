# The fill path's copy of the size enables, one edge behind the configuration register, for the
# candidate logic alone; the installed size keeps the enables from the ports. Bit 0 has no load.
# Each copy is a spare flop beside the candidate gates, behind a spare buffer of its group that
# meets its hold from the port (cfg_size_en[2] missed by 4.1 ps at FF without it), and a spare
# inverter gives its true value.

# bit 1: ANDs of the candidate terms of ways 0 to 7
use spare_g016_buf BUFx2_ASAP7_75t_L
use spare_g016_flop SDFHx1_ASAP7_75t_L
use spare_g016_inv0 INVx1_ASAP7_75t_L
net size_en_held_1
net size_en_copy_1
connect spare_g016_buf A net1586
connect spare_g016_buf Y size_en_held_1
connect spare_g016_flop D size_en_held_1
connect spare_g016_inv0 A spare_g016_flop_scan_qn
connect spare_g016_inv0 Y size_en_copy_1
disconnect _25206_ B
connect _25206_ B size_en_copy_1
disconnect _25212_ A
connect _25212_ A size_en_copy_1
disconnect _25216_ B
connect _25216_ B size_en_copy_1
disconnect _25222_ A
connect _25222_ A size_en_copy_1

# bit 2: its true value to the 64 KB terms, its complement (the flop's QN) to the 2 MB terms
use spare_g012_buf BUFx2_ASAP7_75t_L
use spare_g012_flop SDFHx1_ASAP7_75t_L
use spare_g012_inv0 INVx1_ASAP7_75t_L
net size_en_held_2
net size_en_copy_2
connect spare_g012_buf A net1587
connect spare_g012_buf Y size_en_held_2
connect spare_g012_flop D size_en_held_2
connect spare_g012_inv0 A spare_g012_flop_scan_qn
connect spare_g012_inv0 Y size_en_copy_2
disconnect _25203_ B
connect _25203_ B size_en_copy_2
disconnect _25209_ C
connect _25209_ C size_en_copy_2
disconnect _25219_ C
connect _25219_ C size_en_copy_2
disconnect _25211_ A1
connect _25211_ A1 spare_g012_flop_scan_qn
disconnect _25221_ A1
connect _25221_ A1 spare_g012_flop_scan_qn
