source flow/libraries.tcl
read_db build/flow/3_5_clock_gates.odb
read_sdc constraints/mud_flow.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The platform estimates clock wires at 51 ohm/um. The tree's long wires run on M5 and above (19 ohm/um),
# so the estimate follows M5.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# clock trees
# The tree builder roots each tree at the middle of its sinks, so the run from the west pin is one unloaded
# trunk and the strip is balanced both ways from its middle.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1

# Port budgets follow the built tree, so the constraints are read again once it exists.
set ::clock_tree_built 1
read_sdc constraints/mud_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup, then hold at both corners with margin for routing
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 20 -skip_last_gasp
repair_timing -hold -hold_margin 12
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db build/flow/4_1_cts.odb

# reports
set reports build/flow/reports
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach group {advance direction} {
  report_checks -path_group $group -path_delay max -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 5 -format full -digits 1 > $reports/4_1_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full -digits 1 > $reports/4_1_hold_paths.txt
report_design_area
