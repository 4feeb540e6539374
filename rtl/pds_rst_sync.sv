// Reset synchronizer: assertion and release both follow the destination clock.
module pds_rst_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst             // active high, synchronous to clk
);

  pds_sync u_sync (
    .clk      (clk),
    .async_in (~rst_n),
    .sync_out (rst)
  );

endmodule
