// Merges new and retransmit segment records into host read requests and the framer's record queue.
module pds_dma_req
  import pds_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst,
  input  logic                core_ready,
  input  logic                scan_en,

  // RECORDS IN
  input  logic                nrec_valid,
  output logic                nrec_ready,
  input  logic [REC_BITS-1:0] nrec_data,
  input  logic                rrec_valid,
  output logic                rrec_ready,
  input  logic [REC_BITS-1:0] rrec_data,

  // NORTH, READ REQUESTS
  output logic                dmareq_valid,
  output logic [95:0]         dmareq_data,
  input  logic                dmareq_ready,

  // RECORDS OUT
  output logic                frec_valid,
  input  logic                frec_ready,
  output logic [REC_BITS-1:0] frec_data,

  // ABORT
  input  logic [7:0]          abort_session,
  output logic                abort_queued
);

  localparam int QUEUE_DEPTH = 8;
  localparam int REQUEST_BITS = DMAREQ_RETRANSMIT_BIT + 1;
  // The framer has no use for the host address, so the queue does not keep it.
  localparam int KEPT_LSB = REC_ADDRESS_LSB + 48;
  localparam int KEPT_BITS = REC_BITS - KEPT_LSB;

  // MERGE
  // The two sources alternate when both wait. Only registered state gates a
  // take, so the request port's ready never reaches the record inputs.
  logic                queue_full;
  logic                skid_valid;
  logic                room;
  logic                last_retransmit;
  logic                take_new;
  logic                take_retransmit;
  logic                take;
  logic [REC_BITS-1:0] record;

  assign room = core_ready & ~queue_full & ~skid_valid;
  assign nrec_ready = room & (~rrec_valid | last_retransmit);
  assign rrec_ready = room & (~nrec_valid | ~last_retransmit);
  assign take_new = nrec_valid & nrec_ready;
  assign take_retransmit = rrec_valid & rrec_ready;
  assign take = take_new | take_retransmit;
  assign record = take_new ? nrec_data : rrec_data;

  always_ff @(posedge clk) begin
    if (core_rst) last_retransmit <= 1'b0;
    else if (take) last_retransmit <= take_retransmit;
  end

  // REQUEST WORD
  logic [REQUEST_BITS-1:0] request;

  always_comb begin
    request = '0;
    request[DMAREQ_ADDRESS_LSB +: 48] = record[REC_ADDRESS_LSB +: 48];
    request[DMAREQ_LENGTH_LSB +: LEN_BITS] = record[REC_DATA_LEN_LSB +: LEN_BITS];
    request[DMAREQ_SESSION_LSB +: 8] = record[REC_SESSION_LSB +: 8];
    request[DMAREQ_DESC_LSB +: DESC_BITS] = record[REC_DESC_LSB +: DESC_BITS];
    request[DMAREQ_RETRANSMIT_BIT] = record[REC_RETRANSMIT_BIT];
  end

  // REQUEST PORT REGISTER AND SKID BUFFER
  // The port register moves on only at an edge where the host took its word.
  // A record taken while the host held ready low waits in the skid register,
  // because the take was decided before that ready was seen.
  logic                    out_valid;
  logic [REQUEST_BITS-1:0] out_word;
  logic [REQUEST_BITS-1:0] skid_word;
  logic                    out_free;

  assign out_free = ~out_valid | dmareq_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
      out_word <= '0;
      skid_valid <= 1'b0;
      skid_word <= '0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | take;
        out_word <= skid_valid ? skid_word : request;
      end
      skid_valid <= (skid_valid | take) & ~out_free;
      if (take) skid_word <= request;
    end
  end

  assign dmareq_valid = out_valid;
  assign dmareq_data = {(96 - REQUEST_BITS)'(0), out_word};

  // RECORD QUEUE
  logic [2:0]           write_index;
  logic [2:0]           read_index;
  logic [3:0]           count;
  logic                 pop;
  logic [KEPT_BITS-1:0] entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0] entry_hit;

  assign queue_full = count == 4'(QUEUE_DEPTH);
  assign pop = frec_valid & frec_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (take) write_index <= write_index + 3'd1;
      if (pop) read_index <= read_index + 3'd1;
      count <= count + 4'(take) - 4'(pop);
    end
  end

  // A full queue has both indices equal, so each entry keeps its own valid bit.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      entry_valid <= '0;
    end else begin
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (take && write_index == 3'(k)) entry_valid[k] <= 1'b1;
        else if (pop && read_index == 3'(k)) entry_valid[k] <= 1'b0;
      end
    end
  end

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
    logic                 entry_clk;
    logic [KEPT_BITS-1:0] entry_word;

    pds_icg u_gate (
      .clk         (clk),
      .enable      ((take & (write_index == 3'(k))) | core_rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (core_rst) entry_word <= '0;
      else entry_word <= record[KEPT_LSB +: KEPT_BITS];
    end

    assign entry[k] = entry_word;
    assign entry_hit[k] = entry_valid[k] & (entry_word[REC_SESSION_LSB - KEPT_LSB +: 8] == abort_session);
  end

  assign abort_queued = |entry_hit;

  assign frec_valid = count != 4'd0;
  assign frec_data = {entry[read_index], KEPT_LSB'(0)};

endmodule
