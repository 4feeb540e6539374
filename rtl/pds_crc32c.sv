// CRC32C engine for the data digest, 16 bytes a cycle in two stages.
module pds_crc32c (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         in_valid,
  input  logic         in_first,      // first beat of a run
  input  logic         in_last,       // last beat of a run
  input  logic [1:0]   in_words,      // 32-bit words in the beat, less one
  input  logic [127:0] in_data,       // byte 0 in [7:0]
  output logic         crc_valid,     // two cycles after the last beat
  output logic [31:0]  crc            // held until the next run ends
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  // XOR MATRICES
  function automatic logic [31:0] shift_zero(input logic [31:0] state);
    shift_zero = state[0] ? (state >> 1) ^ POLYNOMIAL : state >> 1;
  endfunction

  // Row j holds the block bits that feed state bit j.
  typedef logic [31:0][127:0] data_rows_t;

  function automatic data_rows_t data_rows();
    logic [31:0] column;
    column = POLYNOMIAL;
    for (int position = 127; position >= 0; position--) begin
      for (int j = 0; j < 32; j++) begin
        data_rows[j][position] = column[j];
      end
      column = shift_zero(column);
    end
  endfunction

  // Row j of matrix w holds the state bits that feed bit j after 4 * (w + 1) bytes.
  typedef logic [3:0][31:0][31:0] state_rows_t;

  function automatic state_rows_t state_rows();
    logic [31:0] column;
    for (int w = 0; w < 4; w++) begin
      for (int k = 0; k < 32; k++) begin
        column = 32'd1 << k;
        for (int step = 0; step < 32 * (w + 1); step++) begin
          column = shift_zero(column);
        end
        for (int j = 0; j < 32; j++) begin
          state_rows[w][j][k] = column[j];
        end
      end
    end
  endfunction

  // Image of the all-ones start state under matrix w.
  typedef logic [3:0][31:0] seeds_t;

  function automatic seeds_t seeds();
    for (int w = 0; w < 4; w++) begin
      seeds[w] = '1;
      for (int step = 0; step < 32 * (w + 1); step++) begin
        seeds[w] = shift_zero(seeds[w]);
      end
    end
  endfunction

  localparam data_rows_t DATA_ROWS = data_rows();
  localparam state_rows_t STATE_ROWS = state_rows();
  localparam seeds_t SEEDS = seeds();

  // STAGE 1: CONTRIBUTION OF THE BEAT
  // A short beat is moved to the top of the block behind leading zeros, which leave a zero state unchanged.
  logic [127:0] aligned;
  logic [31:0]  contribution;

  always_comb begin
    case (in_words)
      2'd0: aligned = {in_data[31:0], 96'd0};
      2'd1: aligned = {in_data[63:0], 64'd0};
      2'd2: aligned = {in_data[95:0], 32'd0};
      2'd3: aligned = in_data;
    endcase
  end

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      contribution[j] = ^(aligned & DATA_ROWS[j]);
    end
  end

  logic        stage_valid;
  logic        stage_first;
  logic        stage_last;
  logic [1:0]  stage_words;
  logic [31:0] stage_contribution;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
      stage_words <= '0;
      stage_contribution <= '0;
    end else begin
      stage_valid <= in_valid;
      if (in_valid) begin
        stage_first <= in_first;
        stage_last <= in_last;
        stage_words <= in_words;
        stage_contribution <= contribution;
      end
    end
  end

  // STAGE 2: FOLD INTO THE STATE
  logic [31:0]      state;
  logic [3:0][31:0] shifted;
  logic [31:0]      folded;
  logic [31:0]      state_next;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int j = 0; j < 32; j++) begin
        shifted[w][j] = ^(state & STATE_ROWS[w][j]);
      end
    end
  end

  // A run starts from all ones, so its first fold uses a constant in place of the state.
  assign folded = stage_first ? SEEDS[stage_words] : shifted[stage_words];
  assign state_next = folded ^ stage_contribution;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= '0;
      crc_valid <= 1'b0;
      crc <= '0;
    end else begin
      crc_valid <= stage_valid & stage_last;
      if (stage_valid) begin
        state <= state_next;
      end
      if (stage_valid & stage_last) begin
        crc <= ~state_next;
      end
    end
  end

endmodule
