source flow/libraries.tcl
read_db build/flow/5_2_route.odb

# filler and decap cells in the gaps left by placement; they only touch the rails
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
write_db build/flow/5_3_fill.odb
