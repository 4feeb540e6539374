// TCP state engine: one read-modify-write pipeline over the session rows, with window bits.
module pds_tcp_state
  import pds_pkg::*;
#(
  parameter int NUM_SESSIONS = 256
) (
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 core_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 scan_en,             // no clock gates in this unit
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 sweep_done,

  // ACKNOWLEDGMENT PORT
  input  logic                 ack_valid,
  input  logic [95:0]          ack_data,
  output logic                 ack_ready,

  // SENDS
  input  logic                 send_valid,
  output logic                 send_ready,
  input  logic [7:0]           send_session,
  input  logic [DESC_BITS-1:0] send_desc,
  input  logic [LEN_BITS-1:0]  send_len,
  input  logic [LEN_BITS-1:0]  send_next_len,
  input  logic [LEN_BITS-1:0]  send_mss,
  output logic                 res_valid,
  output logic                 res_grant,
  output logic [31:0]          res_seq,
  output logic                 res_more,

  // CONFIGURATION
  input  logic                 cfg_valid,
  output logic                 cfg_ready,
  input  logic [1:0]           cfg_op,
  input  logic [7:0]           cfg_session,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]         cfg_wdata,           // bits above the row write fields are unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 cfg_done,
  output logic [255:0]         cfg_rdata,

  // WINDOW BITS
  output logic                 win_valid,
  output logic [7:0]           win_session,
  output logic                 win_bit,

  // RETRANSMIT STORE
  output logic                 link_valid,
  output logic [DESC_BITS-1:0] link_from,
  output logic [DESC_BITS-1:0] link_to,
  input  logic                 link_room,
  output logic                 walk_valid,
  output logic [7:0]           walk_session,
  output logic [DESC_BITS-1:0] walk_head,
  output logic [31:0]          walk_una,
  input  logic                 walk_room,
  output logic                 una_valid,
  output logic [7:0]           una_session,
  output logic [31:0]          una_value,
  input  logic                 lhead_valid,
  output logic                 lhead_ready,
  input  logic [7:0]           lhead_session,
  input  logic                 lhead_empty,
  input  logic [DESC_BITS-1:0] lhead_desc,
  input  logic [31:0]          lhead_una,
  input  logic                 lhead_final,
  input  logic [1:0]           lhead_slot,
  input  logic                 lhead_more,
  output logic                 commit_valid,
  output logic [DESC_BITS-1:0] commit_desc,
  output logic [7:0]           commit_session,
  output logic [1:0]           commit_slot,
  output logic                 commit_final,

  // ABORT
  input  logic                 abort_active,
  input  logic [7:0]           abort_session,

  output logic                 ev_ack_stale
);

  localparam int ROW_BITS = ROW_WALK_BIT + 1;
  localparam int HI_BITS = ROW_BITS - 128;

  localparam logic [1:0] KIND_ACK = 2'd0;
  localparam logic [1:0] KIND_LHEAD = 2'd1;
  localparam logic [1:0] KIND_SEND = 2'd2;
  localparam logic [1:0] KIND_CFG = 2'd3;

  // The row register resets to the swept row, so the sweep writes it as it stands.
  localparam logic [ROW_BITS-1:0] SWEPT_ROW = ROW_BITS'(MIN_SEGMENT) << ROW_NEXT_LEN_LSB;

  // PIPELINE REGISTERS
  // A command spends two cycles in each stage: front (read, then data and forwarding),
  // mid (congestion control, then write-back) and back (result, then window bit).
  logic                 front_valid;
  logic                 front_phase2;
  logic [1:0]           front_kind;
  logic [7:0]           front_session;

  logic                 mid_valid;
  logic                 mid_phase4;
  logic [1:0]           mid_kind;
  logic [7:0]           mid_session;           // also the row counter of the sweep
  logic [ROW_BITS-1:0]  mid_row;
  logic                 mid_accept;
  logic                 mid_una;
  logic                 mid_free;
  logic                 mid_loss;
  logic                 mid_slow;
  logic [WINDOW_BITS-1:0] mid_acked;
  logic [WINDOW_BITS-1:0] mid_half_flight;
  logic [WINDOW_BITS-1:0] mid_cwnd_mss;
  logic                 mid_walk;
  logic                 mid_grant;
  logic                 mid_link;
  logic [DESC_BITS-1:0] mid_from;
  logic [31:0]          mid_seq;
  logic                 mid_commit;
  logic                 mid_final;
  logic [1:0]           mid_slot;

  logic                 back_valid;
  logic                 back_phase6;
  logic [7:0]           back_session;
  logic                 back_send;
  logic                 back_grant;
  logic [31:0]          back_seq;
  logic                 back_window;

  // ACKNOWLEDGMENT PORT
  logic        ack_held;
  logic [95:0] ack_word;
  logic        ack_aborted;
  logic        ack_take;
  logic        ack_known;
  logic        ack_drop;
  logic        ack_leave;
  logic        ack_held_next;
  logic        stale_now;
  logic        front_done;
  logic        mid_done;

  assign front_done = front_valid && front_phase2;
  assign mid_done = mid_valid && mid_phase4;

  // An acknowledgment taken while its session is under abort is dropped as
  // stale, like one of a session that is not kept. The check is made at the
  // port to keep it off the command entry.
  assign ack_take = ack_valid && ack_ready;
  assign ack_known = {1'b0, ack_word[ACK_SESSION_LSB +: 8]} < 9'(NUM_SESSIONS) && !ack_aborted;
  assign stale_now = mid_done && mid_kind == KIND_ACK && !mid_accept;

  // A stale event from the pipeline takes the cycle, so an unknown session waits one.
  assign ack_drop = ack_held && !ack_known && !stale_now;
  assign ack_leave = (front_done && front_kind == KIND_ACK) || ack_drop;
  assign ack_held_next = ack_take || (ack_held && !ack_leave);
  assign ev_ack_stale = stale_now || ack_drop;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ack_held <= 1'b0;
      ack_ready <= 1'b0;
    end else begin
      ack_held <= ack_held_next;
      ack_ready <= core_ready && walk_room && !ack_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ack_word <= '0;
      ack_aborted <= 1'b0;
    end else if (ack_take) begin
      ack_word <= ack_data;
      ack_aborted <= abort_active && ack_data[ACK_SESSION_LSB +: 8] == abort_session;
    end
  end

  // COMMAND ENTRY
  // A command enters when the front stage is free in the next cycle. It may not enter
  // while the mid stage computes, because its read would then meet that command's
  // write-back. A list head needs no walk room: it ends a walk that the store has already
  // taken from its queue, and a resumed walk only takes that place back.
  logic       slot_open;
  logic       ack_request;
  logic       lhead_request;
  logic       send_request;
  logic       cfg_request;
  logic       enter;
  logic [1:0] enter_kind;
  logic [7:0] enter_session;

  assign slot_open = sweep_done && !(front_valid && !front_phase2) && !(mid_valid && !mid_phase4);
  assign ack_request = ack_held && ack_known && !(front_valid && front_kind == KIND_ACK);
  assign lhead_request = lhead_valid && !(front_valid && front_kind == KIND_LHEAD);
  assign send_request = send_valid && link_room && !(front_valid && front_kind == KIND_SEND);
  // A list free may start a walk, so it waits for walk room like an acknowledgment.
  assign cfg_request = cfg_valid && (cfg_op != 2'(CFG_FREE_LIST) || walk_room)
                    && !(front_valid && front_kind == KIND_CFG);
  assign enter = slot_open && (ack_request || lhead_request || send_request || cfg_request);

  always_comb begin
    if (ack_request) begin
      enter_kind = KIND_ACK;
      enter_session = ack_word[ACK_SESSION_LSB +: 8];
    end else if (lhead_request) begin
      enter_kind = KIND_LHEAD;
      enter_session = lhead_session;
    end else if (send_request) begin
      enter_kind = KIND_SEND;
      enter_session = send_session;
    end else begin
      enter_kind = KIND_CFG;
      enter_session = cfg_session;
    end
  end

  // Sources hold their command until it leaves the front stage. An acknowledgment holds
  // the port register until then too, so acknowledgments take at most every other command
  // slot and a waiting send or list head always gets the next one.
  assign lhead_ready = front_done && front_kind == KIND_LHEAD;
  assign send_ready = front_done && front_kind == KIND_SEND;
  assign cfg_ready = front_done && front_kind == KIND_CFG;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      front_valid <= 1'b0;
      front_phase2 <= 1'b0;
      front_kind <= KIND_ACK;
      front_session <= '0;
    end else if (enter) begin
      front_valid <= 1'b1;
      front_phase2 <= 1'b0;
      front_kind <= enter_kind;
      front_session <= enter_session;
    end else if (front_valid && !front_phase2) begin
      front_phase2 <= 1'b1;
    end else begin
      front_valid <= 1'b0;
    end
  end

  // ROW MEMORY
  logic         ram_read;
  logic         ram_write;
  logic [7:0]   ram_addr;
  logic [127:0] ram_lo_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] ram_hi_word;               // bits above the walk bit are always zero
  /* verilator lint_on UNUSEDSIGNAL */

  assign ram_read = front_valid && !front_phase2;
  assign ram_write = !sweep_done || mid_done;
  assign ram_addr = ram_read ? front_session : mid_session;

  pds_sram_256x128 u_ram_lo (
    .clk   (clk),
    .ce    (ram_read || ram_write),
    .we    (ram_write),
    .addr  (ram_addr),
    .wdata (mid_row[127:0]),
    .rdata (ram_lo_word)
  );

  pds_sram_256x128 u_ram_hi (
    .clk   (clk),
    .ce    (ram_read || ram_write),
    .we    (ram_write),
    .addr  (ram_addr),
    .wdata ({{(256 - ROW_BITS){1'b0}}, mid_row[ROW_BITS-1:128]}),
    .rdata (ram_hi_word)
  );

  // SWEEP
  always_ff @(posedge clk) begin
    if (core_rst) begin
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_done <= mid_session == 8'd255;
    end
  end

  // READ DATA AND FORWARDING
  // Only a command two cycles ahead can still hold a newer row than the memory,
  // and it sits in the mid stage's write-back cycle.
  logic [ROW_BITS-1:0]    row;
  logic [31:0]            row_una;
  logic [31:0]            row_nxt;
  logic [31:0]            row_wl1;
  logic [31:0]            row_edge;
  logic [WINDOW_BITS-1:0] row_cwnd;
  logic [WINDOW_BITS-1:0] row_ssthresh;
  logic [DESC_BITS-1:0]   row_tail;
  logic                   row_head_valid;
  logic                   row_walk;
  logic [LEN_BITS-1:0]    row_mss;

  assign row = (mid_valid && mid_session == front_session)
             ? mid_row
             : {ram_hi_word[HI_BITS-1:0], ram_lo_word};

  assign row_una = row[ROW_UNA_LSB +: 32];
  assign row_nxt = row[ROW_NXT_LSB +: 32];
  assign row_wl1 = row[ROW_WL1_LSB +: 32];
  assign row_edge = row[ROW_EDGE_LSB +: 32];
  assign row_cwnd = row[ROW_CWND_LSB +: WINDOW_BITS];
  assign row_ssthresh = row[ROW_SSTHRESH_LSB +: WINDOW_BITS];
  assign row_tail = row[ROW_TAIL_LSB +: DESC_BITS];
  assign row_head_valid = row[ROW_HEAD_VALID_BIT];
  assign row_walk = row[ROW_WALK_BIT];
  assign row_mss = row[ROW_MSS_LSB +: LEN_BITS];

  // ACKNOWLEDGMENT CHECKS
  // Serial comparisons keep only the sign of a 32-bit difference.
  logic [31:0]            ack_number;
  logic [31:0]            ack_seq;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]            acked;
  logic [31:0]            ahead;
  logic [31:0]            seq_step;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]            ack_edge;
  logic                   accept;
  logic                   window_newer;
  logic                   walk_start;
  logic                   free_list;
  logic                   free_walk;
  logic                   slow;
  logic [WINDOW_BITS:0]   cwnd_mss_sum;
  logic [WINDOW_BITS-1:0] cwnd_mss;

  assign ack_number = ack_word[ACK_NUMBER_LSB +: 32];
  assign ack_seq = ack_word[ACK_SEQ_LSB +: 32];
  assign acked = ack_number - row_una;
  assign ahead = row_nxt - ack_number;
  assign seq_step = ack_seq - row_wl1;
  assign ack_edge = ack_number + 32'(ack_word[ACK_WINDOW_LSB +: WINDOW_BITS]);
  assign accept = !acked[31] && !ahead[31];
  assign window_newer = !seq_step[31];
  assign walk_start = accept && ack_number != row_una && row_head_valid && !row_walk;
  assign free_list = cfg_op == 2'(CFG_FREE_LIST);
  assign free_walk = free_list && row_head_valid && !row_walk;
  assign slow = row_cwnd < row_ssthresh;
  assign cwnd_mss_sum = {1'b0, row_cwnd} + (WINDOW_BITS + 1)'(row_mss);
  assign cwnd_mss = cwnd_mss_sum[WINDOW_BITS] ? '1 : cwnd_mss_sum[WINDOW_BITS-1:0];

  // SEND WINDOW CHECK
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] edge_after;
  logic [31:0] cwnd_after;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        grant;

  assign edge_after = row_edge - row_nxt - 32'(send_len);
  assign cwnd_after = row_una + 32'(row_cwnd) - row_nxt - 32'(send_len);
  assign grant = !edge_after[31] && !cwnd_after[31];

  // LIST HEAD CHECK
  logic tail_is_head;
  logic close;
  logic resume;

  assign tail_is_head = row_tail == lhead_desc;
  assign close = lhead_empty && tail_is_head;
  assign resume = lhead_more || (lhead_empty ? !tail_is_head : row_una != lhead_una);

  // NEW ROW
  logic [ROW_BITS-1:0] row_next;

  always_comb begin
    row_next = row;
    case (front_kind)
      KIND_ACK: begin
        if (accept) begin
          row_next[ROW_UNA_LSB +: 32] = ack_number;
        end
        if (accept && window_newer) begin
          row_next[ROW_WL1_LSB +: 32] = ack_seq;
          row_next[ROW_EDGE_LSB +: 32] = ack_edge;
        end
        if (walk_start) begin
          row_next[ROW_WALK_BIT] = 1'b1;
        end
      end
      KIND_LHEAD: begin
        row_next[ROW_HEAD_LSB +: DESC_BITS] = lhead_desc;
        row_next[ROW_HEAD_VALID_BIT] = !close;
        row_next[ROW_WALK_BIT] = resume;
      end
      KIND_SEND: begin
        if (grant) begin
          row_next[ROW_NXT_LSB +: 32] = row_nxt + 32'(send_len);
          row_next[ROW_TAIL_LSB +: DESC_BITS] = send_desc;
          row_next[ROW_NEXT_LEN_LSB +: LEN_BITS] = send_next_len;
          row_next[ROW_MSS_LSB +: LEN_BITS] = send_mss;
          if (!row_head_valid) begin
            row_next[ROW_HEAD_LSB +: DESC_BITS] = send_desc;
            row_next[ROW_HEAD_VALID_BIT] = 1'b1;
          end
        end else begin
          row_next[ROW_NEXT_LEN_LSB +: LEN_BITS] = send_len;
        end
      end
      KIND_CFG: begin
        if (cfg_op == 2'(CFG_INIT_ROW)) begin
          row_next[ROW_UNA_LSB +: 32] = cfg_wdata[CFG_ISS_LSB +: 32];
          row_next[ROW_NXT_LSB +: 32] = cfg_wdata[CFG_ISS_LSB +: 32];
          row_next[ROW_WL1_LSB +: 32] = cfg_wdata[CFG_WL1_LSB +: 32];
          row_next[ROW_EDGE_LSB +: 32] = cfg_wdata[CFG_EDGE_LSB +: 32];
          row_next[ROW_CWND_LSB +: WINDOW_BITS] = cfg_wdata[CFG_CWND_LSB +: WINDOW_BITS];
          row_next[ROW_SSTHRESH_LSB +: WINDOW_BITS] = cfg_wdata[CFG_SSTHRESH_LSB +: WINDOW_BITS];
          row_next[ROW_ACKED_LSB +: WINDOW_BITS] = '0;
        end else if (cfg_op == 2'(CFG_SESSION_PARAMS)) begin
          row_next[ROW_MSS_LSB +: LEN_BITS] = cfg_wdata[CFG_MSS_LSB +: LEN_BITS];
          row_next[ROW_NEXT_LEN_LSB +: LEN_BITS] = LEN_BITS'(MIN_SEGMENT);
        end else if (free_walk) begin
          row_next[ROW_WALK_BIT] = 1'b1;
        end
      end
    endcase
  end

  // CONGESTION CONTROL
  logic [LEN_BITS-1:0]    mid_mss;
  logic [WINDOW_BITS-1:0] mid_cwnd;
  logic [WINDOW_BITS-1:0] mid_count;
  logic [WINDOW_BITS-1:0] loss_floor;
  logic [WINDOW_BITS-1:0] threshold;
  logic [WINDOW_BITS-1:0] increase;
  logic [WINDOW_BITS:0]   grown;
  logic [WINDOW_BITS-1:0] cwnd_slow;
  logic [WINDOW_BITS:0]   counted;
  logic [WINDOW_BITS+1:0] excess;
  logic                   round_done;

  assign mid_mss = mid_row[ROW_MSS_LSB +: LEN_BITS];
  assign mid_cwnd = mid_row[ROW_CWND_LSB +: WINDOW_BITS];
  assign mid_count = mid_row[ROW_ACKED_LSB +: WINDOW_BITS];

  assign loss_floor = WINDOW_BITS'({mid_mss, 1'b0});
  assign threshold = (mid_half_flight > loss_floor) ? mid_half_flight : loss_floor;

  assign increase = (mid_acked < WINDOW_BITS'(mid_mss)) ? mid_acked : WINDOW_BITS'(mid_mss);
  assign grown = {1'b0, mid_cwnd} + {1'b0, increase};
  assign cwnd_slow = grown[WINDOW_BITS] ? '1 : grown[WINDOW_BITS-1:0];

  assign counted = {1'b0, mid_count} + {1'b0, mid_acked};
  assign excess = {1'b0, counted} - {2'b0, mid_cwnd};
  assign round_done = !excess[WINDOW_BITS+1];

  // MID STAGE
  always_ff @(posedge clk) begin
    if (core_rst) begin
      mid_valid <= 1'b0;
      mid_phase4 <= 1'b0;
    end else if (front_done) begin
      mid_valid <= 1'b1;
      mid_phase4 <= 1'b0;
    end else if (mid_valid && !mid_phase4) begin
      mid_phase4 <= 1'b1;
    end else begin
      mid_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      mid_session <= '0;
    end else if (!sweep_done) begin
      mid_session <= mid_session + 8'd1;
    end else if (front_done) begin
      mid_session <= front_session;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      mid_kind <= KIND_ACK;
      mid_row <= SWEPT_ROW;
      mid_accept <= 1'b0;
      mid_una <= 1'b0;
      mid_free <= 1'b0;
      mid_loss <= 1'b0;
      mid_slow <= 1'b0;
      mid_acked <= '0;
      mid_half_flight <= '0;
      mid_cwnd_mss <= '0;
      mid_walk <= 1'b0;
      mid_grant <= 1'b0;
      mid_link <= 1'b0;
      mid_from <= '0;
      mid_seq <= '0;
      mid_commit <= 1'b0;
      mid_final <= 1'b0;
      mid_slot <= '0;
    end else if (front_done) begin
      mid_kind <= front_kind;
      mid_row <= row_next;
      mid_accept <= accept;
      mid_una <= front_kind == KIND_ACK ? accept : (front_kind == KIND_CFG && free_list);
      mid_free <= front_kind == KIND_CFG && free_list;
      mid_loss <= ack_word[ACK_LOSS_BIT];
      mid_slow <= slow;
      mid_acked <= acked[WINDOW_BITS-1:0];
      mid_half_flight <= ahead[WINDOW_BITS:1];
      mid_cwnd_mss <= cwnd_mss;
      mid_walk <= (front_kind == KIND_ACK && walk_start) || (front_kind == KIND_LHEAD && resume)
                  || (front_kind == KIND_CFG && free_walk);
      mid_grant <= grant;
      mid_link <= front_kind == KIND_SEND && grant && row_head_valid;
      mid_from <= row_tail;
      mid_seq <= row_nxt;
      mid_commit <= front_kind == KIND_LHEAD && close;
      mid_final <= lhead_final;
      mid_slot <= lhead_slot;
    end else if (mid_valid && !mid_phase4 && mid_free) begin
      // The list free moves snd_una here, off the read data stage.
      mid_row[ROW_UNA_LSB +: 32] <= mid_row[ROW_NXT_LSB +: 32];
    end else if (mid_valid && !mid_phase4 && mid_kind == KIND_ACK && mid_accept) begin
      if (mid_loss) begin
        mid_row[ROW_SSTHRESH_LSB +: WINDOW_BITS] <= threshold;
        mid_row[ROW_CWND_LSB +: WINDOW_BITS] <= threshold;
        mid_row[ROW_ACKED_LSB +: WINDOW_BITS] <= '0;
      end else if (mid_slow) begin
        mid_row[ROW_CWND_LSB +: WINDOW_BITS] <= cwnd_slow;
      end else if (round_done) begin
        mid_row[ROW_CWND_LSB +: WINDOW_BITS] <= mid_cwnd_mss;
        mid_row[ROW_ACKED_LSB +: WINDOW_BITS] <= excess[WINDOW_BITS-1:0];
      end else begin
        mid_row[ROW_ACKED_LSB +: WINDOW_BITS] <= counted[WINDOW_BITS-1:0];
      end
    end
  end

  // WRITE-BACK EVENTS
  assign walk_valid = mid_done && mid_walk;
  assign walk_session = mid_session;
  assign walk_head = mid_row[ROW_HEAD_LSB +: DESC_BITS];
  assign walk_una = mid_row[ROW_UNA_LSB +: 32];

  assign una_valid = mid_done && mid_una;
  assign una_session = mid_session;
  assign una_value = mid_row[ROW_UNA_LSB +: 32];

  assign link_valid = mid_done && mid_link;
  assign link_from = mid_from;
  assign link_to = mid_row[ROW_TAIL_LSB +: DESC_BITS];

  assign commit_valid = mid_done && mid_commit;
  assign commit_desc = mid_row[ROW_HEAD_LSB +: DESC_BITS];
  assign commit_session = mid_session;
  assign commit_slot = mid_slot;
  assign commit_final = mid_final;

  assign cfg_done = mid_done && mid_kind == KIND_CFG;
  assign cfg_rdata = {{(256 - ROW_BITS){1'b0}}, mid_row};

  // WINDOW RULE
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] edge_room;
  logic [31:0] cwnd_room;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        fits;

  assign edge_room = mid_row[ROW_EDGE_LSB +: 32] - mid_row[ROW_NXT_LSB +: 32]
                   - 32'(mid_row[ROW_NEXT_LEN_LSB +: LEN_BITS]);
  assign cwnd_room = mid_row[ROW_UNA_LSB +: 32] + 32'(mid_cwnd) - mid_row[ROW_NXT_LSB +: 32]
                   - 32'(mid_row[ROW_NEXT_LEN_LSB +: LEN_BITS]);
  assign fits = !edge_room[31] && !cwnd_room[31];

  // BACK STAGE
  always_ff @(posedge clk) begin
    if (core_rst) begin
      back_valid <= 1'b0;
      back_phase6 <= 1'b0;
    end else if (mid_done) begin
      back_valid <= 1'b1;
      back_phase6 <= 1'b0;
    end else if (back_valid && !back_phase6) begin
      back_phase6 <= 1'b1;
    end else begin
      back_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      back_session <= '0;
      back_send <= 1'b0;
      back_grant <= 1'b0;
      back_seq <= '0;
      back_window <= 1'b0;
    end else if (mid_done) begin
      back_session <= mid_session;
      back_send <= mid_kind == KIND_SEND;
      back_grant <= mid_grant;
      back_seq <= mid_seq;
      back_window <= fits;
    end
  end

  assign res_valid = back_valid && !back_phase6 && back_send;
  assign res_grant = back_grant;
  assign res_seq = back_seq;
  assign res_more = back_window;

  assign win_valid = back_valid && back_phase6;
  assign win_session = back_session;
  assign win_bit = back_window;

  // CHECKS
  // The single-port row memory never sees a read and a write in one cycle.
  port_conflict: assert property (@(posedge clk) disable iff (core_rst)
    !(ram_read && ram_write));

  // A walk that stops at its pass limit never closes the list.
  pass_end: assert property (@(posedge clk) disable iff (core_rst)
    lhead_valid && lhead_more |-> !lhead_empty);

  ack_share: assert property (@(posedge clk) disable iff (core_rst)
    $past(enter && enter_kind == KIND_ACK, 2) |-> !(enter && enter_kind == KIND_ACK));

  // An acknowledgment captured while no command reads or computes ahead of it enters at
  // once, and its window bit reaches the eligibility flops six cycles after the capture.
  // The port register is empty for at least one cycle between two acknowledgments.
  ack_loop: assert property (@(posedge clk) disable iff (core_rst)
    !$past(ack_held, 7)
    && $past(ack_held && ack_known && !(front_valid && !front_phase2) && !(mid_valid && !mid_phase4), 6)
    |-> win_valid && win_session == $past(ack_word[ACK_SESSION_LSB +: 8], 6));

endmodule
