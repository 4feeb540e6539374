// Staging buffer that holds host read data in 1,024 slots and hands it to the framer in order.
module pds_staging (
  input  logic         clk,
  input  logic         core_rst,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         core_ready,    // no read is requested before it rises
  // verilator lint_on UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic         dmard_valid,
  input  logic [127:0] dmard_data,
  output logic         dmard_credit,
  output logic         stg_valid,
  input  logic         stg_ready,
  output logic [127:0] stg_data
);

  // PORT REGISTER
  logic         in_valid;
  logic [127:0] in_data;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      in_valid <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= dmard_valid;
      in_data <= dmard_data;
    end
  end

  // READ ISSUE
  // Slot k lives in macro k mod 4 at address k / 4. Pointers carry one wrap bit.
  logic [10:0]  written;              // slots written into the macros
  logic [10:0]  read_slot;            // slots read out
  logic         in_flight;            // read data arrives this cycle
  logic [1:0]   in_flight_macro;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic         take;
  logic         room;
  logic         issue;
  logic [3:0]   read_macro;

  assign take = stg_valid & stg_ready;

  // The output register and its spare hold two beats, counting the read in flight.
  assign room = ~stg_valid | stg_ready | ~(spare_valid | in_flight);
  assign issue = room & (written != read_slot);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_macro[k] = issue & (read_slot[1:0] == 2'(k));
    end
  end

  // WRITE BUFFERS
  // Each macro has a one-beat buffer, because a read of the same macro wins the port for a cycle.
  logic [9:0]        in_slot;
  logic [3:0]        buffer_valid;
  logic [3:0][7:0]   buffer_address;
  logic [3:0][127:0] buffer_data;
  logic [3:0]        buffer_load;
  logic [3:0]        buffer_clk;
  logic [3:0]        write_macro;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      buffer_load[k] = in_valid & (in_slot[1:0] == 2'(k));
      write_macro[k] = buffer_valid[k] & ~read_macro[k];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      in_slot <= '0;
      buffer_valid <= '0;
      buffer_address <= '0;
    end else begin
      if (in_valid) begin
        in_slot <= in_slot + 10'd1;
      end
      for (int k = 0; k < 4; k++) begin
        if (buffer_load[k]) begin
          buffer_valid[k] <= 1'b1;
          buffer_address[k] <= in_slot[9:2];
        end else if (write_macro[k]) begin
          buffer_valid[k] <= 1'b0;
        end
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_buffer
    pds_icg u_icg (
      .clk         (clk),
      .enable      (buffer_load[k] | core_rst),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[k])
    );

    logic [127:0] data;

    always_ff @(posedge buffer_clk[k]) begin
      if (core_rst) begin
        data <= '0;
      end else begin
        data <= in_data;
      end
    end

    assign buffer_data[k] = data;
  end

  // MACROS
  logic [3:0]        ram_ce;
  logic [3:0][7:0]   ram_address;
  logic [3:0][127:0] ram_rdata;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ram_ce[k] = read_macro[k] | buffer_valid[k];
      ram_address[k] = read_macro[k] ? read_slot[9:2] : buffer_address[k];
    end
  end

  pds_sram_256x128 u_ram0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (write_macro[0]),
    .addr  (ram_address[0]),
    .wdata (buffer_data[0]),
    .rdata (ram_rdata[0])
  );

  pds_sram_256x128 u_ram1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (write_macro[1]),
    .addr  (ram_address[1]),
    .wdata (buffer_data[1]),
    .rdata (ram_rdata[1])
  );

  pds_sram_256x128 u_ram2 (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (write_macro[2]),
    .addr  (ram_address[2]),
    .wdata (buffer_data[2]),
    .rdata (ram_rdata[2])
  );

  pds_sram_256x128 u_ram3 (
    .clk   (clk),
    .ce    (ram_ce[3]),
    .we    (write_macro[3]),
    .addr  (ram_address[3]),
    .wdata (buffer_data[3]),
    .rdata (ram_rdata[3])
  );

  // SLOT POINTERS
  // Writes leave the buffers in slot order, at most two in one cycle.
  logic [2:0] write_count;

  always_comb begin
    write_count = '0;
    for (int k = 0; k < 4; k++) begin
      write_count = write_count + 3'(write_macro[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      written <= '0;
      read_slot <= '0;
      in_flight <= 1'b0;
      in_flight_macro <= '0;
    end else begin
      written <= written + 11'(write_count);
      in_flight <= issue;
      if (issue) begin
        read_slot <= read_slot + 11'd1;
        in_flight_macro <= read_slot[1:0];
      end
    end
  end

  // OUTPUT REGISTER AND SPARE
  logic [127:0] arriving;
  logic         output_free;

  assign arriving = ram_rdata[in_flight_macro];
  assign output_free = ~stg_valid | stg_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      stg_valid <= 1'b0;
      stg_data <= '0;
      spare_valid <= 1'b0;
      spare_data <= '0;
      dmard_credit <= 1'b0;
    end else begin
      dmard_credit <= take;
      if (output_free) begin
        stg_valid <= spare_valid | in_flight;
      end
      if (output_free & (spare_valid | in_flight)) begin
        stg_data <= spare_valid ? spare_data : arriving;
      end
      spare_valid <= output_free ? spare_valid & in_flight : spare_valid | in_flight;
      if (in_flight & (spare_valid | ~output_free)) begin
        spare_data <= arriving;
      end
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (11'(written + 11'(write_count) - read_slot) <= 11'd1024)
        else $error("staging slot written before it was read");
      assert (!(in_flight & spare_valid & !output_free))
        else $error("staging read data with no room");
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_check
    always_ff @(posedge clk) begin
      if (!core_rst) begin
        assert (!(buffer_load[k] & buffer_valid[k] & !write_macro[k]))
          else $error("staging write buffer %0d overrun", k);
      end
    end
  end

endmodule
