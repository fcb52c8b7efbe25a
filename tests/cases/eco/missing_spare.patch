# A spare group that the response does not have.
use spare_g999_and2 AND2x2_ASAP7_75t_L
