# times in ps, capacitance in fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en selects the scan inputs of every flop and opens every clock gate while the chains shift
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the macros have a typical view only, so they carry a wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# core ports
set core_in [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast m_axis_tready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 4500 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 4500 $core_out
set_output_delay {*}$core_edge -min 0 $core_out

# ring ports
set ring_in [get_ports {ring_in_valid ring_in_first ring_in_data* ring_out_ready scan_in[8]}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_first ring_out_data* scan_out[8]}]
set_input_delay {*}$ring_edge -max 4500 $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set_output_delay {*}$ring_edge -max 4500 $ring_out
set_output_delay {*}$ring_edge -min 0 $ring_out

# resets
# rst_n and ring_rst_n are asynchronous at the pins and only reach the first stage of their synchronisers.
# The bound of one core period keeps that wire short, and there is no hold relation to check.
set_max_delay 904.2 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings
# The chains never mix clocks, and the two clocks stay asynchronous while they shift. Functional crossings
# keep the bound of one core period that they have in functional mode, and have no hold relation to check.
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# path groups
# Synthesis names a register that drives a port after the port, so advance_q is found as u_output.advance.
# the stall enable from the output skid to every pipeline register and clock gate, reported on its own
group_path -name advance -from [get_cells -hierarchical {u_output.advance*}]
# the direction bits of every vectoring stage, quadrant bits included, to the matching stage of every engine
group_path -name direction -from [get_cells -hierarchical {u_array.*direction*}]
