# Release 2.0, the 1 GHz speed grade. The core clock's period is set here
# once; the divided clock, the forwarded clock and the reset bounds follow it.
# The port delays are the neighbours' and keep their absolute values, so each
# edge's budget inside the block is the period less the same delay as at
# 900 MHz.
set clk_period 1000

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]

# The divided clock is defined on the output of the test bypass mux, not on the
# divider flop, because a clock on the divider's own output stops the tree
# builder. The mux wrapper also holds the inverter of its select.
set ctl_mux [get_cells -hierarchical *u_clk_rst*u_ctl_mux* -filter "ref_name !~ *INV*"]
set ctl_mux_out [get_pins -of_objects $ctl_mux -filter "direction == output"]
create_generated_clock -name clk_ctl -source [get_ports clk] -divide_by 2 $ctl_mux_out

# The forwarded control clock is timed at its output pin.
create_generated_clock -name axi_clk -source $ctl_mux_out -master_clock clk_ctl -divide_by 1 [get_ports axi_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode runs the divided clock and no scan shift.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# BOUNDARY
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# DESIGN RULES
# No net drives more than 32 pins. A wider data net is slow, and its wire is
# poorly estimated before routing (one OR2x6 on the TCP state's row path drove
# 45 loads), so repair splits it into a buffer tree. The tree step copies the
# clock gates to the same bound.
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival clk_ctl]

# WEST: ACKNOWLEDGMENTS AND RETRANSMIT REQUESTS
set_input_delay {*}$core -max 400 [get_ports {ack_valid ack_data[*] rtx_valid rtx_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ack_valid ack_data[*] rtx_valid rtx_data[*]}]
set_output_delay {*}$core -max 400 [get_ports {ack_ready rtx_ready}]
set_output_delay {*}$core -min 0 [get_ports {ack_ready rtx_ready}]

# NORTH: DMA REQUESTS
set_input_delay {*}$core -max 550 [get_ports dmareq_ready]
set_input_delay {*}$core -min 0 [get_ports dmareq_ready]
set_output_delay {*}$core -max 550 [get_ports {dmareq_valid dmareq_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {dmareq_valid dmareq_data[*]}]

# NORTH: READ DATA
set_input_delay {*}$core -max 610 [get_ports {dmard_valid dmard_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {dmard_valid dmard_data[*]}]
set_output_delay {*}$core -max 610 [get_ports dmard_credit]
set_output_delay {*}$core -min 0 [get_ports dmard_credit]

# EAST: SEGMENTS
set_input_delay {*}$core -max 500 [get_ports tx_ready]
set_input_delay {*}$core -min 0 [get_ports tx_ready]
set_output_delay {*}$core -max 500 [get_ports {tx_valid tx_data[*] tx_keep[*] tx_first tx_last tx_desc[*]}]
set_output_delay {*}$core -min 0 [get_ports {tx_valid tx_data[*] tx_keep[*] tx_first tx_last tx_desc[*]}]

# SOUTH: TASKS
set_input_delay {*}$core -max 500 [get_ports {task_valid task_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {task_valid task_data[*]}]
set_output_delay {*}$core -max 500 [get_ports {task_ready task_done_valid task_done_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {task_ready task_done_valid task_done_data[*]}]

# SOUTH: CONTROL PORT ON THE DIVIDED CLOCK
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$control -max 1100 $axi_inputs
set_input_delay {*}$control -min 0 $axi_inputs
set_output_delay {*}$control -max 1100 $axi_outputs
set_output_delay {*}$control -min 0 $axi_outputs

# SOUTH: TEST
set_input_delay {*}$core -max 400 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$core -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# RESETS
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$control -max 1100 [get_ports axi_aresetn]
set_input_delay {*}$control -min 0 [get_ports axi_aresetn]
# rst_n and axi_aresetn are asynchronous and enter only the first stage of their
# synchronizers, so each is bounded to one cycle of its slower destination clock
# after its port budget, instead of being timed to a clock edge.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# See rst_n above; axi_aresetn also reaches a synchronizer on the control clock.
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports axi_aresetn]
# rst_n and axi_aresetn are asynchronous, so no hold relation to any clock exists.
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
