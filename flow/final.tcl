read_db $::env(BUILD_DIR)/5_3_eco.odb
source flow/corners.tcl
source flow/checks.tcl
file mkdir $build/reports

# FILL
# Plain fillers only: decap cells dropped in after routing can break spacing to the wires.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement -verbose
check_supply

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
