# The clocks set back to ideal before the model is written, as a session
# that never read the built tree would leave them.
unset_propagated_clock [all_clocks]

# ack_valid held constant, so that the model loses its arcs.
set_case_analysis 0 [get_ports ack_valid]
