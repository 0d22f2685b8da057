source flow/libraries.tcl
read_db build/flow/3_1_scan_stitch.odb
read_sdc constraints/mud_flow.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# every port that switches gets its own buffer next to the pin
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
global_connect

# CI places without the timing-driven passes, which take most of the run time at this size
set mode [expr {$::env(PLACE_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$mode -density 0.62 -pad_left 1 -pad_right 1
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db build/flow/3_2_place_gp.odb
