// Clock select between the divided clock and the core clock for test.
module pds_clk_mux (
  input  logic divided_clk,
  input  logic core_clk,
  input  logic select_core,
  output logic out_clk
);

  logic select_divided;

  INVx1_ASAP7_75t_R u_select (
    .A  (select_core),
    .Y  (select_divided)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (core_clk),
    .A2 (select_core),
    .B1 (divided_clk),
    .B2 (select_divided),
    .Y  (out_clk)
  );

endmodule
