# test_mode held at 0 as in the functional mode, so that the clock mux
# selects the divider, which the shift constraints do not clock, and the
# model loses its arc to axi_clk.
set_case_analysis 0 [get_ports test_mode]

# scan_in[0] held constant, so that the first chain's input loses its arcs.
set_case_analysis 0 [get_ports {scan_in[0]}]
