// Control clock divider with test select, reset synchronizers and the core ready flag.
module pds_clk_rst (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_aresetn,
  input  logic test_mode,
  input  logic scan_en,
  input  logic tcp_sweep_done,
  input  logic sched_sweep_done,
  output logic clk_ctl,
  output logic axi_clk,
  output logic core_rst,
  output logic ctl_rst,
  output logic core_ready
);

  logic       axi_rst;                           // axi_aresetn in the clk domain
  logic       both_rst;
  logic       ctl_sync_rst;
  logic       div_q;
  logic [3:0] restart_q;

  // RESET SYNCHRONIZERS
  pds_rst_sync u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (core_rst)
  );

  pds_rst_sync u_div_sync (
    .clk   (clk),
    .rst_n (axi_aresetn),
    .rst   (axi_rst)
  );

  pds_rst_sync u_ctl_sync (
    .clk   (clk_ctl),
    .rst_n (axi_aresetn),
    .rst   (ctl_sync_rst)
  );

  // DIVIDER
  // The divider runs through every reset, so that the control port and a
  // master on axi_clk are reset while both pins are low. It is restarted at
  // 0 in the first cycle after a full reset, which gives a simulation from
  // an unknown state a known control clock.
  assign both_rst = core_rst & axi_rst;

  always_ff @(posedge clk) begin
    if (restart_q[0] & ~both_rst) begin
      div_q <= 1'b0;
    end else begin
      div_q <= ~div_q;
    end
  end

  pds_clk_mux u_ctl_mux (
    .divided_clk (div_q),
    .core_clk    (clk),
    .select_core (test_mode),
    .out_clk     (clk_ctl)
  );

  assign axi_clk = clk_ctl;

  // CONTROL RESET
  // The control domain is also held in reset for four core cycles after a
  // full reset, which covers the first two edges of the restarted divider,
  // so that its reset does not depend on the divider's state during the
  // reset.
  always_ff @(posedge clk) begin
    if (both_rst) begin
      restart_q <= '1;
    end else begin
      restart_q <= {restart_q[2:0], 1'b0};
    end
  end

  assign ctl_rst = ctl_sync_rst | restart_q[3];

  // CORE READY
  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_ready <= 1'b0;
    end else if (tcp_sweep_done && sched_sweep_done) begin
      core_ready <= 1'b1;
    end
  end

endmodule
