# dmap_top scan shift mode (ps, fF)

# Clocks
# Both clocks come from the tester's shift clock, so they are timed together
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan shift, with every flop on its chain, every clock gate open and resets held off
set_case_analysis 1 [get_ports scan_en]
# Scan shift, with every flop on its chain, every clock gate open and resets held off
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The ring macro has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# clk: equalizer
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 [get_ports {eq*_valid eq*_data*}]
set_input_delay {*}$outside -min 0 [get_ports {eq*_valid eq*_data*}]

# clk: LLR and decision ports
set_input_delay {*}$outside -max 445 [get_ports {llr*_ready dec*_valid dec*_data* dec*_tag*}]
set_input_delay {*}$outside -min 0 [get_ports {llr*_ready dec*_valid dec*_data* dec*_tag*}]
set_output_delay {*}$outside -max 445 [get_ports {llr*_valid llr*_data* llr*_tag* dec*_ready}]
set_output_delay {*}$outside -min 0 [get_ports {llr*_valid llr*_data* llr*_tag* dec*_ready}]

# clk: scan ports, strobed by the tester at 40% of the shift period
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# clk: reset
set_input_delay {*}$outside 0 [get_ports rst_n]

# rst_n is asynchronous and enters a two-stage synchronizer in top_reset, in this mode as in
# the functional one, so only its wire is bounded, to one clk period, and it has no hold check
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# reg_clk: register port
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 3200 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_output_delay {*}$outside -max 3200 [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {csr_ack csr_rdata*}]

# reg_clk: reset
set_input_delay {*}$outside 0 [get_ports reg_rst_n]

# reg_rst_n is asynchronous and enters a two-stage synchronizer in top_reset, so only its
# wire is bounded, to one reg_clk period, and it has no hold check
set_max_delay 8000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between clk and reg_clk in shift
# scan_en holds every flop of the top on its SI pin in this mode, so what the other clock's
# registers drive into a flop's functional D pin is not captured while shifting. As in the
# functional mode, those wires are bounded (here by one shift period) and their hold is not
# checked; the scan paths between the clocks run through the lockup latches to SI pins and
# keep both checks.
proc functional_data_pins { clock } {
  set pins {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if { [string match */D [get_full_name $pin]] } {
      lappend pins $pin
    }
  }
  return $pins
}
# reg_clk data into the functional D pins of clk registers is not captured in shift: one shift period bounds it
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [functional_data_pins clk]
# reg_clk data into the functional D pins of clk registers is not captured in shift, so hold is not checked
set_false_path -hold -from [get_clocks reg_clk] -to [functional_data_pins clk]
# clk data into the functional D pins of reg_clk registers is not captured in shift: one shift period bounds it
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [functional_data_pins reg_clk]
# clk data into the functional D pins of reg_clk registers is not captured in shift, so hold is not checked
set_false_path -hold -from [get_clocks clk] -to [functional_data_pins reg_clk]
