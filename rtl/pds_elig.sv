// Per-session occupancy, window and enable bits, with a rotating search for the next eligible session.
module pds_elig #(
  parameter int NUM_SESSIONS = 256
) (
  input  logic       clk,
  input  logic       core_rst,
  input  logic       scan_en,

  // TASK INTAKE LOOKUP
  input  logic [7:0] lookup_session,
  output logic [2:0] lookup_held,
  output logic [1:0] lookup_rel,

  // OCCUPANCY EVENTS
  input  logic       intake_valid,
  input  logic [7:0] intake_session,
  input  logic       free_valid,
  input  logic [7:0] free_session,
  input  logic       cut_valid,
  input  logic [7:0] cut_session,
  input  logic       win_valid,
  input  logic [7:0] win_session,
  input  logic       win_bit,
  input  logic       en_valid,
  input  logic [7:0] en_session,
  input  logic       en_bit,

  // PICKS
  input  logic       hold_a_valid,
  input  logic [7:0] hold_a_session,
  input  logic       hold_b_valid,
  input  logic [7:0] hold_b_session,
  input  logic       pick_req,
  output logic       pick_valid,
  output logic [7:0] pick_session,
  output logic [1:0] pick_slot,
  output logic [2:0] pick_pend
);

  // EVENT DECODE
  logic [NUM_SESSIONS-1:0] intake_hit;
  logic [NUM_SESSIONS-1:0] free_hit;
  logic [NUM_SESSIONS-1:0] cut_hit;
  logic [NUM_SESSIONS-1:0] win_hit;
  logic [NUM_SESSIONS-1:0] en_hit;
  logic [NUM_SESSIONS-1:0] held_out;      // session is held by a running or prefetched turn

  assign intake_hit = NUM_SESSIONS'({255'd0, intake_valid} << intake_session);
  assign free_hit = NUM_SESSIONS'({255'd0, free_valid} << free_session);
  assign cut_hit = NUM_SESSIONS'({255'd0, cut_valid} << cut_session);
  assign win_hit = NUM_SESSIONS'({255'd0, win_valid} << win_session);
  assign en_hit = NUM_SESSIONS'({255'd0, en_valid} << en_session);
  assign held_out = NUM_SESSIONS'(({255'd0, hold_a_valid} << hold_a_session) | ({255'd0, hold_b_valid} << hold_b_session));

  // SESSION STATE
  // Each session keeps its tail slot (release pointer + held) in place of the
  // release pointer, so an intake moves the tail and a free moves no slot.
  // Events that meet in one cycle apply together.
  logic [2:0]   held_of [256];
  logic [2:0]   pend_of [256];
  logic [1:0]   tail_of [256];
  logic [255:0] window;
  logic [255:0] enable;
  logic [255:0] eligible;

  for (genvar g = 0; g < 16; g++) begin : g_group
    localparam int FIRST = g * 16;
    localparam int SIZE = (FIRST + 16 <= NUM_SESSIONS) ? 16 : ((FIRST < NUM_SESSIONS) ? NUM_SESSIONS - FIRST : 0);

    if (SIZE > 0) begin : g_kept
      logic       group_clk;
      logic [2:0] held [SIZE];
      logic [2:0] pend [SIZE];
      logic [1:0] tail [SIZE];
      logic [SIZE-1:0] window_bits;
      logic [SIZE-1:0] enable_bits;

      // The group is clocked only when an event names one of its sessions.
      pds_icg u_gate (
        .clk         (clk),
        .enable      (core_rst | (|intake_hit[FIRST +: SIZE]) | (|free_hit[FIRST +: SIZE])
                      | (|cut_hit[FIRST +: SIZE]) | (|win_hit[FIRST +: SIZE]) | (|en_hit[FIRST +: SIZE])),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        if (core_rst) begin
          for (int i = 0; i < SIZE; i++) begin
            held[i] <= '0;
            pend[i] <= '0;
            tail[i] <= '0;
          end
          window_bits <= '0;
          enable_bits <= '0;
        end else begin
          for (int i = 0; i < SIZE; i++) begin
            held[i] <= held[i] + 3'(intake_hit[FIRST+i]) - 3'(free_hit[FIRST+i]);
            pend[i] <= pend[i] + 3'(intake_hit[FIRST+i]) - 3'(cut_hit[FIRST+i]);
            tail[i] <= tail[i] + 2'(intake_hit[FIRST+i]);
          end
          window_bits <= (window_bits & ~win_hit[FIRST +: SIZE]) | ({SIZE{win_bit}} & win_hit[FIRST +: SIZE]);
          enable_bits <= (enable_bits & ~en_hit[FIRST +: SIZE]) | ({SIZE{en_bit}} & en_hit[FIRST +: SIZE]);
        end
      end

      for (genvar i = 0; i < SIZE; i++) begin : g_session
        assign held_of[FIRST+i] = held[i];
        assign pend_of[FIRST+i] = pend[i];
        assign tail_of[FIRST+i] = tail[i];
      end
      assign window[FIRST +: SIZE] = window_bits;
      assign enable[FIRST +: SIZE] = enable_bits;
    end

    if (SIZE < 16) begin : g_absent
      for (genvar i = SIZE; i < 16; i++) begin : g_session
        assign held_of[FIRST+i] = '0;
        assign pend_of[FIRST+i] = '0;
        assign tail_of[FIRST+i] = '0;
      end
      assign window[FIRST+SIZE +: 16-SIZE] = '0;
      assign enable[FIRST+SIZE +: 16-SIZE] = '0;
    end
  end

  always_comb begin
    eligible = '0;
    for (int s = 0; s < NUM_SESSIONS; s++) begin
      eligible[s] = enable[s] & window[s] & (pend_of[s] != 3'd0) & ~held_out[s];
    end
  end

  // LOOKUP FOR TASK INTAKE
  assign lookup_held = held_of[lookup_session];
  assign lookup_rel = tail_of[lookup_session] - held_of[lookup_session][1:0];

  // SEARCH
  // One search runs at a time, one cycle for each step: group summaries,
  // group choice, session choice within the group, then head slot and count.
  logic        summary_valid;
  logic        group_valid;
  logic        pick_found;
  logic [3:0]  last_group;
  logic [3:0]  last_index;
  logic [15:0] group_any;
  logic        above_any;
  logic [3:0]  chosen_group;
  logic        chosen_above;
  logic [3:0]  row_group;
  logic [15:0] row;
  logic [15:0] above_mask;
  logic        search_start;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      above_mask[i] = 4'(i) > last_index;
    end
  end

  // The summary and session choice steps never overlap, so they share the row multiplexer.
  assign row_group = group_valid ? chosen_group : last_group;
  assign row = eligible[{row_group, 4'd0} +: 16];

  assign search_start = pick_req & ~summary_valid & ~group_valid & ~pick_found & ~pick_valid;

  // group summaries
  always_ff @(posedge clk) begin
    if (core_rst) begin
      summary_valid <= 1'b0;
      group_any <= '0;
      above_any <= 1'b0;
    end else begin
      summary_valid <= search_start;
      if (search_start) begin
        for (int g = 0; g < 16; g++) begin
          group_any[g] <= |eligible[g*16 +: 16];
        end
        above_any <= |(row & above_mask);
      end
    end
  end

  // first group after the last pick, wrapping around to it
  logic [15:0] rotated;
  logic [3:0]  rotated_first;

  assign rotated = 16'({group_any, group_any} >> (5'(last_group) + 5'd1));

  always_comb begin
    rotated_first = '0;
    for (int i = 15; i >= 0; i--) begin
      if (rotated[i]) rotated_first = 4'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      group_valid <= 1'b0;
      chosen_group <= '0;
      chosen_above <= 1'b0;
    end else begin
      group_valid <= summary_valid & (|group_any);
      if (summary_valid) begin
        chosen_group <= above_any ? last_group : last_group + 4'd1 + rotated_first;
        chosen_above <= above_any;
      end
    end
  end

  // first eligible session of the chosen group
  logic [15:0] candidates;
  logic [3:0]  first_index;

  assign candidates = chosen_above ? row & above_mask : row;

  always_comb begin
    first_index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (candidates[i]) first_index = 4'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pick_found <= 1'b0;
      last_group <= 4'hF;
      last_index <= 4'hF;
    end else begin
      pick_found <= group_valid & (|candidates);
      if (group_valid & (|candidates)) begin
        last_group <= chosen_group;
        last_index <= first_index;
      end
    end
  end

  assign pick_session = {last_group, last_index};

  // head slot and pending count
  always_ff @(posedge clk) begin
    if (core_rst) begin
      pick_valid <= 1'b0;
      pick_slot <= '0;
      pick_pend <= '0;
    end else begin
      pick_valid <= pick_found;
      if (pick_found) begin
        pick_slot <= tail_of[pick_session] - pend_of[pick_session][1:0];
        pick_pend <= pend_of[pick_session] + 3'(intake_valid & (intake_session == pick_session));
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (core_rst) intake_valid |-> held_of[intake_session] != 3'd4);
  assert property (@(posedge clk) disable iff (core_rst) cut_valid |-> pend_of[cut_session] != 3'd0);
  assert property (@(posedge clk) disable iff (core_rst) free_valid |-> held_of[free_session] != 3'd0);

endmodule
