`timescale 1ps/1ps

module fifo_tb;

  int           core_half_ps = 320;
  int           fab_half_ps = 417;
  int           seed = 1;
  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_reset = 1'b1;
  logic         fab_reset = 1'b1;
  logic         traffic = 1'b0;
  logic         parity_phase = 1'b0;
  logic         checking = 1'b0;
  int           errors = 0;

  logic         core_link_hold;
  logic         core_link_reset;
  logic         fab_reset_seen;
  logic         fab_link_hold;
  logic         fab_link_reset;
  logic         core_reset_seen;
  logic         core_busy_fab;

  // transmit direction: core writes, fabric reads
  logic         tx_wr_valid = 1'b0;
  logic         tx_wr_ready;
  logic [127:0] tx_wr_data = '0;
  logic         tx_rd_valid;
  logic         tx_rd_ready = 1'b0;
  logic [127:0] tx_rd_data;
  logic         tx_rd_parity_error;
  logic         tx_rd_nonempty;

  // receive direction: fabric writes, core reads
  logic         rx_wr_valid = 1'b0;
  logic         rx_wr_ready;
  logic [127:0] rx_wr_data = '0;
  logic         rx_rd_valid;
  logic         rx_rd_ready = 1'b0;
  logic [127:0] rx_rd_data;
  logic         rx_rd_parity_error;
  logic         rx_rd_nonempty;

  // scoreboards, index 0 for transmit and 1 for receive
  int unsigned  next_seq [2];
  int unsigned  flush_seq [2];
  int unsigned  last_seq [2];
  logic         have_last [2];
  logic         reset_since [2];
  int unsigned  received [2];
  int unsigned  stalled [2];
  int unsigned  parity_seq = 32'hFFFF_FFFF;
  int unsigned  parity_seen = 0;
  int unsigned  fab_seen_count = 0;
  int unsigned  core_seen_count = 0;

  always #(core_half_ps) core_clk = ~core_clk;
  always #(fab_half_ps) fab_clk = ~fab_clk;

  rtu_reset_link u_link (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .fab_clk         (fab_clk),
    .fab_reset       (fab_reset),
    .core_link_hold  (core_link_hold),
    .core_link_reset (core_link_reset),
    .fab_reset_seen  (fab_reset_seen),
    .fab_link_hold   (fab_link_hold),
    .fab_link_reset  (fab_link_reset),
    .core_reset_seen (core_reset_seen),
    .core_busy_fab   (core_busy_fab)
  );

  rtu_fabric_fifo u_tx (
    .test_mode       (1'b0),
    .wr_clk          (core_clk),
    .wr_hold         (core_link_hold),
    .wr_reset        (core_link_reset),
    .wr_valid        (tx_wr_valid),
    .wr_ready        (tx_wr_ready),
    .wr_data         (tx_wr_data),
    .rd_clk          (fab_clk),
    .rd_hold         (fab_link_hold),
    .rd_reset        (fab_link_reset),
    .rd_valid        (tx_rd_valid),
    .rd_ready        (tx_rd_ready),
    .rd_data         (tx_rd_data),
    .rd_parity_error (tx_rd_parity_error),
    .rd_nonempty     (tx_rd_nonempty)
  );

  rtu_fabric_fifo u_rx (
    .test_mode       (1'b0),
    .wr_clk          (fab_clk),
    .wr_hold         (fab_link_hold),
    .wr_reset        (fab_link_reset),
    .wr_valid        (rx_wr_valid),
    .wr_ready        (rx_wr_ready),
    .wr_data         (rx_wr_data),
    .rd_clk          (core_clk),
    .rd_hold         (core_link_hold),
    .rd_reset        (core_link_reset),
    .rd_valid        (rx_rd_valid),
    .rd_ready        (rx_rd_ready),
    .rd_data         (rx_rd_data),
    .rd_parity_error (rx_rd_parity_error),
    .rd_nonempty     (rx_rd_nonempty)
  );

  function automatic logic [127:0] word_of(input int unsigned seq);
    return {seq, ~seq, seq * 32'h9E37_79B9, seq ^ 32'hC3C3_3C3C};
  endfunction

  function automatic logic chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("FAIL %0t %s", $time, message);
  endtask

  // writer: valid and data are held until taken
  task automatic write_step(input int channel, input logic ready, inout logic valid, inout logic [127:0] data,
                            input logic link_reset, input int rate);
    if (valid && ready)
      next_seq[channel]++;
    else if (valid)
      stalled[channel]++;
    if (!valid || ready) begin
      valid = traffic && chance(rate);
      data = word_of(next_seq[channel]);
    end
    if (link_reset)
      flush_seq[channel] = next_seq[channel];
  endtask

  // reader: order, no duplicate, no gap unless a reset came between, no word from before a flush
  task automatic read_step(input int channel, input logic valid, inout logic ready, input logic [127:0] data,
                           input logic parity_error, input logic link_active, input int rate);
    int unsigned seq;
    if (valid && ready) begin
      seq = data[127:96];
      if (channel == 0 && seq == parity_seq) begin
        parity_seen++;
        if (!parity_error)
          fail("corrupted word passed without a parity error");
      end else begin
        if (data !== word_of(seq))
          fail($sformatf("channel %0d word %0d damaged: %h", channel, seq, data));
        if (parity_error)
          fail($sformatf("channel %0d word %0d has a false parity error", channel, seq));
      end
      if (have_last[channel] && seq <= last_seq[channel])
        fail($sformatf("channel %0d word %0d after %0d: duplicate or reorder", channel, seq, last_seq[channel]));
      if (have_last[channel] && !reset_since[channel] && seq != last_seq[channel] + 1)
        fail($sformatf("channel %0d word %0d after %0d lost outside a reset", channel, seq, last_seq[channel]));
      if (seq < flush_seq[channel])
        fail($sformatf("channel %0d word %0d from before a flush at %0d", channel, seq, flush_seq[channel]));
      last_seq[channel] = seq;
      have_last[channel] = 1'b1;
      reset_since[channel] = 1'b0;
      received[channel]++;
    end
    if (link_active)
      reset_since[channel] = 1'b1;
    ready = !parity_phase && (!traffic || chance(rate));
  endtask

  int core_rate_write = 70;
  int core_rate_read = 60;
  int fab_rate_write = 70;
  int fab_rate_read = 60;
  logic link_active;

  assign link_active = core_link_hold | core_link_reset | fab_link_hold | fab_link_reset;

  always @(posedge core_clk) begin
    logic valid;
    logic [127:0] data;
    logic ready;
    valid = tx_wr_valid;
    data = tx_wr_data;
    write_step(0, tx_wr_ready, valid, data, core_link_reset, core_rate_write);
    tx_wr_valid <= valid;
    tx_wr_data <= data;
    ready = rx_rd_ready;
    read_step(1, rx_rd_valid, ready, rx_rd_data, rx_rd_parity_error, link_active, core_rate_read);
    rx_rd_ready <= ready;
  end

  always @(posedge fab_clk) begin
    logic valid;
    logic [127:0] data;
    logic ready;
    valid = rx_wr_valid;
    data = rx_wr_data;
    write_step(1, rx_wr_ready, valid, data, fab_link_reset, fab_rate_write);
    rx_wr_valid <= valid;
    rx_wr_data <= data;
    ready = tx_rd_ready;
    read_step(0, tx_rd_valid, ready, tx_rd_data, tx_rd_parity_error, link_active, fab_rate_read);
    tx_rd_ready <= ready;
  end

  // ports stay idle while the logic behind them is held
  logic fab_reset_d;
  logic core_busy_d;
  logic core_reset_d;

  always @(posedge fab_clk) begin
    if (checking && (fab_reset_d || core_busy_d) && (rx_wr_ready || tx_rd_valid))
      fail("fabric port active while the link is held");
    fab_reset_d <= fab_reset;
    core_busy_d <= core_busy_fab;
    if (checking && fab_reset_seen !== 1'b0 && fab_reset_seen !== 1'b1)
      fail("fab_reset_seen unknown");
    if (core_reset_seen)
      core_seen_count++;
  end

  always @(posedge core_clk) begin
    if (checking && core_reset_d && (tx_wr_ready || rx_rd_valid))
      fail("core port active during a core reset");
    core_reset_d <= core_reset;
    if (fab_reset_seen)
      fab_seen_count++;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // stimulus from the initial block changes on falling edges, away from the sampling edge
  task automatic pulse_core_reset(input int cycles);
    @(negedge core_clk);
    core_reset = 1'b1;
    repeat (cycles) @(negedge core_clk);
    core_reset = 1'b0;
  endtask

  task automatic pulse_fab_reset(input int cycles);
    @(negedge fab_clk);
    fab_reset = 1'b1;
    repeat (cycles) @(negedge fab_clk);
    fab_reset = 1'b0;
  endtask

  task automatic expect_seen(input int unsigned fab_expected, input int unsigned core_expected);
    core_cycles(80);
    if (fab_seen_count != fab_expected || core_seen_count != core_expected)
      fail($sformatf("reset indications fab %0d core %0d, expected %0d and %0d",
                     fab_seen_count, core_seen_count, fab_expected, core_expected));
  endtask

  // parity: a word is corrupted in the macro model while it waits to be read
  task automatic parity_check();
    logic [4:0] address;
    parity_phase = 1'b1;
    traffic = 1'b0;
    core_cycles(40);
    traffic = 1'b1;
    core_cycles(12);
    traffic = 1'b0;
    core_cycles(40);
    address = 5'(u_tx.wr_pointer_q - 6'd1);
    parity_seq = next_seq[0] - 1;
    u_tx.u_ram1.u_macro.mem[address][10] = ~u_tx.u_ram1.u_macro.mem[address][10];
    parity_phase = 1'b0;
    core_cycles(100);
    if (parity_seen != 1)
      fail($sformatf("corrupted word seen %0d times", parity_seen));
  endtask

  initial begin
    int unsigned fab_expected;
    int unsigned core_expected;
    if ($value$plusargs("core_ps=%d", core_half_ps))
      core_half_ps = core_half_ps / 2;
    if ($value$plusargs("fab_ps=%d", fab_half_ps))
      fab_half_ps = fab_half_ps / 2;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int channel = 0; channel < 2; channel++) begin
      next_seq[channel] = 0;
      flush_seq[channel] = 0;
      last_seq[channel] = 0;
      have_last[channel] = 1'b0;
      reset_since[channel] = 1'b1;
      received[channel] = 0;
      stalled[channel] = 0;
    end

    // power-on reset of both domains
    core_cycles(20);
    @(negedge core_clk);
    core_reset = 1'b0;
    @(negedge fab_clk);
    fab_reset = 1'b0;
    core_cycles(100);
    checking = 1'b1;
    fab_expected = fab_seen_count;
    core_expected = core_seen_count;
    traffic = 1'b1;
    core_cycles(1500);

    // each reset alone in mid-traffic
    pulse_core_reset(6);
    core_expected++;
    expect_seen(fab_expected, core_expected);
    core_cycles(1500);
    pulse_fab_reset(6);
    fab_expected++;
    expect_seen(fab_expected, core_expected);
    core_cycles(1500);

    // a long core reset, then a fabric reset inside the core handshake
    pulse_core_reset(60);
    core_cycles(2);
    pulse_fab_reset(3);
    core_expected++;
    fab_expected++;
    expect_seen(fab_expected, core_expected);
    core_cycles(800);

    // a second core reset right after the first one releases
    pulse_core_reset(2);
    core_cycles(14);
    pulse_core_reset(2);
    core_cycles(800);

    // both at once
    fork
      pulse_core_reset(5);
      pulse_fab_reset(5);
    join
    core_cycles(1500);

    // drain
    traffic = 1'b0;
    core_cycles(300);
    for (int channel = 0; channel < 2; channel++) begin
      if (next_seq[channel] > flush_seq[channel] && last_seq[channel] != next_seq[channel] - 1)
        fail($sformatf("channel %0d ended at %0d, last written %0d", channel, last_seq[channel], next_seq[channel] - 1));
      if (received[channel] < 1000 || stalled[channel] < 20)
        fail($sformatf("channel %0d too little traffic: %0d words, %0d stalls", channel, received[channel], stalled[channel]));
    end
    if (tx_rd_nonempty || rx_rd_nonempty)
      fail("rd_nonempty set after the drain");

    parity_check();

    $display("channel 0: %0d words, %0d stalls; channel 1: %0d words, %0d stalls",
             received[0], stalled[0], received[1], stalled[1]);
    if (errors == 0)
      $display("PASS fifo_tb");
    else
      $display("FAIL fifo_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL fifo_tb: watchdog");
    $finish;
  end

endmodule
