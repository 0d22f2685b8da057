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
# The trees are built on the two root nets only, so every clock gate takes its clock at the depth of a free
# register and drives its registers directly. Left to itself the builder hung a tree under each gate and
# padded the free registers to match (runs cts-1 and cts-2: latency 212 to 715 ps).
# Sinks are clustered in fives within 15 um and the clusters again in threes, which the builder does only
# above 400 clusters. With clusters of ten within 40 um, each of the H-tree's 16 leaf nets fed about 13
# cluster buffers over up to 146 um, and the clock-gate inputs spread over 61 ps at SS instead of 42 ps.
clock_tree_synthesis -clk_nets {clk ring_clk} -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -no_insertion_delay \
  -sink_clustering_enable -sink_clustering_size 5 -sink_clustering_max_diameter 15 -sink_clustering_levels 2 \
  -macro_clustering_size 10 -macro_clustering_max_diameter 40 -dont_use_dummy_load -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# Free port registers (flow/clock_balance.tcl) take their clock a gate delay before the registers behind the
# clock gates (about 60 ps in a trial of this tree). Two buffers on their clock put them back near the mean arrival,
# which sets the port budgets (R11).
source flow/clock_balance.tcl
set port_pins [clock_balance::port_registers]
# The advance register of the LLR output takes the first buffer only, since its paths end at clock-gate
# enables and the second buffer cost them 22 ps. It then arrives 39 ps before the mean at SS, inside the
# 45 ps port window but with little margin.
set advance_clock [get_pins u_output.advance*/CLK]
if {[llength $advance_clock] != 1} {
  error "[llength $advance_clock] clock pins match the advance register"
}
set index 0
dict for {net pins} $port_pins {
  set loads [dict keys $pins]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads \
    -buffer_name port_clock_a_$index -net_name port_clock_a_$index
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [lsearch -all -inline -exact -not $loads $advance_clock] \
    -buffer_name port_clock_b_$index -net_name port_clock_b_$index
  incr index
}
puts "port registers: [llength [clock_balance::port_clock_pins]], of which\
  [llength [concat {*}[lmap {net pins} $port_pins {dict keys $pins}]]] free on $index clock nets"
detailed_placement
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1
write_db build/flow/4_0_tree.odb

# Port budgets follow the built tree, so the constraints are read again once it exists.
set ::clock_tree_built 1
read_sdc constraints/mud_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Useful skew ahead of repair (flow/clock_balance.tcl). On the worst 100 setup paths of cts-11 the launch
# clock came 90 ps after the capture clock on average before repair; with up to four rounds of delay
# buffers ahead of the clock pins of groups that miss setup as capture and have more than a buffer and
# 10 ps to spare as launch, cts-12 ended repair at -12.6 ps and -0.04 ns (cts-11: -52.7 ps and -2.66 ns)
# and its global route at -35.3 ps and -3.59 ns (grt-12 on cts-11: -89.8 ps and -15.70 ns). The port
# registers keep their clock, and those that the higher mean arrival leaves more than 36 ps early take one
# more buffer, so that they stay inside the 45.2 ps window around the mean. Port registers behind a clock
# gate keep the gate's clock: its group is left out of useful skew.
clock_balance::useful clk 4 10.0 [clock_balance::port_groups]
clock_balance::align_ports clk [clock_balance::port_clock_pins] 36.0 2
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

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
