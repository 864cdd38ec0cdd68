source /opt/signoff/sdc.tcl

# core clock at the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]

# ring clock at the tester's shift rate
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift
# The tester holds both test controls high for the whole shift, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# ports on the core clock
set core_outside [at_mean_arrival clk]
set core_inputs [get_ports {bus_valid bus_cmd[*] bus_addr[*] bus_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_inputs [concat $core_inputs [get_ports -filter "direction == input" smp_*]]
set_input_delay {*}$core_outside -max 6500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {bus_credit[*] slot_free scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_outputs [concat $core_outputs [get_ports -filter "direction == output" smp_*]]
set_output_delay {*}$core_outside -max 6500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# register ring and its scan chain
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in[*] scan_in[7]}]
set_input_delay {*}$ring_outside -max 6500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out[*] scan_out[7]}]
set_output_delay {*}$ring_outside -max 6500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# resets
# Both resets are asynchronous and enter through reset_sync, so only their spread to the synchroniser is bounded.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock domain crossings
# The tester's two shift clocks are not aligned, and no chain crosses between them, so the functional crossings keep their bound of one period and no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
