source flow/libraries.tcl
read_db build/flow/3_4_place_dp.odb

# the platform's global-route settings, to measure overflow after placement
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_report_file build/flow/reports/3_4_congestion.rpt -verbose
