`timescale 1ns/1ps

module glitch_harness;

  pds_tb bench ();

  longint start_cycle;
  longint window_cycles;
  string  dump_file;
  int     launch_ps;

  // INPUT LAUNCH
  // The bench drives the inputs timed on clk at the clk pin's edge, where the
  // constraints launch them at the mean arrival of clk at the registers. The
  // block's pins take them that much later, so that the timed run does not
  // capture them one cycle early at registers whose clock comes later. The
  // control port's inputs follow axi_clk, which the block drives itself.
  // Each copy takes the bench's value at time 0 too, since an input that the
  // bench never changes would otherwise stay X.
  logic         ack_valid;
  logic [95:0]  ack_data;
  logic         rtx_valid;
  logic [47:0]  rtx_data;
  logic         dmareq_ready;
  logic         dmard_valid;
  logic [127:0] dmard_data;
  logic         tx_ready;
  logic         task_valid;
  logic [127:0] task_data;

  always begin ack_valid <= #(launch_ps * 1ps) bench.ack_valid; @(bench.ack_valid); end
  always begin ack_data <= #(launch_ps * 1ps) bench.ack_data; @(bench.ack_data); end
  always begin rtx_valid <= #(launch_ps * 1ps) bench.rtx_valid; @(bench.rtx_valid); end
  always begin rtx_data <= #(launch_ps * 1ps) bench.rtx_data; @(bench.rtx_data); end
  always begin dmareq_ready <= #(launch_ps * 1ps) bench.dmareq_ready; @(bench.dmareq_ready); end
  always begin dmard_valid <= #(launch_ps * 1ps) bench.dmard_valid; @(bench.dmard_valid); end
  always begin dmard_data <= #(launch_ps * 1ps) bench.dmard_data; @(bench.dmard_data); end
  always begin tx_ready <= #(launch_ps * 1ps) bench.tx_ready; @(bench.tx_ready); end
  always begin task_valid <= #(launch_ps * 1ps) bench.task_valid; @(bench.task_valid); end
  always begin task_data <= #(launch_ps * 1ps) bench.task_data; @(bench.task_data); end

  initial begin
    force bench.dut.ack_valid = ack_valid;
    force bench.dut.ack_data = ack_data;
    force bench.dut.rtx_valid = rtx_valid;
    force bench.dut.rtx_data = rtx_data;
    force bench.dut.dmareq_ready = dmareq_ready;
    force bench.dut.dmard_valid = dmard_valid;
    force bench.dut.dmard_data = dmard_data;
    force bench.dut.tx_ready = tx_ready;
    force bench.dut.task_valid = task_valid;
    force bench.dut.task_data = task_data;
  end

  // The dump opens one cycle before the window and closes one cycle after
  // it. The bench's cycle count is dumped with the netlist's nets, so that the
  // counting script finds the window's edges in the dump itself.
  initial begin
    if (!$value$plusargs("window_start=%d", start_cycle) || !$value$plusargs("window_cycles=%d", window_cycles)
        || !$value$plusargs("dump=%s", dump_file) || !$value$plusargs("launch_ps=%d", launch_ps)) begin
      $display("HARNESS FAIL give +window_start, +window_cycles, +dump and +launch_ps");
      $finish;
    end
    if (start_cycle < 2 || window_cycles < 1 || launch_ps < 0 || launch_ps > 500) begin
      $display("HARNESS FAIL window from cycle %0d for %0d cycles, inputs %0d ps late", start_cycle, window_cycles,
               launch_ps);
      $finish;
    end
    @(posedge bench.clk iff bench.cycle == start_cycle - 1);
    $dumpfile(dump_file);
    $dumpvars(0, bench.cycle);
    $dumpvars(1, bench.dut);
    @(posedge bench.clk iff bench.cycle == start_cycle);
    $display("WINDOW start cycle %0d at %0t", start_cycle, $realtime);
    @(posedge bench.clk iff bench.cycle == start_cycle + window_cycles);
    $display("WINDOW end cycle %0d at %0t", start_cycle + window_cycles, $realtime);
    @(posedge bench.clk);
    $dumpflush;
    $display("WINDOW DONE bench errors %0d", bench.error_count());
    $finish;
  end

endmodule
