module rtu_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic select,
  output logic out
);

  logic select_n;

  // the kit has no mux cell, so one AO22 passes either clock, and select is static in each mode
  INVx1_ASAP7_75t_SL u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (functional_clk),
    .A2 (select_n),
    .B1 (scan_clk),
    .B2 (select),
    .Y  (out)
  );

endmodule
