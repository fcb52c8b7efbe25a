# A spare flop given a D but no load beyond its chain.
use spare_g025_flop SDFHx1_ASAP7_75t_L
connect spare_g025_flop D _11645_
