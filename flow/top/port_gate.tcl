# burst port clock gate clocked later, sourced by flow/common/post_cts.tcl once the tree is built and ahead of the
# repair (POST_TREE_EDIT_TCL)
# The port gate's enable comes from ref_valid, which the port budget leaves 500 ps after the mean clock arrival, but
# the tree clocks the gate early because its ICGx1 is slow into its gated branch (146 ps into the first buffer). An
# ICGx4 clocks the port registers about 100 ps earlier, and seven clock buffers ahead of the gate clock it about 160 ps
# later, which leaves the registers about 65 ps later than before and nearer the mean arrival. The hold repair that
# follows covers their inputs from ref_data. Routed without this edit (top-route-3), the gate's enable missed setup by
# 83.6 ps at SS and the burst port registers sat 77.1 ps ahead of the mean clock arrival (at most 50).
set gate u_burst_in.u_port_gate.u_icg
set gate_inst [[ord::get_db_block] findInst $gate]
if {$gate_inst eq "NULL"} {
  error "port_gate: no instance $gate"
}
$gate_inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]

# the tree stage's edits above left the estimated parasitics stale, which insert_buffer refuses (EST-0104)
estimate_parasitics -placement
for {set index 0} {$index < 7} {incr index} {
  set clock_net [get_full_name [get_nets -of_objects [get_pins $gate/CLK]]]
  insert_buffer -net $clock_net -load_pins [get_pins $gate/CLK] -buffer_cell BUFx12_ASAP7_75t_L \
    -buffer_name port_gate_delay_$index -net_name port_gate_delay_net_$index
}
puts "port_gate: $gate resized to ICGx4_ASAP7_75t_R behind 7 clock buffers"
