source constraints/mud_func.sdc

# The flow times the functional mode with scan_en free, so that the short flop-to-flop scan paths
# are timed and get hold repair. The two modes hold scan_en by case analysis.
unset_case_analysis [get_ports scan_en]
