# One spare buffer taken for two changes.
use spare_g031_buf BUFx2_ASAP7_75t_L
net eco_paddr1073_d
disconnect rsp_paddr\[1073\]$_SDFF_PP0_ D
connect spare_g031_buf A _09227_
connect spare_g031_buf Y eco_paddr1073_d
connect rsp_paddr\[1073\]$_SDFF_PP0_ D eco_paddr1073_d

use spare_g031_buf BUFx2_ASAP7_75t_L
