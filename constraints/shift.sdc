# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

# The test bypass mux passes the core clock in this mode, so the control clock
# is the core clock itself, defined on the mux output as in functional mode.
set ctl_mux [get_cells -hierarchical *u_clk_rst*u_ctl_mux* -filter "ref_name !~ *INV*"]
set ctl_mux_out [get_pins -of_objects $ctl_mux -filter "direction == output"]
create_generated_clock -name clk_ctl -source [get_ports clk] -divide_by 1 -combinational $ctl_mux_out

# The forwarded control clock is timed at its output pin.
create_generated_clock -name axi_clk -source $ctl_mux_out -master_clock clk_ctl -divide_by 1 [get_ports axi_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Scan shift selects the core clock through the bypass mux.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# ALL INTERFACES ON THE CORE CLOCK
set core_inputs [get_ports {ack_valid ack_data[*] rtx_valid rtx_data[*] dmareq_ready dmard_valid dmard_data[*]
  tx_ready task_valid task_data[*] scan_in[*] scan_en test_mode}]
set core_outputs [get_ports {ack_ready rtx_ready dmareq_valid dmareq_data[*] dmard_credit tx_valid tx_data[*]
  tx_keep[*] tx_first tx_last tx_desc[*] task_ready task_done_valid task_done_data[*] scan_out[*]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# CONTROL PORT
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$control -max 3000 $axi_inputs
set_input_delay {*}$control -min 0 $axi_inputs
set_output_delay {*}$control -max 3000 $axi_outputs
set_output_delay {*}$control -min 0 $axi_outputs

# RESETS
set_input_delay {*}$core -max 3000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$control -max 3000 [get_ports axi_aresetn]
set_input_delay {*}$control -min 0 [get_ports axi_aresetn]
# rst_n and axi_aresetn are asynchronous and enter only the first stage of their
# synchronizers, so they are bounded to one shift cycle instead of being timed
# to a clock edge.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn}]
# rst_n and axi_aresetn are asynchronous, so no hold relation to any clock exists.
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
