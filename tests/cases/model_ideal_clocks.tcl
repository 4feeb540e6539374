# The clocks set back to ideal before the model is written, as a session
# that never read the built tree would leave them.
unset_propagated_clock [all_clocks]
