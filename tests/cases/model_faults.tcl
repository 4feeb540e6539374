# The clocks set back to ideal before the model is written, as a session
# that never read the built tree would leave them.
unset_propagated_clock [all_clocks]

# ack_valid held constant, so that the model loses its arcs.
set_case_analysis 0 [get_ports ack_valid]

# The first flops of the reset synchronizers given 800 ps of clock latency
# that the tree does not have, so that the model's reset arcs gain it.
set first_flops [get_cells -hierarchical *u_clk_rst*meta_q*]
if {![llength $first_flops]} {
  error "model_faults.tcl: no first flop of a reset synchronizer"
}
foreach flop $first_flops {
  set_clock_latency 800 [get_pins [get_full_name $flop]/CLK]
}
