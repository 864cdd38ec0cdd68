# the functional constraints with both test controls free
# The flow times the scan paths in the functional mode too, so that the chains get hold repair; sign-off's modes hold
# the test controls by case analysis.
source $::env(BIPRED_FUNC_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# test controls
# The tester changes scan_en and test_mode only while both clocks are stopped, and the test clocks run at 10 ns, so the
# controls are bounded to half a test period and have no hold check.
set test_controls [get_ports {scan_en test_mode}]
set_max_delay -ignore_clock_latency 5000 -from $test_controls
set_false_path -hold -from $test_controls

# scan outputs
# The gate ahead of each scan_out port passes its chain only while scan_en is high, which the functional mode holds
# low, so setup to these ports has no functional meaning at the core clock; sign-off's shift mode times them at the
# tester's rate. Timed here, the top's last chain flops missed setup to scan_out by up to 116 ps at global routing.
set_false_path -setup -to [get_ports {scan_out[*]}]

# the lanes' clocked outputs, for hold repair
# A lane's view gives each clocked output one arc, which write_timing_model takes from the latest arrival without
# derates; the top then applies the early derate of 0.95 to it. Flat, with each lane's own netlist and parasitics at
# FF, u_lane7's bus_credit[0] left 252.6 ps after its clock pin against the view's 271.9 ps at the top (top sign-off
# run 8, lane sign-off run 11), so hold from it to u_dispatch.credit_pulse[14] passed at the top by 2.5 ps and missed
# flat by 13.3 ps. In the lane alone at FF, each output's earliest arrival with derates is 0.91 to 0.92 of its
# latest one without them (bus_credit, slot_free, smp_valid, smp_data) and 0.87 for ring_out. The flow times the
# lanes' arcs at 0.85 early, so that hold repair leaves room for both; sign-off's constraints keep the 0.95 of every
# cell.
set_timing_derate -early -cell_delay 0.85 [get_cells -filter "ref_name == bipred_lane" *]
