# A cell put down beside the spares.
place spare_g031_buf 12.0 36.0
