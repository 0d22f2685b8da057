source flow/libraries.tcl
source flow/gcells.tcl
read_db build/flow/5_1_grt.odb
set reports build/flow/reports

# M1 is left to the cells' pins, and M8 and M9 carry only the supply
set_routing_layers -signal M2-M7 -clock M4-M7

# Route-4 still had 3 violations after its 13th pass, at about 8 minutes a pass. The router stops after 30
# passes, and the ECO's routing session, which starts its passes afresh, takes up whatever is left.
widen_gcells
detailed_route -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter 30 -verbose 1
check_antennas
write_db build/flow/5_2_route.odb
