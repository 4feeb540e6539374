`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam int  RESET_CYCLES = 8;
  localparam int  SETTLE_CYCLES = 10;        // after release, before the first check
  localparam int  SWEEP_LIMIT = 5000;
  localparam int  AFTER_SWEEP = 200;
  localparam int  REPORT_LIMIT = 20;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_aresetn = 1'b0;
  logic [15:0]  scan_out;

  logic         ack_ready;
  logic         rtx_ready;
  logic         dmareq_valid;
  logic [95:0]  dmareq_data;
  logic         dmard_credit;
  logic         tx_valid;
  logic [255:0] tx_data;
  logic [31:0]  tx_keep;
  logic         tx_first;
  logic         tx_last;
  logic [63:0]  tx_desc;
  logic         task_ready;
  logic         task_done_valid;
  logic [47:0]  task_done_data;
  logic         axi_clk;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // DESIGN
  // Handshake inputs are held idle and every data input is left unknown, so
  // an output that follows idle data is caught too.
  choiseul_pds dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_aresetn     (axi_aresetn),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out),
    .ack_valid       (1'b0),
    .ack_data        ('x),
    .ack_ready       (ack_ready),
    .rtx_valid       (1'b0),
    .rtx_data        ('x),
    .rtx_ready       (rtx_ready),
    .dmareq_valid    (dmareq_valid),
    .dmareq_data     (dmareq_data),
    .dmareq_ready    (1'b1),
    .dmard_valid     (1'b0),
    .dmard_data      ('x),
    .dmard_credit    (dmard_credit),
    .tx_valid        (tx_valid),
    .tx_data         (tx_data),
    .tx_keep         (tx_keep),
    .tx_first        (tx_first),
    .tx_last         (tx_last),
    .tx_desc         (tx_desc),
    .tx_ready        (1'b1),
    .task_valid      (1'b0),
    .task_data       ('x),
    .task_ready      (task_ready),
    .task_done_valid (task_done_valid),
    .task_done_data  (task_done_data),
    .axi_clk         (axi_clk),
    .axi_awvalid     (1'b0),
    .axi_awready     (axi_awready),
    .axi_awaddr      ('x),
    .axi_wvalid      (1'b0),
    .axi_wready      (axi_wready),
    .axi_wdata       ('x),
    .axi_wstrb       ('x),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (1'b0),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (1'b0),
    .axi_arready     (axi_arready),
    .axi_araddr      ('x),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (1'b0),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp)
  );

  // CONTROL OUTPUTS
  localparam int CONTROL_COUNT = 17;
  string names [CONTROL_COUNT] = '{
    "ack_ready", "rtx_ready", "dmareq_valid", "dmard_credit", "tx_valid", "tx_first", "tx_last",
    "task_ready", "task_done_valid", "axi_clk", "axi_awready", "axi_wready", "axi_bvalid",
    "axi_bresp", "axi_arready", "axi_rvalid", "axi_rresp"
  };

  function automatic logic [CONTROL_COUNT-1:0] unknown_outputs();
    logic [CONTROL_COUNT-1:0] unknown;
    unknown = {
      $isunknown(ack_ready), $isunknown(rtx_ready), $isunknown(dmareq_valid), $isunknown(dmard_credit),
      $isunknown(tx_valid), $isunknown(tx_first), $isunknown(tx_last), $isunknown(task_ready),
      $isunknown(task_done_valid), $isunknown(axi_clk), $isunknown(axi_awready), $isunknown(axi_wready),
      $isunknown(axi_bvalid), $isunknown(axi_bresp), $isunknown(axi_arready), $isunknown(axi_rvalid),
      $isunknown(axi_rresp)
    };
    return unknown;
  endfunction

  // CHECK AT EVERY EDGE
  bit checking = 1'b0;
  int checked_edges = 0;
  int unknown_edges = 0;
  int reports = 0;

  always @(posedge clk or negedge clk) begin
    logic [CONTROL_COUNT-1:0] unknown;
    if (checking) begin
      checked_edges++;
      unknown = unknown_outputs();
      if (unknown != '0) begin
        unknown_edges++;
        for (int i = 0; i < CONTROL_COUNT; i++) begin
          if (unknown[CONTROL_COUNT-1-i] && reports < REPORT_LIMIT) begin
            $display("UNKNOWN %s at %.3f ns", names[i], $realtime);
            reports++;
          end
        end
      end
    end
  end

  // SEQUENCE
  int sweep_cycles;

  // The design's own assertions are held off until the resets have reached
  // every register, because the synchronizers start unknown.
  initial begin
    $assertoff(0, dut);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    $asserton(0, dut);
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;

    sweep_cycles = 0;
    while (dut.core_ready !== 1'b1 && sweep_cycles < SWEEP_LIMIT) begin
      @(posedge clk);
      sweep_cycles++;
    end
    if (dut.core_ready !== 1'b1) begin
      $error("initialization sweep has not ended after %0d cycles", SWEEP_LIMIT);
      $display("FOUR STATE FAIL");
      $finish;
    end
    $display("initialization sweep ended %0d cycles after the first check", sweep_cycles);

    repeat (AFTER_SWEEP) @(posedge clk);
    checking = 1'b0;
    $display("%0d edges checked, %0d with an unknown control output", checked_edges, unknown_edges);
    if (unknown_edges != 0 || checked_edges == 0) begin
      $error("control outputs unknown after reset");
      $display("FOUR STATE FAIL");
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
