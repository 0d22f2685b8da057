source constraints/mud_func.sdc

# The flow times the functional mode with scan_en free, so that the short flop-to-flop scan paths
# are timed and get hold repair. The two modes hold scan_en by case analysis.
unset_case_analysis [get_ports scan_en]

# scan_en is held at 0 in functional mode and switches only in shift mode, whose clocks run at 10 ns.
# The flow times its paths to that period, so that repair does not spend buffers on the enable tree.
set_max_delay 10000 -from [get_ports scan_en]

# The first scan register behind a core scan input loses more hold between global route and extraction
# than the repair margin covers, so hold repair keeps 15 ps more on these inputs.
set_input_delay {*}$core_edge -min -15 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
