source flow/libraries.tcl
read_db build/flow/5_1_grt.odb
set reports build/flow/reports

detailed_route -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 5 \
  -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1
check_antennas
write_db build/flow/5_2_route.odb
