# Checked after good.patch, which has taken this buffer.
use spare_g031_buf BUFx2_ASAP7_75t_L
