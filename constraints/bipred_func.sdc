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

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# descriptors on the west edge
set core_outside [at_mean_arrival clk]
set desc_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -max 400 $desc_inputs
set_input_delay {*}$core_outside -min 0 $desc_inputs
set_output_delay {*}$core_outside -max 400 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]

# reference bursts on the west edge
set ref_inputs [get_ports {ref_valid ref_data[*] ref_sel ref_last}]
set_input_delay {*}$core_outside -max 500 $ref_inputs
set_input_delay {*}$core_outside -min 0 $ref_inputs
set_output_delay {*}$core_outside -max 500 [get_ports ref_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ref_ready]

# blended rows on the east edge
set_input_delay {*}$core_outside -max 450 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set out_outputs [get_ports {out_valid out_data[*] out_tag[*]}]
set_output_delay {*}$core_outside -max 450 $out_outputs
set_output_delay {*}$core_outside -min 0 $out_outputs

# scan chains on the core clock
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 500 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 500 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# scan inputs carry no functional path
# scan_in[k] drives u_lane0/scan_in[k] alone, and in the lane it reaches only scan flops' SI pins, which a flop takes
# when its SE, scan_en, is high; scan_en is held low here, and check_floorplan's scan/enable check holds every scan
# flop's SE on scan_en. The lane's views keep their scan pins' arcs for the shift mode, with no condition on scan_en,
# so the setup check from these ports into u_lane0 is false in this mode; hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]

# register ring and its scan chain on the south edge
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in[*] scan_in[7]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out[*] scan_out[7]}]
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# resets
# Both resets are asynchronous and enter through reset_sync, so only their spread to the synchronisers, here and in every lane, is bounded.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency 1000 -to [get_pins {u_lane*/rst_n u_lane*/ring_rst_n}]
set_false_path -hold -to [get_pins {u_lane*/rst_n u_lane*/ring_rst_n}]

# clock domain crossings
# The clocks are asynchronous and every crossing goes through sync_2ff or holds its data under a synchronised request, so the data path is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
