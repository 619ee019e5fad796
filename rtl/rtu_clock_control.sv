module rtu_clock_control (
  input  logic clk_core,
  input  logic clk_fab,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_reset,
  input  logic bank0_wake,
  input  logic bank1_wake,
  input  logic mt_wake,
  input  logic pend_wake,
  input  logic replay_wake,
  output logic core_clk,
  output logic fab_clk,
  output logic bank0_clk,
  output logic bank1_clk,
  output logic mt_clk,
  output logic pend_clk,
  output logic replay_clk
);

  logic enable_bank0_q;
  logic enable_bank1_q;
  logic enable_mt_q;
  logic enable_pend_q;
  logic enable_replay_q;

  // root muxes
  rtu_clock_mux u_core_mux (
    .functional_clk (clk_core),
    .scan_clk       (scan_clk),
    .select         (test_mode),
    .out            (core_clk)
  );

  rtu_clock_mux u_fab_mux (
    .functional_clk (clk_fab),
    .scan_clk       (scan_clk),
    .select         (test_mode),
    .out            (fab_clk)
  );

  // The enables reset to 1, so every region is clocked during reset and the
  // synchronous resets of its registers take effect.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      enable_bank0_q <= 1'b1;
      enable_bank1_q <= 1'b1;
      enable_mt_q <= 1'b1;
      enable_pend_q <= 1'b1;
      enable_replay_q <= 1'b1;
    end else begin
      enable_bank0_q <= bank0_wake;
      enable_bank1_q <= bank1_wake;
      enable_mt_q <= mt_wake;
      enable_pend_q <= pend_wake;
      enable_replay_q <= replay_wake;
    end
  end

  // regional gates
  rtu_clock_gate u_gate_bank0 (
    .clk         (core_clk),
    .enable      (enable_bank0_q),
    .test_enable (test_mode),
    .gated_clk   (bank0_clk)
  );

  rtu_clock_gate u_gate_bank1 (
    .clk         (core_clk),
    .enable      (enable_bank1_q),
    .test_enable (test_mode),
    .gated_clk   (bank1_clk)
  );

  rtu_clock_gate u_gate_mt (
    .clk         (core_clk),
    .enable      (enable_mt_q),
    .test_enable (test_mode),
    .gated_clk   (mt_clk)
  );

  rtu_clock_gate u_gate_pend (
    .clk         (core_clk),
    .enable      (enable_pend_q),
    .test_enable (test_mode),
    .gated_clk   (pend_clk)
  );

  rtu_clock_gate u_gate_replay (
    .clk         (core_clk),
    .enable      (enable_replay_q),
    .test_enable (test_mode),
    .gated_clk   (replay_clk)
  );

endmodule
