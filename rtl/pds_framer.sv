// Data-In PDU framer that packs header, payload, padding and digests into 32-byte beats.
module pds_framer
  import pds_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                core_ready,       // no record arrives before it rises
  // verilator lint_on UNUSEDSIGNAL
  input  logic                scan_en,
  input  logic                frec_valid,
  output logic                frec_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [REC_BITS-1:0] frec_data,        // the host address is not used here
  // verilator lint_on UNUSEDSIGNAL
  input  logic                stg_valid,
  output logic                stg_ready,
  input  logic [127:0]        stg_data,
  output logic                tx_valid,
  output logic [255:0]        tx_data,
  output logic [31:0]         tx_keep,
  output logic                tx_first,
  output logic                tx_last,
  output logic [63:0]         tx_desc,
  input  logic                tx_ready,
  output logic                rtx_done_valid,
  output logic [1:0]          rtx_done_tag,
  output logic                ev_segment,

  // ABORT
  input  logic [7:0]          abort_session,
  output logic                abort_framed
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;
  localparam int ENTRIES = 3;                 // payload pairs, the fewest that keep the staging port busy

  // BHS
  function automatic logic [31:0] big_endian(input logic [31:0] value);
    big_endian = {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  function automatic logic [383:0] bhs(input logic                   final_pdu,
                                       input logic [LEN_BITS-1:0]    data_length,
                                       input logic [15:0]            lun,
                                       input logic [31:0]            itt,
                                       input logic [DATASN_BITS-1:0] datasn,
                                       input logic [OFFSET_BITS-1:0] offset);
    bhs = '0;
    bhs[7:0] = 8'h25;
    bhs[15] = final_pdu;
    bhs[63:32] = big_endian(32'(data_length));
    bhs[95:64] = big_endian({lun, 16'd0});
    bhs[159:128] = big_endian(itt);
    bhs[191:160] = '1;
    bhs[255:224] = big_endian(32'd2);         // ExpCmdSN, with MaxCmdSN 0 the pair is ignored
    bhs[319:288] = big_endian(32'(datasn));
    bhs[351:320] = big_endian(32'(offset));
  endfunction

  // HEADER DIGEST MATRIX
  function automatic logic [31:0] shift_zero(input logic [31:0] state);
    shift_zero = state[0] ? (state >> 1) ^ POLYNOMIAL : state >> 1;
  endfunction

  // Row j holds the BHS bits that feed digest bit j.
  typedef logic [31:0][383:0] header_rows_t;

  function automatic header_rows_t header_rows();
    logic [31:0] column;
    column = POLYNOMIAL;
    for (int position = 383; position >= 0; position--) begin
      for (int j = 0; j < 32; j++) begin
        header_rows[j][position] = column[j];
      end
      column = shift_zero(column);
    end
  endfunction

  function automatic logic [31:0] header_seed();
    header_seed = '1;
    for (int step = 0; step < 384; step++) begin
      header_seed = shift_zero(header_seed);
    end
  endfunction

  localparam header_rows_t HEADER_ROWS = header_rows();
  localparam logic [31:0] HEADER_SEED = header_seed();

  // RECORD
  // The next record waits here with its header digest until its segment starts.
  logic                   record_load;
  logic                   record_release;
  logic                   record_clk;
  logic                   record_valid;
  logic                   record_fresh;       // its payload is not yet being pulled
  logic [LEN_BITS-1:0]    record_data_length;
  logic [LEN_BITS-1:0]    record_segment_length;
  logic [7:0]             record_session;
  logic [31:0]            record_sequence;
  logic [DESC_BITS-1:0]   record_descriptor;
  logic                   record_retransmit;
  logic [1:0]             record_tag;
  logic [31:0]            record_itt;
  logic [15:0]            record_lun;
  logic [OFFSET_BITS-1:0] record_offset;
  logic [DATASN_BITS-1:0] record_datasn;
  logic                   record_final;
  logic                   record_header_digest;
  logic                   record_data_digest;
  logic [31:0]            record_header_crc;
  logic [383:0]           arriving_bhs;
  logic [31:0]            arriving_crc;
  logic [383:0]           record_bhs;
  logic                   start;

  assign frec_ready = ~record_valid | record_release;
  assign record_load = frec_valid & frec_ready;

  assign arriving_bhs = bhs(frec_data[REC_FINAL_BIT],
                            frec_data[REC_DATA_LEN_LSB +: LEN_BITS],
                            frec_data[REC_LUN_LSB +: 16],
                            frec_data[REC_ITT_LSB +: 32],
                            frec_data[REC_DATASN_LSB +: DATASN_BITS],
                            frec_data[REC_OFFSET_LSB +: OFFSET_BITS]);

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      arriving_crc[j] = ~(HEADER_SEED[j] ^ (^(arriving_bhs & HEADER_ROWS[j])));
    end
  end

  pds_icg u_record_icg (
    .clk         (clk),
    .enable      (record_load | core_rst),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (core_rst) begin
      record_data_length <= '0;
      record_segment_length <= '0;
      record_session <= '0;
      record_sequence <= '0;
      record_descriptor <= '0;
      record_retransmit <= 1'b0;
      record_tag <= '0;
      record_itt <= '0;
      record_lun <= '0;
      record_offset <= '0;
      record_datasn <= '0;
      record_final <= 1'b0;
      record_header_digest <= 1'b0;
      record_data_digest <= 1'b0;
      record_header_crc <= '0;
    end else begin
      record_data_length <= frec_data[REC_DATA_LEN_LSB +: LEN_BITS];
      record_segment_length <= frec_data[REC_SEG_LEN_LSB +: LEN_BITS];
      record_session <= frec_data[REC_SESSION_LSB +: 8];
      record_sequence <= frec_data[REC_SEQ_LSB +: 32];
      record_descriptor <= frec_data[REC_DESC_LSB +: DESC_BITS];
      record_retransmit <= frec_data[REC_RETRANSMIT_BIT];
      record_tag <= frec_data[REC_TAG_LSB +: 2];
      record_itt <= frec_data[REC_ITT_LSB +: 32];
      record_lun <= frec_data[REC_LUN_LSB +: 16];
      record_offset <= frec_data[REC_OFFSET_LSB +: OFFSET_BITS];
      record_datasn <= frec_data[REC_DATASN_LSB +: DATASN_BITS];
      record_final <= frec_data[REC_FINAL_BIT];
      record_header_digest <= frec_data[REC_HEADER_DIGEST_BIT];
      record_data_digest <= frec_data[REC_DATA_DIGEST_BIT];
      record_header_crc <= arriving_crc;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      record_valid <= 1'b0;
      record_fresh <= 1'b0;
    end else begin
      record_valid <= record_load | (record_valid & ~record_release);
      record_fresh <= record_load | (record_fresh & ~start);
    end
  end

  assign record_bhs = bhs(record_final,
                          record_data_length,
                          record_lun,
                          record_itt,
                          record_datasn,
                          record_offset);

  // PAYLOAD PULL
  logic                    pull_active;
  logic [9:0]              pull_count;        // beats after this one
  logic                    pull_last;
  logic [15:0]             pull_keep;         // data bytes of the last beat
  logic [1:0]              pull_words;        // words in the last beat, less one
  logic                    pull_digest;
  logic                    pull_first;
  logic                    pull_upper;        // the beat goes into the upper half of its pair
  logic                    take;
  logic                    pull_close;
  logic [3:0]              last_byte;
  logic [15:0]             start_keep;
  logic [1:0]              beat_words;        // words in the beat, less one
  logic [127:0]            masked;
  logic                    digest_busy;
  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0]      write_pointer;     // one-hot

  assign take = stg_valid & stg_ready;
  assign start = record_valid & record_fresh & (~pull_active | (take & pull_last));

  // The last beat of a run waits while the previous digest is unsent, because the engine holds only one.
  assign stg_ready = pull_active & ~|(entry_valid & write_pointer) & ~(pull_last & pull_digest & digest_busy);
  assign pull_close = take & (pull_upper | pull_last);

  // Bytes past the data length become zero padding or fall outside the segment.
  assign last_byte = record_data_length[3:0] - 4'd1;
  assign beat_words = pull_last ? pull_words : 2'd3;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      start_keep[i] = 4'(i) <= last_byte;
      masked[8*i +: 8] = (~pull_last | pull_keep[i]) ? stg_data[8*i +: 8] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pull_active <= 1'b0;
      pull_count <= '0;
      pull_last <= 1'b0;
      pull_keep <= '0;
      pull_words <= '0;
      pull_digest <= 1'b0;
      pull_first <= 1'b0;
      pull_upper <= 1'b0;
    end else if (start) begin
      pull_active <= 1'b1;
      pull_count <= 10'((record_data_length - LEN_BITS'(1)) >> 4);
      pull_last <= record_data_length <= LEN_BITS'(16);
      pull_keep <= start_keep;
      pull_words <= last_byte[3:2];
      pull_digest <= record_data_digest;
      pull_first <= 1'b1;
      pull_upper <= 1'b1;
    end else if (take) begin
      pull_active <= ~pull_last;
      pull_count <= pull_count - 10'd1;
      pull_last <= pull_count == 10'd1;
      pull_first <= 1'b0;
      pull_upper <= ~pull_upper;
    end
  end

  // DATA DIGEST
  logic        crc_valid;
  logic [31:0] crc;

  pds_crc32c u_crc (
    .clk       (clk),
    .core_rst  (core_rst),
    .in_valid  (take & pull_digest),
    .in_first  (pull_first),
    .in_last   (pull_last),
    .in_words  (beat_words),
    .in_data   (masked),
    .crc_valid (crc_valid),
    .crc       (crc)
  );

  // PAYLOAD PAIRS
  // The first beat of a segment sits alone in the upper half, beside the end of the BHS.
  logic [ENTRIES-1:0]        entry_last;
  logic [ENTRIES-1:0][2:0]   entry_end;       // data words in the pair, less one
  logic [ENTRIES-1:0][127:0] entry_lower;
  logic [ENTRIES-1:0][127:0] entry_upper;
  logic [ENTRIES-1:0]        lower_load;
  logic [ENTRIES-1:0]        upper_load;
  logic [ENTRIES-1:0]        lower_clk;
  logic [ENTRIES-1:0]        upper_clk;
  logic [ENTRIES-1:0]        read_pointer;    // one-hot
  logic                      entry_push;
  logic                      head_valid;
  logic                      head_last;
  logic [2:0]                head_end;
  logic [127:0]              head_entry_lower;
  logic [127:0]              head_entry_upper;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      lower_load[e] = take & ~pull_upper & write_pointer[e];
      upper_load[e] = take & pull_upper & write_pointer[e];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      entry_valid <= '0;
      entry_last <= '0;
      entry_end <= '0;
      write_pointer <= ENTRIES'(1);
      read_pointer <= ENTRIES'(1);
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (pull_close & write_pointer[e]) begin
          entry_valid[e] <= 1'b1;
          entry_last[e] <= pull_last;
          entry_end[e] <= {pull_upper, beat_words};
        end else if (entry_push & read_pointer[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
      if (pull_close) begin
        write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
      end
      if (entry_push) begin
        read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
      end
    end
  end

  // Oldest pair
  always_comb begin
    head_valid = 1'b0;
    head_last = 1'b0;
    head_end = '0;
    head_entry_lower = '0;
    head_entry_upper = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (read_pointer[e]) begin
        head_valid = head_valid | entry_valid[e];
        head_last = head_last | entry_last[e];
        head_end = head_end | entry_end[e];
        head_entry_lower = head_entry_lower | entry_lower[e];
        head_entry_upper = head_entry_upper | entry_upper[e];
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    pds_icg u_lower_icg (
      .clk         (clk),
      .enable      (lower_load[e] | core_rst),
      .test_enable (scan_en),
      .gated_clk   (lower_clk[e])
    );

    pds_icg u_upper_icg (
      .clk         (clk),
      .enable      (upper_load[e] | core_rst),
      .test_enable (scan_en),
      .gated_clk   (upper_clk[e])
    );

    logic [127:0] lower;
    logic [127:0] upper;

    always_ff @(posedge lower_clk[e]) begin
      if (core_rst) begin
        lower <= '0;
      end else begin
        lower <= masked;
      end
    end

    always_ff @(posedge upper_clk[e]) begin
      if (core_rst) begin
        upper <= '0;
      end else begin
        upper <= masked;
      end
    end

    assign entry_lower[e] = lower;
    assign entry_upper[e] = upper;
  end

  // PACKER
  logic         segment_active;
  logic         segment_first_entry;
  logic         segment_spill;           // the carry word and the digest go into one more beat
  logic [8:0]   segment_left;            // beats after the BHS beat still to send
  logic [4:0]   segment_tail;            // bytes in the last beat, 0 for 32
  logic         segment_header_digest;
  logic         segment_data_digest;
  logic [31:0]  carry;
  logic         digest_valid;
  logic         digest_ready;
  logic [127:0] head_lower;
  logic [127:0] lower_words;
  logic [287:0] line;
  logic [3:0]   digest_position;
  logic         digest_insert;
  logic [255:0] entry_beat;
  logic [31:0]  overflow;
  logic         push_ready;
  logic         head_push;
  logic         spill_push;
  logic         push;
  logic         push_first;
  logic         push_last;
  logic [255:0] push_data;
  logic [31:0]  push_keep;
  logic [63:0]  push_descriptor;

  assign digest_ready = digest_valid | crc_valid;

  // With the header digest the data moves up one word, and the first word of a beat is carried over.
  assign head_lower = segment_header_digest ? {record_header_crc, record_bhs[383:288]}
                                             : record_bhs[383:256];
  assign lower_words = segment_first_entry ? head_lower : head_entry_lower;
  assign line = segment_header_digest ? {head_entry_upper, lower_words, carry}
                                      : {32'd0, head_entry_upper, lower_words};
  assign digest_position = {1'b0, head_end} + 4'd1 + 4'(segment_header_digest);
  assign digest_insert = head_last & segment_data_digest;

  // The digest follows at least one data word, so it never lands in word 0.
  always_comb begin
    entry_beat[31:0] = line[31:0];
    for (int i = 1; i < 8; i++) begin
      entry_beat[32*i +: 32] = (digest_insert & (digest_position == 4'(i))) ? crc : line[32*i +: 32];
    end
  end

  assign overflow = (digest_insert & (digest_position == 4'd8)) ? crc : line[287:256];

  // Output selection
  logic spare_valid;

  assign push_ready = ~spare_valid;
  assign head_push = ~segment_active & record_valid & push_ready;
  assign entry_push = segment_active & ~segment_spill & head_valid & push_ready
                    & (~digest_insert | digest_ready);
  assign spill_push = segment_active & segment_spill & push_ready;
  assign push = head_push | entry_push | spill_push;
  assign push_first = ~segment_active;
  assign push_last = segment_active & (segment_left == 9'd1);
  assign record_release = entry_push & segment_first_entry;

  always_comb begin
    if (!segment_active) begin
      push_data = record_bhs[255:0];
    end else if (segment_spill) begin
      push_data = {192'd0, crc, carry};
    end else begin
      push_data = entry_beat;
    end
  end

  always_comb begin
    push_keep = '1;
    if (push_last && segment_tail != 5'd0) begin
      push_keep = (32'd1 << segment_tail) - 32'd1;
    end
  end

  always_comb begin
    push_descriptor = '0;
    push_descriptor[TXD_SESSION_LSB +: 8] = record_session;
    push_descriptor[TXD_SEQ_LSB +: 32] = record_sequence;
    push_descriptor[TXD_LENGTH_LSB +: LEN_BITS] = record_segment_length;
    push_descriptor[TXD_DESC_LSB +: DESC_BITS] = record_descriptor;
    push_descriptor[TXD_RETRANSMIT_BIT] = record_retransmit;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      segment_active <= 1'b0;
      segment_first_entry <= 1'b0;
      segment_spill <= 1'b0;
      segment_left <= '0;
      segment_tail <= '0;
      segment_header_digest <= 1'b0;
      segment_data_digest <= 1'b0;
      carry <= '0;
      digest_valid <= 1'b0;
      digest_busy <= 1'b0;
    end else begin
      if (head_push) begin
        segment_active <= 1'b1;
        segment_first_entry <= 1'b1;
        segment_left <= 9'((record_segment_length - LEN_BITS'(1)) >> 5);
        segment_tail <= record_segment_length[4:0];
        segment_header_digest <= record_header_digest;
        segment_data_digest <= record_data_digest;
        carry <= '0;
      end
      if (entry_push | spill_push) begin
        segment_active <= ~push_last;
        segment_left <= segment_left - 9'd1;
      end
      if (entry_push) begin
        segment_first_entry <= 1'b0;
        segment_spill <= head_last & ~push_last;
        carry <= overflow;
      end
      if (spill_push) begin
        segment_spill <= 1'b0;
      end

      // The digest register is shared by consecutive runs and is freed by the beat that carries it.
      digest_valid <= (digest_valid | crc_valid) & ~(push & push_last & segment_data_digest);
      if (take & pull_last & pull_digest) begin
        digest_busy <= 1'b1;
      end else if (push & push_last & segment_data_digest) begin
        digest_busy <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTER AND SKID
  // Only the output register looks at tx_ready. The packer sees the skid register, so a beat
  // pushed while tx_ready falls waits there and is neither lost nor sent twice.
  logic [255:0] spare_data;
  logic [31:0]  spare_keep;
  logic         spare_first;
  logic         spare_last;
  logic [63:0]  spare_descriptor;
  logic [1:0]   spare_tag;
  logic [1:0]   tx_tag;
  logic         output_free;
  logic         sent_last;

  assign output_free = ~tx_valid | tx_ready;
  assign sent_last = tx_valid & tx_ready & tx_last;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      spare_valid <= 1'b0;
      spare_data <= '0;
      spare_keep <= '0;
      spare_first <= 1'b0;
      spare_last <= 1'b0;
      spare_descriptor <= '0;
      spare_tag <= '0;
      tx_valid <= 1'b0;
      tx_data <= '0;
      tx_keep <= '0;
      tx_first <= 1'b0;
      tx_last <= 1'b0;
      tx_desc <= '0;
      tx_tag <= '0;
      ev_segment <= 1'b0;
      rtx_done_valid <= 1'b0;
      rtx_done_tag <= '0;
    end else begin
      spare_valid <= ~output_free & (spare_valid | push);
      if (push & tx_valid) begin
        spare_data <= push_data;
        spare_keep <= push_keep;
        spare_first <= push_first;
        spare_last <= push_last;
      end
      if (push & tx_valid & push_first) begin
        spare_descriptor <= push_descriptor;
        spare_tag <= record_tag;
      end

      if (output_free) begin
        tx_valid <= spare_valid | push;
      end
      if (output_free & spare_valid) begin
        tx_data <= spare_data;
        tx_keep <= spare_keep;
        tx_first <= spare_first;
        tx_last <= spare_last;
      end else if (output_free & push) begin
        tx_data <= push_data;
        tx_keep <= push_keep;
        tx_first <= push_first;
        tx_last <= push_last;
      end
      if (output_free & spare_valid & spare_first) begin
        tx_desc <= spare_descriptor;
        tx_tag <= spare_tag;
      end else if (output_free & ~spare_valid & push & push_first) begin
        tx_desc <= push_descriptor;
        tx_tag <= record_tag;
      end

      ev_segment <= sent_last;
      rtx_done_valid <= sent_last & tx_desc[TXD_RETRANSMIT_BIT];
      rtx_done_tag <= tx_tag;
    end
  end

  // ABORTED SESSION
  // A segment is here from its record until its last beat on tx: in the
  // record register, as a first beat in the skid register, or on tx.
  logic tx_open;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tx_open <= 1'b0;
    end else if (output_free & (spare_valid ? spare_first : push & push_first)) begin
      tx_open <= 1'b1;
    end else if (sent_last) begin
      tx_open <= 1'b0;
    end
  end

  assign abort_framed = (record_valid & (record_session == abort_session))
                      | (spare_valid & spare_first & (spare_descriptor[TXD_SESSION_LSB +: 8] == abort_session))
                      | (tx_open & (tx_desc[TXD_SESSION_LSB +: 8] == abort_session));

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!head_push || record_data_length != '0)
        else $error("framer record without data");
      assert (!head_push || record_segment_length == overhead_bytes(record_header_digest, record_data_digest)
                                                    + padded(record_data_length))
        else $error("framer record with a segment length that does not match its data length");
      assert (!entry_push || (head_last ? segment_left <= 9'd2 : segment_left >= 9'd2))
        else $error("framer payload does not end with its segment");
      assert (!spill_push || segment_left == 9'd1)
        else $error("framer extra beat is not the last one");
      assert (!record_release || !record_fresh)
        else $error("framer record released before its payload was pulled");
    end
  end

endmodule
