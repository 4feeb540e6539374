// Deficit round-robin scheduler that prefetches one turn and keeps the session progress and settings macros.
module pds_sched
  import pds_pkg::*;
#(
  parameter int NUM_SESSIONS = 256
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        intake_valid,
  input  logic [7:0]  intake_session,
  output logic        sweep_done,

  // ABORT
  input  logic        abort_active,
  input  logic [7:0]  abort_session,
  output logic        abort_hold,
  input  logic        progress_zero_valid,
  output logic        progress_zero_done,

  // PICKS
  output logic        pick_req,
  input  logic        pick_valid,
  input  logic [7:0]  pick_session,
  input  logic [1:0]  pick_slot,
  input  logic [2:0]  pick_pend,
  output logic        hold_a_valid,
  output logic [7:0]  hold_a_session,
  output logic        hold_b_valid,
  output logic [7:0]  hold_b_session,

  // SETTINGS ACCESS
  input  logic        set_valid,
  output logic        set_ready,
  input  logic        set_write,
  input  logic        set_disable,
  input  logic [7:0]  set_session,
  input  logic [63:0] set_wdata,
  output logic        set_done,
  output logic [63:0] set_rdata,

  // TURNS
  output logic        turn_valid,
  input  logic        turn_ready,
  output logic [7:0]  turn_session,
  output logic [1:0]  turn_slot,
  output logic [2:0]  turn_pend,
  output logic [63:0] turn_progress,
  output logic [63:0] turn_settings,
  output logic        turn_renew,
  input  logic        end_valid,
  input  logic [7:0]  end_session,
  input  logic [63:0] end_progress
);

  // SWEEP
  // Every row of both macros is written to zero after reset, whatever the
  // session count, so that no session starts with a stale deficit or weight.
  logic [7:0] sweep_row;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      sweep_row <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_row <= sweep_row + 8'd1;
      sweep_done <= sweep_row == 8'hFF;
    end
  end

  // PICK AND HOLDS
  // hold_b covers the session from its pick until the segmenter takes the
  // turn, hold_a from then until the progress word is written back.
  logic turn_take;
  logic read_wait;                        // picked, macro read not yet issued
  logic read_now;
  logic load_now;
  logic pick_take;
  logic cancel;
  logic disable_write;
  logic zero_write;
  logic set_take;
  logic settings_write;
  logic pick_drop;                        // pick of a session whose settings read disabled

  assign turn_take = turn_valid & turn_ready;
  assign pick_req = sweep_done & ~hold_b_valid;
  assign read_now = read_wait & ~end_valid & ~disable_write & ~zero_write;
  assign turn_session = hold_b_session;

  // ABORTED OR REWRITTEN SESSION
  // A pick of the session that comes out of the search after the abort began
  // is dropped, and a prefetched turn of it is withdrawn unless the segmenter
  // takes it in that cycle. A taken turn ends in the segmenter. A settings
  // write also withdraws the prefetched turn of its session, whose settings
  // were read before it, and the session is picked again.
  //
  // The eligibility vector learns of a settings write only once the session
  // parameters have passed the TCP state pipeline, so the search can pick a
  // session after its settings word was written with the enable bit clear. A
  // pick whose settings word reads disabled is dropped at the load and no
  // turn is offered, since the renewal would otherwise keep such a turn.
  assign settings_write = set_take & (set_write | set_disable);
  assign pick_drop = load_now & ~settings_rdata[SET_ENABLE_BIT];
  assign pick_take = pick_valid & ~(abort_active & (pick_session == abort_session));
  assign cancel = hold_b_valid & ~turn_take
                & ((abort_active & (hold_b_session == abort_session)) | (settings_write & (set_session == hold_b_session)));
  assign abort_hold = (hold_a_valid & (hold_a_session == abort_session))
                    | (hold_b_valid & (hold_b_session == abort_session));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      hold_a_valid <= 1'b0;
      hold_a_session <= '0;
      hold_b_valid <= 1'b0;
      hold_b_session <= '0;
      turn_slot <= '0;
      turn_pend <= '0;
      read_wait <= 1'b0;
      load_now <= 1'b0;
      turn_valid <= 1'b0;
    end else begin
      if (pick_take) begin
        hold_b_valid <= 1'b1;
        hold_b_session <= pick_session;
        turn_slot <= pick_slot;
        turn_pend <= pick_pend + 3'(intake_valid & (intake_session == pick_session));
      end else if (hold_b_valid & ~turn_take & intake_valid & (intake_session == hold_b_session)) begin
        turn_pend <= turn_pend + 3'd1;
      end
      read_wait <= pick_take | (read_wait & ~read_now);
      load_now <= read_now;
      if (load_now) turn_valid <= settings_rdata[SET_ENABLE_BIT];
      if (turn_take) begin
        turn_valid <= 1'b0;
        hold_b_valid <= 1'b0;
        hold_a_valid <= 1'b1;
        hold_a_session <= hold_b_session;
      end else if (end_valid) begin
        hold_a_valid <= 1'b0;
      end
      if (pick_drop) hold_b_valid <= 1'b0;
      if (cancel) begin
        hold_b_valid <= 1'b0;
        turn_valid <= 1'b0;
        read_wait <= 1'b0;
        load_now <= 1'b0;
      end
    end
  end

  // MACRO A, PROGRESS
  // A write-back takes the port first because end_valid cannot wait. The
  // prefetch read of both macros then moves to a later cycle. The abort's
  // zero word waits for a cycle without a write-back.
  logic        zero_pending;
  logic [63:0] progress_rdata;

  assign zero_write = zero_pending & ~end_valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      zero_pending <= 1'b0;
      progress_zero_done <= 1'b0;
    end else begin
      zero_pending <= (zero_pending | progress_zero_valid) & ~zero_write;
      progress_zero_done <= zero_write;
    end
  end

  pds_sram_256x64 u_ram_a (
    .clk   (clk),
    .ce    (~sweep_done | end_valid | zero_write | read_now),
    .we    (~sweep_done | end_valid | zero_write),
    .addr  (~sweep_done ? sweep_row : (end_valid ? end_session : (zero_write ? abort_session : hold_b_session))),
    .wdata ((sweep_done & ~zero_write) ? end_progress : '0),
    .rdata (progress_rdata)
  );

  // MACRO B, SETTINGS
  // A disable reads the word and writes it back with the enable bit clear in
  // the next cycle, which the prefetch read leaves free.
  logic [63:0] settings_rdata;
  logic [63:0] settings_wdata;

  assign set_ready = sweep_done & ~read_wait & ~disable_write;
  assign set_take = set_valid & set_ready;

  always_comb begin
    settings_wdata = set_wdata;
    if (disable_write) begin
      settings_wdata = 64'(settings_rdata[SET_ENABLE_BIT-1:0]);
    end
    if (!sweep_done) begin
      settings_wdata = '0;
    end
  end

  pds_sram_256x64 u_ram_b (
    .clk   (clk),
    .ce    (~sweep_done | read_now | set_take | disable_write),
    .we    (~sweep_done | (set_take & set_write) | disable_write),
    .addr  (~sweep_done ? sweep_row : (read_now ? hold_b_session : set_session)),
    .wdata (settings_wdata),
    .rdata (settings_rdata)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      disable_write <= 1'b0;
      set_done <= 1'b0;
    end else begin
      disable_write <= set_take & set_disable;
      set_done <= (set_take & ~set_disable) | disable_write;
    end
  end

  assign set_rdata = settings_rdata;

  // RENEWAL
  // The running turn may take a new quantum only while no other session can
  // be picked and no settings have been written since it began. A session
  // that stays eligible is picked within six cycles of search, so seven cycles
  // without a pick mean that there is none. A write to any session counts.
  // That keeps a comparator off the hold registers, which the search reads,
  // and costs a lone turn one end and one pick.
  logic [2:0] unpicked;                   // cycles of search without a pick
  logic       written;                    // settings written during the running turn
  logic       renew;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      unpicked <= '0;
      written <= 1'b0;
      renew <= 1'b0;
    end else begin
      if (!pick_req || pick_valid) unpicked <= '0;
      else if (unpicked != 3'd7) unpicked <= unpicked + 3'd1;
      written <= settings_write | (written & ~turn_take);
      renew <= pick_req & ~pick_valid & (unpicked == 3'd7) & ~written & ~settings_write;
    end
  end

  // QUANTUM TOP-UP
  // The deficit saturates below 2^19 so that a session refused by its window
  // turn after turn cannot wrap into a negative deficit.
  logic [DEFICIT_BITS-1:0] quantum;
  logic [DEFICIT_BITS-1:0] deficit_sum;
  logic                    turn_clk;
  logic [63:0]             progress_word;

  assign quantum = DEFICIT_BITS'(settings_rdata[SET_WEIGHT_LSB +: 8]) << QUANTUM_SHIFT;
  assign deficit_sum = progress_rdata[PRG_DEFICIT_LSB +: DEFICIT_BITS] + quantum;

  always_comb begin
    progress_word = progress_rdata;
    progress_word[PRG_DEFICIT_LSB +: DEFICIT_BITS] = {1'b0, deficit_sum[DEFICIT_BITS-2:0] | {(DEFICIT_BITS-1){deficit_sum[DEFICIT_BITS-1]}}};
  end

  pds_icg u_turn_gate (
    .clk         (clk),
    .enable      (load_now | core_rst),
    .test_enable (scan_en),
    .gated_clk   (turn_clk)
  );

  always_ff @(posedge turn_clk) begin
    if (core_rst) begin
      turn_progress <= '0;
      turn_settings <= '0;
    end else begin
      turn_progress <= progress_word;
      turn_settings <= settings_rdata;
    end
  end

  assign turn_renew = renew;

  // CHECKS
  assert property (@(posedge clk) disable iff (core_rst) end_valid |-> hold_a_valid && end_session == hold_a_session);
  assert property (@(posedge clk) disable iff (core_rst) pick_valid |-> !hold_b_valid && !turn_valid);
  assert property (@(posedge clk) disable iff (core_rst) pick_valid |-> {1'b0, pick_session} < 9'(NUM_SESSIONS));
  assert property (@(posedge clk) disable iff (core_rst) turn_valid |-> turn_settings[SET_ENABLE_BIT]);

endmodule
