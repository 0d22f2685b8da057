source flow/libraries.tcl
read_db build/flow/5_2_route.odb

# filler and decap cells in the gaps left by placement; they only touch the rails
set fill {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect
check_placement -verbose
write_db build/flow/5_3_fill.odb
