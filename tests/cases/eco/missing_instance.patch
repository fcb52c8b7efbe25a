# A spare inverter wired to a load that does not exist.
use spare_g031_inv1 INVx1_ASAP7_75t_L
net eco_inverted
connect spare_g031_inv1 A _09227_
connect spare_g031_inv1 Y eco_inverted
connect _99999_ A eco_inverted
