module rtu_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset
);

  logic reset_n_synced;
  logic reset_q;

  rtu_sync u_pin_sync (
    .clk (clk),
    .d   (reset_n_pin),
    .q   (reset_n_synced)
  );

  always_ff @(posedge clk) begin
    reset_q <= ~reset_n_synced;
  end

  // test_mode is static, so the gate after the register keeps scan shift free of resets
  assign reset = reset_q & ~test_mode;

endmodule
