# The spare buffer is a BUFx2; a BUFx4 would need another cell.
use spare_g031_buf BUFx4_ASAP7_75t_L
