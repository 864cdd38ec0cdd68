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
