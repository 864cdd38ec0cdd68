source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1000 [get_ports clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional operation
# The system holds both test controls low outside test, so the scan enable and the clock gates' test enable carry no functional path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the window macro has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port environment
# Every input comes from the specification's BUFx4. The top drives each lane clock pin from a clock buffer beside it
# (flow/top/lane_clock.tcl): with one leaf of the top's tree driving two lanes 60 um apart, the top gave 160 ps at SS
# there, and flat timing then clocked the lane's registers up to 22 ps later than the lane's own run did.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# The lane's views drop the driving cells, which write_timing_model would count into every arc, and take the clock
# ports' transition from these two lines instead; flat timing holds the top's lane clock pins to the largest. Where a
# driving cell is set, timing takes the cell's own edge and these lines have no effect.
set_input_transition -max 30 [get_ports {clk ring_clk}]
set_input_transition -min 10 [get_ports {clk ring_clk}]
set_load 5 [all_outputs]

# broadcast bus from the spine
set core_outside [at_mean_arrival clk]
set bus_inputs [get_ports {bus_valid bus_cmd[*] bus_addr[*] bus_data[*]}]
set_input_delay {*}$core_outside -max 650 $bus_inputs
set_input_delay {*}$core_outside -min 0 $bus_inputs

# bus credits to the dispatcher
set credit_outputs [get_ports {bus_credit[*] slot_free}]
set_output_delay {*}$core_outside -max 650 $credit_outputs
set_output_delay {*}$core_outside -min 0 $credit_outputs

# samples to the collector
set sample_inputs [get_ports -filter "direction == input" smp_*]
set_input_delay {*}$core_outside -max 650 $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs
set sample_outputs [get_ports -filter "direction == output" smp_*]
set_output_delay {*}$core_outside -max 650 $sample_outputs
set_output_delay {*}$core_outside -min 0 $sample_outputs

# scan chains on the core clock
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 650 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 650 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 6500 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_outside -max 6500 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out[*]}]

# scan chain on the ring clock
set_input_delay {*}$ring_outside -max 6500 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 6500 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# resets
# Both resets are asynchronous and enter through reset_sync, so only their spread to the synchroniser is bounded.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock domain crossings
# The clocks are asynchronous and every crossing goes through sync_2ff or holds its data under a synchronised request, so the data path is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
