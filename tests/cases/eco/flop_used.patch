# Checked after flop_good.patch, whose new load on the QN net puts this flop to use.
use spare_g025_flop SDFHx1_ASAP7_75t_L
