source flow/libraries.tcl
read_db build/flow/3_2_place_gp.odb
read_sdc constraints/mud_flow.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# One tie cell next to each load. On a placed design the resizer needs the placement parasitics, and
# after each change it needs them again.
estimate_parasitics -placement
repair_tie_fanout asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120/TIELOx1_ASAP7_75t_L/L
estimate_parasitics -placement
repair_tie_fanout asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120/TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement

# slew, capacitance and fanout, then setup against both corners
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 10 -skip_last_gasp
global_connect

report_worst_slack -max
report_tns
write_db build/flow/3_3_resized.odb
