# CLOCKS
# Scan shift runs the core clock at the ring clock's rate.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.06 [all_clocks]

# TEST PINS
# Held high through the whole shift: the clock gates are open and the reset
# synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports {s_axis_tready ring_out_* scan_out*}]
set_load 0.020 [get_ports m_axis_*]
set_max_transition 1.0 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAMs have a typical view only, so they get twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# compressed stream
set_input_delay {*}$core_edge -max 6.0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$core_edge -max 6.0 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports s_axis_tready]

# pixel stream
set_input_delay {*}$core_edge -max 6.7 [get_ports m_axis_tready]
set_input_delay {*}$core_edge -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_edge -max 6.7 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

# register ring
set_input_delay {*}$ring_edge -max 16.0 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_edge -max 16.0 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {ring_out_valid ring_out_data*}]

# scan ports, chains 0 to 6 on clk and chain 7 on ring_clk
set_input_delay {*}$core_edge -max 6.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_edge -max 6.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$ring_edge -max 6.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max 6.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Both resets are asserted asynchronously from outside. With test_mode high
# they reach the registers directly, so the release is bounded to one core
# period and, being held still while the clocks run, has no hold requirement.
set_input_delay {*}$core_edge 0.0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0.0 [get_ports ring_rst_n]
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every crossing is a toggle handshake
# whose data holds still while it crosses, or a two-flop synchronizer, so
# the data path is bounded to one core period and has no hold check.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
