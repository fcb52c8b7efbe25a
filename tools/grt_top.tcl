# NOISE CURES
# The router's repair buffers nets into and over hardened blocks against crosstalk, which no limit
# of this design asks for. At the top it put 15,457 buffers on 9,995 nets of the buses over the
# banks, in the channels and the east strip, and the second global route overflowed.
set_signoff_parts -noise_cures 0
