# dmap_chan functional mode (ps, fF)

# Clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Scan shift and test control are off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Scan shift and test control are off in functional operation
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The record macro has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input stream
set_input_delay {*}$outside -max 350 [get_ports {in_valid in_pass* in_skip in_sof in_i* in_q* in_dec* in_tag*}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_pass* in_skip in_sof in_i* in_q* in_dec* in_tag*}]
set_output_delay {*}$outside -max 350 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# LLR stream
set_output_delay {*}$outside -max 350 [get_ports {out_valid out_data* out_tag*}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data* out_tag*}]
set_input_delay {*}$outside -max 350 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# Configuration
set_input_delay {*}$outside -max 350 [get_ports {cfg_fft8k cfg_taps_on cfg_avg_shift* cfg_gain*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_fft8k cfg_taps_on cfg_avg_shift* cfg_gain*}]
set_output_delay {*}$outside -max 350 [get_ports {cfg_ready cfg_idle}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ready cfg_idle}]

# Reset, synchronized and pipelined in the top
set_input_delay {*}$outside -max 350 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max 350 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 350 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
