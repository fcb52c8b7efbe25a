# A logic inverter named as if it were a spare.
use _21377_ INVx1_ASAP7_75t_L
connect _21377_ A _09227_
