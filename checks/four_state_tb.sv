`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam int  RESET_CYCLES = 8;
  localparam int  FULL_RESET_CYCLES = 24;
  localparam int  LOW_FROM_CYCLE = 3;        // ready and valid low from this edge of the reset's clock
  localparam int  SWEEP_LIMIT = 5000;
  localparam int  AFTER_SWEEP = 200;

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

  // DIVIDER START
  // The divider that makes axi_clk toggles through the reset with no reset
  // of its own, so a four-state run cannot know its phase and axi_clk would
  // stay unknown. Its power-on value is given here (+divider_start=0 or 1)
  // by a force released before the first clk edge, since always_ff allows no
  // second writer, and every other flop starts unknown.
  int divider_start = -1;

  task automatic start_divider();
    void'($value$plusargs("divider_start=%d", divider_start));
    if (divider_start != 0 && divider_start != 1) begin
      $error("give the divider's power-on value as +divider_start=0 or +divider_start=1");
      $display("FOUR STATE FAIL");
      $finish;
    end
    force dut.u_clk_rst.div_q = divider_start[0];
    fork
      begin
        #(CLK_PERIOD / 4);
        release dut.u_clk_rst.div_q;
      end
    join_none
    $display("divider starts at %0d", divider_start);
  endtask

  // CONTROL OUTPUTS
  // The first seven are the core's ready and valid outputs, the next five
  // the control port's.
  localparam int OUTPUT_COUNT = 17;
  localparam int CORE_HANDSHAKES = 7;
  localparam int CONTROL_HANDSHAKES = 5;

  string names [OUTPUT_COUNT] = '{
    "ack_ready", "rtx_ready", "dmareq_valid", "dmard_credit", "tx_valid", "task_ready", "task_done_valid",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid",
    "tx_first", "tx_last", "axi_clk", "axi_bresp", "axi_rresp"
  };

  function automatic logic [1:0] output_value(int index);
    case (index)
      0:       return {1'b0, ack_ready};
      1:       return {1'b0, rtx_ready};
      2:       return {1'b0, dmareq_valid};
      3:       return {1'b0, dmard_credit};
      4:       return {1'b0, tx_valid};
      5:       return {1'b0, task_ready};
      6:       return {1'b0, task_done_valid};
      7:       return {1'b0, axi_awready};
      8:       return {1'b0, axi_wready};
      9:       return {1'b0, axi_bvalid};
      10:      return {1'b0, axi_arready};
      11:      return {1'b0, axi_rvalid};
      12:      return {1'b0, tx_first};
      13:      return {1'b0, tx_last};
      14:      return {1'b0, axi_clk};
      15:      return axi_bresp;
      default: return axi_rresp;
    endcase
  endfunction

  // EDGE COUNTS
  // Rising edges of clk and of axi_clk from time 0. An edge out of or into
  // an unknown level is not counted.
  int clk_rises = 0;
  int axi_rises = 0;
  int clk_since_axi_rise = 0;
  logic axi_clk_last = 1'bx;

  always @(posedge clk) begin
    clk_rises <= clk_rises + 1;
    clk_since_axi_rise <= clk_since_axi_rise + 1;
  end

  always @(axi_clk) begin
    if (axi_clk === 1'b1 && axi_clk_last === 1'b0) begin
      axi_rises <= axi_rises + 1;
      clk_since_axi_rise <= 0;
    end
    axi_clk_last = axi_clk;
  end

  // CHECK AT EVERY EDGE
  // The pins, the phase and the counts change only through nonblocking
  // assignments, so every check at a clk edge sees the state before it.
  string phase = "in the power-on reset";
  int core_fall = 0;                         // clk_rises when rst_n fell
  int control_fall = 0;                      // axi_rises when axi_aresetn fell
  bit checking = 1'b0;
  int checked_edges = 0;
  int fault_edges = 0;
  int core_low_edges = 0;
  int control_low_edges = 0;
  bit reported [string];

  function automatic void report(string fault, string name);
    string key = {fault, " ", name, " ", phase};
    if (!reported.exists(key)) begin
      reported[key] = 1'b1;
      $display("%s %s at %.3f ns %s", fault, name, $realtime, phase);
    end
  endfunction

  always @(posedge clk or negedge clk) begin
    logic [1:0] value;
    bit core_low;
    bit control_low;
    bit fault;
    core_low = rst_n === 1'b0 && clk_rises - core_fall >= LOW_FROM_CYCLE;
    control_low = axi_aresetn === 1'b0 && axi_rises - control_fall >= LOW_FROM_CYCLE;
    fault = 1'b0;
    if (core_low) core_low_edges++;
    if (control_low) control_low_edges++;
    if (checking || core_low || control_low) checked_edges++;

    for (int i = 0; i < OUTPUT_COUNT; i++) begin
      value = output_value(i);
      if ((i < CORE_HANDSHAKES && core_low)
          || (i >= CORE_HANDSHAKES && i < CORE_HANDSHAKES + CONTROL_HANDSHAKES && control_low)) begin
        if ($isunknown(value)) begin
          report("UNKNOWN", names[i]);
          fault = 1'b1;
        end else if (value != '0) begin
          report("HIGH", names[i]);
          fault = 1'b1;
        end
      end else if (checking && $isunknown(value)) begin
        report("UNKNOWN", names[i]);
        fault = 1'b1;
      end
    end

    // axi_clk is clk divided by two, so it must rise within every two clk
    // cycles of a reset.
    if (clk && (rst_n === 1'b0 || axi_aresetn === 1'b0) && clk_since_axi_rise >= 2) begin
      report("STOPPED", "axi_clk");
      fault = 1'b1;
    end
    if (fault) fault_edges++;
  end

  // SEQUENCE
  bit failed = 1'b0;

  task automatic wait_for_sweep();
    int cycles = 0;
    while (dut.core_ready !== 1'b1 && cycles < SWEEP_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (dut.core_ready !== 1'b1) begin
      $error("initialization sweep has not ended %0d cycles %s", SWEEP_LIMIT, phase);
      failed = 1'b1;
    end else begin
      $display("initialization sweep ended %0d cycles %s", cycles, phase);
    end
  endtask

  // Both pins of a full reset fall and rise together. A control reset alone
  // lasts its cycles of axi_clk, counted as rising edges, and gives up after
  // four times as many clk cycles if axi_clk has stopped.
  task automatic apply_reset(string name, bit core, bit control, int cycles);
    int core_checks = core_low_edges;
    int control_checks = control_low_edges;
    int clk_start;
    int axi_start;
    int waited = 0;
    realtime release_time;

    @(negedge clk);
    phase <= {"in the ", name};
    if (core) begin
      rst_n <= 1'b0;
      core_fall <= clk_rises;
    end
    if (control) begin
      axi_aresetn <= 1'b0;
      control_fall <= axi_rises;
    end
    clk_start = clk_rises;
    axi_start = axi_rises;

    if (core) begin
      repeat (cycles) @(posedge clk);
    end else begin
      while (axi_rises - axi_start < cycles && waited < 4 * cycles) begin
        @(posedge clk);
        waited++;
      end
    end
    @(negedge clk);
    release_time = $realtime;
    rst_n <= 1'b1;
    axi_aresetn <= 1'b1;
    phase <= {"after the ", name};
    @(posedge clk);
    released(name, release_time, clk_rises - clk_start, axi_rises - axi_start,
             core_low_edges - core_checks, control_low_edges - control_checks, core, control);
  endtask

  // A reset whose ready and valid outputs were never checked fails, so a
  // stopped clock cannot pass the rule by default. The outputs are listed as
  // they stand at the release.
  task automatic released(string name, realtime release_time, int clk_edges, int axi_edges, int core_checks,
                          int control_checks, bit core, bit control);
    $display("%s released at %.3f ns after %0d clk and %0d axi_clk rising edges, ready and valid low at %0d core and %0d control edges",
             name, release_time, clk_edges, axi_edges, core_checks, control_checks);
    if (core && core_checks == 0) begin
      unchecked(name, "core", 0, CORE_HANDSHAKES);
    end
    if (control && control_checks == 0) begin
      unchecked(name, "control port", CORE_HANDSHAKES, CORE_HANDSHAKES + CONTROL_HANDSHAKES);
    end
  endtask

  task automatic unchecked(string name, string domain, int first, int last);
    string values = "";
    for (int i = first; i < last; i++) begin
      values = {values, $sformatf(" %s=%b", names[i], output_value(i)[0])};
    end
    $display("UNCHECKED %s outputs in the %s, at the release%s", domain, name, values);
    failed = 1'b1;
  endtask

  // The design's own assertions are held off until the resets have reached
  // every register, because the synchronizers start unknown.
  initial begin
    realtime power_on_release;

    start_divider();
    $assertoff(0, dut);

    // POWER-ON RESET
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    power_on_release = $realtime;
    rst_n <= 1'b1;
    axi_aresetn <= 1'b1;
    phase <= "after the power-on reset";
    checking <= 1'b1;
    $asserton(0, dut);
    @(posedge clk);
    released("power-on reset", power_on_release, clk_rises, axi_rises, core_low_edges, control_low_edges, 1'b1, 1'b1);
    wait_for_sweep();
    repeat (AFTER_SWEEP) @(posedge clk);

    // LATER RESETS
    apply_reset("full reset", 1'b1, 1'b1, FULL_RESET_CYCLES);
    wait_for_sweep();
    repeat (AFTER_SWEEP) @(posedge clk);

    apply_reset("core reset", 1'b1, 1'b0, RESET_CYCLES);
    wait_for_sweep();
    repeat (AFTER_SWEEP) @(posedge clk);

    apply_reset("control reset", 1'b0, 1'b1, RESET_CYCLES);
    repeat (AFTER_SWEEP) @(posedge clk);

    $display("%0d edges checked, %0d with a fault", checked_edges, fault_edges);
    if (failed || fault_edges != 0 || checked_edges == 0) begin
      $error("control outputs unknown or not held low in reset");
      $display("FOUR STATE FAIL");
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
