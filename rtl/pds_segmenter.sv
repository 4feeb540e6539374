// Cuts the tasks of a turn into one-PDU segments, sends them to the TCP state engine and records the granted ones.
module pds_segmenter
  import pds_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 scan_en,
  input  logic                 intake_valid,
  input  logic [7:0]           intake_session,
  input  logic                 abort_active,
  input  logic [7:0]           abort_session,

  // TURNS
  input  logic                 turn_valid,
  output logic                 turn_ready,
  input  logic [7:0]           turn_session,
  input  logic [1:0]           turn_slot,
  input  logic [2:0]           turn_pend,
  input  logic [63:0]          turn_progress,
  input  logic [63:0]          turn_settings,
  input  logic                 turn_renew,
  output logic                 end_valid,
  output logic [7:0]           end_session,
  output logic [63:0]          end_progress,

  // TASK SLOT READS
  output logic                 seg_task_req,
  output logic [7:0]           seg_task_session,
  output logic [1:0]           seg_task_slot,
  input  logic                 seg_task_ack,
  input  logic                 seg_task_valid,
  input  logic [127:0]         seg_task_data,
  output logic                 cut_valid,
  output logic [7:0]           cut_session,
  input  logic                 cut_drop_req,
  output logic                 cut_drop,

  // DESCRIPTORS
  input  logic                 alloc_valid,
  input  logic [DESC_BITS-1:0] alloc_desc,
  output logic                 alloc_take,
  output logic                 dealloc_valid,
  output logic [DESC_BITS-1:0] dealloc_desc,

  // SEND COMMANDS
  output logic                 send_valid,
  input  logic                 send_ready,
  output logic [7:0]           send_session,
  output logic [DESC_BITS-1:0] send_desc,
  output logic [LEN_BITS-1:0]  send_len,
  output logic [LEN_BITS-1:0]  send_next_len,
  output logic [LEN_BITS-1:0]  send_mss,
  input  logic                 res_valid,
  input  logic                 res_grant,
  input  logic [31:0]          res_seq,
  input  logic                 res_more,

  // RECORDS
  output logic                 dwr_valid,
  input  logic                 dwr_ready,
  output logic [DESC_BITS-1:0] dwr_desc,
  output logic [127:0]         dwr_word,
  output logic                 nrec_valid,
  input  logic                 nrec_ready,
  output logic [REC_BITS-1:0]  nrec_data,
  output logic                 abort_record
);

  // SEGMENT SIZE
  // A segment is {last, length, data}. Padding and overhead take one adder,
  // because the pad base is the overhead + 3 and the sum is cut to a word.
  localparam int SEGMENT_BITS = 1 + 2 * LEN_BITS;

  function automatic logic [SEGMENT_BITS-1:0] segment_of(input logic [OFFSET_BITS-1:0] rest,
                                                         input logic [LEN_BITS-1:0]    max_data,
                                                         input logic [5:0]             pad_base);
    logic                last;
    logic [LEN_BITS-1:0] data;
    logic [LEN_BITS-1:0] length;
    last = rest <= OFFSET_BITS'(max_data);
    data = last ? rest[LEN_BITS-1:0] : max_data;
    length = (data + LEN_BITS'(pad_base)) & ~LEN_BITS'(3);
    segment_of = {last, length, data};
  endfunction

  function automatic logic [LEN_BITS-1:0] max_data_of(input logic [63:0] settings);
    logic [LEN_BITS-1:0] room;
    logic [LEN_BITS-1:0] mrdsl;
    room = (settings[SET_MSS_LSB +: LEN_BITS]
            - overhead_bytes(settings[SET_HEADER_DIGEST_BIT], settings[SET_DATA_DIGEST_BIT]))
         & ~LEN_BITS'(3);
    mrdsl = settings[SET_MRDSL_LSB +: LEN_BITS];
    max_data_of = (mrdsl < room) ? mrdsl : room;
  endfunction

  // TASK SLOT READ PORT
  // One read at a time, for the next task of the running turn or for the head
  // task of the offered turn. A read for a turn that has ended is dropped.
  logic       read_req;
  logic       read_wait;
  logic       read_for_standby;
  logic       read_stale;
  logic [7:0] read_session;
  logic [1:0] read_slot;
  logic       read_free;
  logic       read_next_task;
  logic       read_standby;
  logic       next_arrives;
  logic       standby_arrives;

  assign read_free = ~read_req & ~read_wait;
  assign seg_task_req = read_req;
  assign seg_task_session = read_session;
  assign seg_task_slot = read_slot;
  assign next_arrives = seg_task_valid & ~read_for_standby & ~read_stale;
  assign standby_arrives = seg_task_valid & read_for_standby;

  // STANDBY TURN
  // The offered turn is prepared while the running one sends. Its head task is
  // read and its first two segments are sized, so it can send without a gap.
  localparam logic [2:0] STANDBY_IDLE = 3'd0;
  localparam logic [2:0] STANDBY_READ = 3'd1;
  localparam logic [2:0] STANDBY_FIRST = 3'd2;
  localparam logic [2:0] STANDBY_SECOND = 3'd3;
  localparam logic [2:0] STANDBY_READY = 3'd4;

  logic [2:0]              standby_state;
  logic [LEN_BITS-1:0]     standby_max;
  logic [5:0]              standby_base;
  logic [OFFSET_BITS-1:0]  standby_rest;
  logic [SEGMENT_BITS-1:0] standby_first;
  logic [SEGMENT_BITS-1:0] standby_second;
  logic                    standby_second_valid;
  logic                    standby_clk;
  logic [47:0]             standby_address;
  logic [31:0]             standby_itt;
  logic [15:0]             standby_lun;
  logic [SEGMENT_BITS-1:0] standby_segment;

  assign standby_segment = segment_of(standby_rest, standby_max, standby_base);

  pds_icg u_standby_gate (
    .clk         (clk),
    .enable      (standby_arrives | core_rst),
    .test_enable (scan_en),
    .gated_clk   (standby_clk)
  );

  always_ff @(posedge standby_clk) begin
    if (core_rst) begin
      standby_address <= '0;
      standby_itt <= '0;
      standby_lun <= '0;
    end else begin
      standby_address <= seg_task_data[TASK_ADDRESS_LSB +: 48];
      standby_itt <= seg_task_data[TASK_ITT_LSB +: 32];
      standby_lun <= seg_task_data[TASK_LUN_LSB +: 16];
    end
  end

  // The scheduler withdraws the offered turn of an aborted session, and the
  // standby state follows turn_valid back to idle. A read already issued for
  // it still arrives and is ignored there.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      standby_state <= STANDBY_IDLE;
      standby_max <= '0;
      standby_base <= '0;
      standby_rest <= '0;
      standby_first <= '0;
      standby_second <= '0;
      standby_second_valid <= 1'b0;
    end else if (!turn_valid) begin
      standby_state <= STANDBY_IDLE;
    end else begin
      case (standby_state)
        STANDBY_IDLE: begin
          if (read_standby) begin
            standby_state <= STANDBY_READ;
            standby_max <= max_data_of(turn_settings);
            standby_base <= 6'(overhead_bytes(turn_settings[SET_HEADER_DIGEST_BIT],
                                              turn_settings[SET_DATA_DIGEST_BIT])) + 6'd3;
          end
        end
        STANDBY_READ: begin
          if (standby_arrives) begin
            standby_state <= STANDBY_FIRST;
            standby_rest <= seg_task_data[TASK_LENGTH_LSB +: OFFSET_BITS]
                          - turn_progress[PRG_OFFSET_LSB +: OFFSET_BITS];
          end
        end
        STANDBY_FIRST: begin
          standby_first <= standby_segment;
          standby_second_valid <= 1'b0;
          standby_rest <= standby_rest - OFFSET_BITS'(standby_max);
          standby_state <= standby_segment[SEGMENT_BITS-1] ? STANDBY_READY : STANDBY_SECOND;
        end
        STANDBY_SECOND: begin
          standby_second <= standby_segment;
          standby_second_valid <= 1'b1;
          standby_rest <= standby_rest - OFFSET_BITS'(standby_max);
          standby_state <= STANDBY_READY;
        end
        default: begin
          if (switch_turn) standby_state <= STANDBY_IDLE;
        end
      endcase
    end
  end

  // RUNNING TURN
  logic                    run_active;
  logic [7:0]              run_session;
  logic [LEN_BITS-1:0]     run_mss;
  logic [LEN_BITS-1:0]     run_max;
  logic [5:0]              run_base;
  logic                    run_header_digest;
  logic                    run_data_digest;
  logic [7:0]              run_weight;
  logic [DEFICIT_BITS-1:0] deficit;
  logic [2:0]              run_pend;          // tasks of the turn not yet fully cut
  logic                    run_more;          // window bit of the last result
  logic [2:0]              read_left;         // tasks of the turn not yet read
  logic [1:0]              read_slot_next;

  // Queue of the next two segments. Segment 0 belongs to the current task,
  // segment 1 to the current task or, when marked new, to the next task.
  logic                    first_valid;
  logic [SEGMENT_BITS-1:0] first;
  logic                    second_valid;
  logic                    second_new;
  logic [SEGMENT_BITS-1:0] second;

  logic                    first_last;
  logic [LEN_BITS-1:0]     first_data;
  logic [LEN_BITS-1:0]     first_length;

  assign first_last = first[SEGMENT_BITS-1];
  assign first_length = first[LEN_BITS +: LEN_BITS];
  assign first_data = first[0 +: LEN_BITS];

  // Progress of segment 0 within the current task
  logic [OFFSET_BITS-1:0]  offset;
  logic [DATASN_BITS-1:0]  datasn;

  // Segment generator, which runs ahead of the queue through the current task
  // and then through the next one once its slot has been read.
  logic                    gen_active;
  logic                    gen_new;
  logic                    gen_on_next;
  logic [OFFSET_BITS-1:0]  gen_rest;
  logic [SEGMENT_BITS-1:0] gen_segment;
  logic                    gen_push;
  logic                    gen_load;

  assign gen_segment = segment_of(gen_rest, run_max, run_base);

  // Current and next task words
  logic                    current_clk;
  logic [1:0]              current_slot;
  logic [47:0]             current_address;
  logic [31:0]             current_itt;
  logic [15:0]             current_lun;
  logic                    next_valid;
  logic                    next_clk;
  logic [1:0]              next_slot;
  logic [47:0]             next_address;
  logic [31:0]             next_itt;
  logic [15:0]             next_lun;
  logic [OFFSET_BITS-1:0]  next_length;

  // SEND DECISION
  // Only registered state decides, except the record handshake, because the
  // record of the last grant may leave in the same cycle as the next send.
  // The descriptor write is not waited for. The retransmit store lets only a
  // link write already under way go before it, so it leaves within two cycles
  // of its grant and long before the next grant, and waiting would add a cycle
  // to every send.
  // The 8-cycle spacing runs from the first cycle of each offer, because the
  // TCP state engine takes a send into its pipeline then and raises
  // send_ready later. A send that waits behind an acknowledgment or a list
  // head brings its result back late, so the next offer can come after the
  // spacing has run out. The cycles that a send still waits for its slot or
  // its result after the spacing has run out are taken off the next spacing,
  // which keeps the offers on their 8-cycle grid.
  logic                    outstanding;
  logic                    offered;           // send_valid held from the previous cycle
  logic                    send_start;
  logic [2:0]              spacing;
  logic [2:0]              behind;            // cycles the next offer is overdue
  logic                    desc_held;
  logic [DESC_BITS-1:0]    desc_next;
  logic [DESC_BITS-1:0]    desc_sent;
  logic                    dwr_pending;
  logic                    nrec_pending;
  logic                    settled;
  logic                    covers;
  logic                    end_now;
  logic                    end_at_grant;
  logic                    renew;
  logic                    send_take;
  logic                    grant;
  logic                    pop;
  logic                    to_first_new;
  logic                    switch_turn;

  assign settled = run_active & ~outstanding;
  assign covers = deficit >= DEFICIT_BITS'(first_data);
  assign end_now = end_at_grant | (settled & ((run_pend == 3'd0) | ~run_more | (first_valid & ~covers & ~turn_renew)
                                             | (run_aborted & ~offered)));
  assign renew = settled & ~end_now & first_valid & ~covers;
  assign send_start = ~offered & settled & ~end_now & first_valid & covers & (spacing == 3'd0) & desc_held
                    & (first_last | second_valid) & (~nrec_pending | nrec_ready);
  assign send_valid = offered | send_start;
  assign send_take = send_valid & send_ready;
  assign grant = res_valid & res_grant;
  assign pop = grant;

  // ABORTED TURN
  // A turn of an aborted session ends once no send is offered or outstanding,
  // from the first cycle of the abort on.
  logic run_aborted;

  assign run_aborted = abort_active & (run_session == abort_session);

  // EARLY RENEWAL
  // While a send is outstanding the unit already knows whether the deficit
  // left after it covers segment 1. The quantum is then added with the grant,
  // which saves the renewal cycle between the grant and the next send.
  logic                    deficit_short;
  logic                    deficit_short_known;
  logic                    renew_early;
  logic [DEFICIT_BITS-1:0] quantum;

  assign quantum = DEFICIT_BITS'(run_weight) << QUANTUM_SHIFT;
  assign renew_early = grant & res_more & deficit_short_known & deficit_short & turn_renew;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      deficit_short <= 1'b0;
      deficit_short_known <= 1'b0;
    end else begin
      deficit_short <= (deficit - DEFICIT_BITS'(first_data)) < DEFICIT_BITS'(second[0 +: LEN_BITS]);
      deficit_short_known <= outstanding & second_valid & ~res_valid;
    end
  end

  assign send_session = run_session;
  assign send_desc = desc_next;
  assign send_len = first_length;
  assign send_next_len = first_last ? LEN_BITS'(MIN_SEGMENT) : second[LEN_BITS +: LEN_BITS];
  assign send_mss = run_mss;

  // TURN END AND SWITCH
  // When a grant already tells that the turn is over (window closed, last
  // task cut, or deficit short with no renewal), the turn ends in
  // the grant cycle with the progress after that segment, and the next turn
  // can send 8 cycles after this one even with a 7-cycle result.
  logic                    end_empty;
  logic [OFFSET_BITS-1:0]  offset_after;
  logic [DATASN_BITS-1:0]  datasn_after;
  logic [DEFICIT_BITS-1:0] deficit_after;

  assign offset_after = first_last ? '0 : offset + OFFSET_BITS'(first_data);
  assign datasn_after = first_last ? '0 : datasn + DATASN_BITS'(1);
  assign deficit_after = deficit - DEFICIT_BITS'(first_data);
  assign end_at_grant = grant & (~res_more | (first_last & (run_pend == 3'd1))
                                 | (deficit_short_known & deficit_short & ~turn_renew));
  assign end_empty = end_at_grant ? first_last & (run_pend == 3'd1) : run_pend == 3'd0;

  assign end_valid = end_now;
  assign end_session = run_session;
  assign end_progress = end_empty ? '0
                      : end_at_grant ? {datasn_after, offset_after, deficit_after}
                      : {datasn, offset, deficit};

  assign turn_ready = (standby_state == STANDBY_READY) & (~run_active | end_now);
  assign switch_turn = turn_valid & turn_ready;

  // QUEUE MOVES
  // gen_push fills the first free place, counting the place that a grant
  // frees in the same cycle. A segment entering place 0 marked new brings the
  // next task word into the current one.
  assign gen_push = run_active & gen_active & (~second_valid | pop);
  assign gen_load = run_active & ~gen_active & next_valid & ~gen_on_next;
  assign to_first_new = pop ? (second_valid ? second_new : gen_push & gen_new)
                            : (~first_valid & gen_push & gen_new);

  // READ ISSUE
  assign read_next_task = read_free & run_active & ~end_now & ~next_valid & (read_left != 3'd0);
  assign read_standby = read_free & ~read_next_task & (standby_state == STANDBY_IDLE) & turn_valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_req <= 1'b0;
      read_wait <= 1'b0;
      read_for_standby <= 1'b0;
      read_stale <= 1'b0;
      read_session <= '0;
      read_slot <= '0;
    end else begin
      if (read_next_task | read_standby) begin
        read_req <= 1'b1;
        read_for_standby <= ~read_next_task;
        read_session <= read_next_task ? run_session : turn_session;
        read_slot <= read_next_task ? read_slot_next : turn_slot;
      end else if (seg_task_ack) begin
        read_req <= 1'b0;
        read_wait <= 1'b1;
      end else if (seg_task_valid) begin
        read_wait <= 1'b0;
      end
      if (seg_task_valid) read_stale <= 1'b0;
      else if (end_now & ~read_free & ~read_for_standby) read_stale <= 1'b1;
    end
  end

  // TASKS ARRIVING DURING A TURN
  // A task that arrives for the running session joins its turn. One that
  // arrives in the cycle the offered turn is taken joins that turn.
  logic extend;
  logic join_new_turn;

  assign extend = intake_valid & (intake_session == run_session) & run_active & ~end_now;
  assign join_new_turn = intake_valid & (intake_session == turn_session);

  // RUNNING TURN STATE
  always_ff @(posedge clk) begin
    if (core_rst) begin
      run_active <= 1'b0;
      run_session <= '0;
      run_mss <= '0;
      run_max <= '0;
      run_base <= '0;
      run_header_digest <= 1'b0;
      run_data_digest <= 1'b0;
      run_weight <= '0;
      deficit <= '0;
      run_pend <= '0;
      run_more <= 1'b0;
      read_left <= '0;
      read_slot_next <= '0;
      offset <= '0;
      datasn <= '0;
    end else if (switch_turn) begin
      run_active <= 1'b1;
      run_session <= turn_session;
      run_mss <= turn_settings[SET_MSS_LSB +: LEN_BITS];
      run_max <= standby_max;
      run_base <= standby_base;
      run_header_digest <= turn_settings[SET_HEADER_DIGEST_BIT];
      run_data_digest <= turn_settings[SET_DATA_DIGEST_BIT];
      run_weight <= turn_settings[SET_WEIGHT_LSB +: 8];
      deficit <= turn_progress[PRG_DEFICIT_LSB +: DEFICIT_BITS];
      run_pend <= turn_pend + 3'(join_new_turn);
      run_more <= 1'b1;
      read_left <= turn_pend - 3'd1 + 3'(join_new_turn);
      read_slot_next <= turn_slot + 2'd1;
      offset <= turn_progress[PRG_OFFSET_LSB +: OFFSET_BITS];
      datasn <= turn_progress[PRG_DATASN_LSB +: DATASN_BITS];
    end else begin
      if (end_now) run_active <= 1'b0;
      // A renewal only follows a deficit below one segment, so the sum cannot saturate.
      if (renew) deficit <= deficit + quantum;
      if (res_valid) run_more <= res_grant & res_more;
      if (grant | extend) run_pend <= run_pend - 3'(grant & first_last) + 3'(extend);
      if (grant) begin
        deficit <= deficit_after + (renew_early ? quantum : '0);
        offset <= offset_after;
        datasn <= datasn_after;
      end
      if (read_next_task | extend) read_left <= read_left - 3'(read_next_task) + 3'(extend);
      if (read_next_task) begin
        read_slot_next <= read_slot_next + 2'd1;
      end
    end
  end

  // SEGMENT QUEUE AND GENERATOR
  always_ff @(posedge clk) begin
    if (core_rst) begin
      first_valid <= 1'b0;
      first <= '0;
      second_valid <= 1'b0;
      second_new <= 1'b0;
      second <= '0;
      gen_active <= 1'b0;
      gen_new <= 1'b0;
      gen_on_next <= 1'b0;
      gen_rest <= '0;
      next_valid <= 1'b0;
    end else if (switch_turn) begin
      first_valid <= 1'b1;
      first <= standby_first;
      second_valid <= standby_second_valid;
      second_new <= 1'b0;
      second <= standby_second;
      gen_active <= ~(standby_second_valid ? standby_second[SEGMENT_BITS-1] : standby_first[SEGMENT_BITS-1]);
      gen_new <= 1'b0;
      gen_on_next <= 1'b0;
      gen_rest <= standby_rest;
      next_valid <= 1'b0;
    end else begin
      // place 0
      if (pop & second_valid) begin
        first <= second;
      end else if (pop | ~first_valid) begin
        first_valid <= gen_push;
        first <= gen_segment;
      end

      // place 1
      if (pop) begin
        second_valid <= second_valid & gen_push;
        second_new <= gen_new;
        second <= gen_segment;
      end else if (first_valid & gen_push) begin
        second_valid <= 1'b1;
        second_new <= gen_new;
        second <= gen_segment;
      end

      // generator
      if (gen_push) begin
        gen_active <= ~gen_segment[SEGMENT_BITS-1];
        gen_new <= 1'b0;
        gen_rest <= gen_rest - OFFSET_BITS'(run_max);
      end else if (gen_load) begin
        gen_active <= 1'b1;
        gen_new <= 1'b1;
        gen_on_next <= 1'b1;
        gen_rest <= next_length;
      end

      // next task word
      if (to_first_new) begin
        next_valid <= 1'b0;
        gen_on_next <= 1'b0;
      end else if (next_arrives) begin
        next_valid <= 1'b1;
      end
    end
  end

  // TASK WORDS
  pds_icg u_current_gate (
    .clk         (clk),
    .enable      (switch_turn | to_first_new | core_rst),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (core_rst) begin
      current_slot <= '0;
      current_address <= '0;
      current_itt <= '0;
      current_lun <= '0;
    end else if (switch_turn) begin
      current_slot <= turn_slot;
      current_address <= standby_address;
      current_itt <= standby_itt;
      current_lun <= standby_lun;
    end else begin
      current_slot <= next_slot;
      current_address <= next_address;
      current_itt <= next_itt;
      current_lun <= next_lun;
    end
  end

  pds_icg u_next_gate (
    .clk         (clk),
    .enable      (next_arrives | core_rst),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (core_rst) begin
      next_slot <= '0;
      next_address <= '0;
      next_itt <= '0;
      next_lun <= '0;
      next_length <= '0;
    end else begin
      next_slot <= read_slot;
      next_address <= seg_task_data[TASK_ADDRESS_LSB +: 48];
      next_itt <= seg_task_data[TASK_ITT_LSB +: 32];
      next_lun <= seg_task_data[TASK_LUN_LSB +: 16];
      next_length <= seg_task_data[TASK_LENGTH_LSB +: OFFSET_BITS];
    end
  end

  // SEND AND RESULT
  always_ff @(posedge clk) begin
    if (core_rst) begin
      outstanding <= 1'b0;
      offered <= 1'b0;
      spacing <= '0;
      behind <= '0;
      desc_held <= 1'b0;
      desc_next <= '0;
      desc_sent <= '0;
      cut_valid <= 1'b0;
      cut_session <= '0;
      dealloc_valid <= 1'b0;
    end else begin
      offered <= send_valid & ~send_ready;
      if (send_start) spacing <= 3'd7 - behind;
      else if (spacing != 3'd0) spacing <= spacing - 3'd1;
      if ((spacing == 3'd0) & (offered | outstanding)) behind <= behind + 3'(behind != 3'd7);
      else behind <= '0;
      if (send_take) begin
        outstanding <= 1'b1;
        desc_held <= 1'b0;
        desc_sent <= desc_next;
      end else begin
        if (res_valid) outstanding <= 1'b0;
        if (alloc_take) begin
          desc_held <= 1'b1;
          desc_next <= alloc_desc;
        end
      end
      cut_valid <= (grant & first_last) | cut_drop;
      if (grant) cut_session <= run_session;
      else if (cut_drop) cut_session <= abort_session;
      dealloc_valid <= res_valid & ~res_grant;
    end
  end

  // The abort takes the pending count of its session down with cuts of its
  // own, in cycles without a grant.
  assign cut_drop = cut_drop_req & ~grant;

  assign alloc_take = alloc_valid & ~desc_held;
  assign dealloc_desc = desc_sent;

  // RECORD OF THE GRANTED SEGMENT
  logic                    record_clk;
  logic [31:0]             record_seq;
  logic [DESC_BITS-1:0]    record_desc;
  logic [OFFSET_BITS-1:0]  record_offset;
  logic [DATASN_BITS-1:0]  record_datasn;
  logic [LEN_BITS-1:0]     record_data;
  logic [LEN_BITS-1:0]     record_length;
  logic                    record_final;
  logic [1:0]              record_slot;
  logic [47:0]             record_address;
  logic [31:0]             record_itt;
  logic [15:0]             record_lun;
  logic [7:0]              record_session;
  logic                    record_header_digest;
  logic                    record_data_digest;

  pds_icg u_record_gate (
    .clk         (clk),
    .enable      (grant | core_rst),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (core_rst) begin
      record_seq <= '0;
      record_desc <= '0;
      record_offset <= '0;
      record_datasn <= '0;
      record_data <= '0;
      record_length <= '0;
      record_final <= 1'b0;
      record_slot <= '0;
      record_address <= '0;
      record_itt <= '0;
      record_lun <= '0;
      record_session <= '0;
      record_header_digest <= 1'b0;
      record_data_digest <= 1'b0;
    end else begin
      record_seq <= res_seq;
      record_desc <= desc_sent;
      record_offset <= offset;
      record_datasn <= datasn;
      record_data <= first_data;
      record_length <= first_length;
      record_final <= first_last;
      record_slot <= current_slot;
      record_address <= current_address + 48'(offset);
      record_itt <= current_itt;
      record_lun <= current_lun;
      record_session <= run_session;
      record_header_digest <= run_header_digest;
      record_data_digest <= run_data_digest;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      dwr_pending <= 1'b0;
      nrec_pending <= 1'b0;
    end else begin
      dwr_pending <= grant | (dwr_pending & ~dwr_ready);
      nrec_pending <= grant | (nrec_pending & ~nrec_ready);
    end
  end

  assign abort_record = nrec_pending & (record_session == abort_session);

  assign dwr_valid = dwr_pending;
  assign dwr_desc = record_desc;
  assign nrec_valid = nrec_pending;

  always_comb begin
    dwr_word = '0;
    dwr_word[DSC_SEQ_LSB +: 32] = record_seq;
    dwr_word[DSC_OFFSET_LSB +: OFFSET_BITS] = record_offset;
    dwr_word[DSC_SESSION_LSB +: 8] = record_session;
    dwr_word[DSC_DATASN_LSB +: DATASN_BITS] = record_datasn;
    dwr_word[DSC_DATA_LEN_LSB +: LEN_BITS] = record_data;
    dwr_word[DSC_FINAL_BIT] = record_final;
    dwr_word[DSC_SLOT_LSB +: SLOT_BITS] = record_slot;
    dwr_word[DSC_HEADER_DIGEST_BIT] = record_header_digest;
    dwr_word[DSC_DATA_DIGEST_BIT] = record_data_digest;
  end

  always_comb begin
    nrec_data = '0;
    nrec_data[REC_ADDRESS_LSB +: 48] = record_address;
    nrec_data[REC_DATA_LEN_LSB +: LEN_BITS] = record_data;
    nrec_data[REC_SEG_LEN_LSB +: LEN_BITS] = record_length;
    nrec_data[REC_SESSION_LSB +: 8] = record_session;
    nrec_data[REC_SEQ_LSB +: 32] = record_seq;
    nrec_data[REC_DESC_LSB +: DESC_BITS] = record_desc;
    nrec_data[REC_ITT_LSB +: 32] = record_itt;
    nrec_data[REC_LUN_LSB +: 16] = record_lun;
    nrec_data[REC_OFFSET_LSB +: OFFSET_BITS] = record_offset;
    nrec_data[REC_DATASN_LSB +: DATASN_BITS] = record_datasn;
    nrec_data[REC_FINAL_BIT] = record_final;
    nrec_data[REC_HEADER_DIGEST_BIT] = record_header_digest;
    nrec_data[REC_DATA_DIGEST_BIT] = record_data_digest;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (core_rst) res_valid |-> outstanding);
  assert property (@(posedge clk) disable iff (core_rst) grant |-> !dwr_pending && !nrec_pending);
  assert property (@(posedge clk) disable iff (core_rst) seg_task_valid |-> read_wait);
  assert property (@(posedge clk) disable iff (core_rst) seg_task_valid |-> seg_task_data[TASK_SESSION_LSB +: 8] == read_session);

endmodule
