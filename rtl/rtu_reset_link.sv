module rtu_reset_link (
  input  logic core_clk,
  input  logic core_reset,
  input  logic fab_clk,
  input  logic fab_reset,

  output logic core_link_hold,
  output logic core_link_reset,
  output logic fab_reset_seen,

  output logic fab_link_hold,
  output logic fab_link_reset,
  output logic core_reset_seen,
  output logic core_busy_fab,
  output logic fab_resetting
);

  logic       core_pending_q;
  logic       core_req_q;
  logic       core_clear_q;
  logic [3:0] core_settle_q;
  logic       core_answer_q;
  logic       core_ack_q;
  logic       core_hold_q;
  logic       core_seen_q;
  logic       core_release;

  logic       fab_pending_q;
  logic       fab_req_q;
  logic       fab_clear_q;
  logic [3:0] fab_settle_q;
  logic       fab_answer_q;
  logic       fab_ack_q;
  logic       fab_hold_q;
  logic       fab_seen_q;
  logic       fab_release;

  logic       fab_req_synced;
  logic       fab_ack_synced;
  logic       core_req_synced;
  logic       core_ack_synced;
  logic       core_hold_synced;

  // crossings
  rtu_sync u_fab_req_sync (
    .clk (core_clk),
    .d   (fab_req_q),
    .q   (fab_req_synced)
  );

  rtu_sync u_fab_ack_sync (
    .clk (core_clk),
    .d   (fab_ack_q),
    .q   (fab_ack_synced)
  );

  rtu_sync u_core_req_sync (
    .clk (fab_clk),
    .d   (core_req_q),
    .q   (core_req_synced)
  );

  rtu_sync u_core_ack_sync (
    .clk (fab_clk),
    .d   (core_ack_q),
    .q   (core_ack_synced)
  );

  rtu_sync u_core_hold_sync (
    .clk (fab_clk),
    .d   (core_hold_q),
    .q   (core_hold_synced)
  );

  // core request to the fabric side
  // A new request waits for the old acknowledge to fall, so a stale acknowledge is
  // never taken for the fabric side holding. Pointers are cleared only once the other
  // side is known to hold, and released four cycles later so that the zero pointers
  // have crossed before the request falls.
  assign core_release = core_req_q & fab_ack_synced & core_settle_q[3] & ~core_reset;

  always_ff @(posedge core_clk) begin
    core_pending_q <= core_reset | (core_pending_q & ~core_req_q);
    core_req_q <= (core_req_q & ~core_release) | (core_pending_q & ~fab_ack_synced);
    core_clear_q <= (core_clear_q | (core_req_q & fab_ack_synced)) & ~core_release;
    core_settle_q <= (core_req_q & fab_ack_synced) ? {core_settle_q[2:0], 1'b1} : 4'b0000;
  end

  // core answer to a fabric request
  always_ff @(posedge core_clk) begin
    core_answer_q <= fab_req_synced;
    core_ack_q <= ~core_reset & core_answer_q & fab_req_synced;
    core_seen_q <= core_answer_q & ~fab_req_synced;
  end

  always_ff @(posedge core_clk) begin
    core_hold_q <= core_reset | core_pending_q | (core_req_q & ~core_release) | fab_req_synced;
  end

  assign core_link_hold = core_reset | core_hold_q;
  assign core_link_reset = core_clear_q | core_answer_q;
  assign fab_reset_seen = core_seen_q;
  assign fab_resetting = fab_req_synced;

  // fabric request to the core side
  assign fab_release = fab_req_q & core_ack_synced & fab_settle_q[3] & ~fab_reset;

  always_ff @(posedge fab_clk) begin
    fab_pending_q <= fab_reset | (fab_pending_q & ~fab_req_q);
    fab_req_q <= (fab_req_q & ~fab_release) | (fab_pending_q & ~core_ack_synced);
    fab_clear_q <= (fab_clear_q | (fab_req_q & core_ack_synced)) & ~fab_release;
    fab_settle_q <= (fab_req_q & core_ack_synced) ? {fab_settle_q[2:0], 1'b1} : 4'b0000;
  end

  // fabric answer to a core request
  always_ff @(posedge fab_clk) begin
    fab_answer_q <= core_req_synced;
    fab_ack_q <= ~fab_reset & fab_answer_q & core_req_synced;
    fab_seen_q <= fab_answer_q & ~core_req_synced;
  end

  // the fabric ports also stay idle for as long as the core side holds, from the first
  // cycle that core_busy_fab is seen
  always_ff @(posedge fab_clk) begin
    fab_hold_q <= fab_reset | fab_pending_q | (fab_req_q & ~fab_release) | core_req_synced | core_hold_synced;
  end

  assign fab_link_hold = fab_reset | fab_hold_q | core_hold_synced;
  assign fab_link_reset = fab_clear_q | fab_answer_q;
  assign core_reset_seen = fab_seen_q;
  assign core_busy_fab = core_hold_synced;

endmodule
