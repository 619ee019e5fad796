`timescale 1ps/1ps

module reset_link_tb;

  int   core_half_ps = 320;
  int   fab_half_ps = 417;
  int   seed = 1;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_reset = 1'b1;
  logic fab_reset = 1'b1;
  logic checking = 1'b0;
  int   errors = 0;

  logic core_link_hold;
  logic core_link_reset;
  logic fab_reset_seen;
  logic fab_link_hold;
  logic fab_link_reset;
  logic core_reset_seen;
  logic core_busy_fab;

  int unsigned fab_seen_count = 0;
  int unsigned core_seen_count = 0;
  int unsigned core_clears = 0;
  int unsigned fab_clears = 0;
  logic        core_link_reset_d = 1'b0;
  logic        fab_link_reset_d = 1'b0;
  logic        core_busy_d = 1'b0;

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

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("FAIL %0t %s", $time, message);
  endtask

  // a side clears its pointers only while the other side holds
  always @(posedge core_clk) begin
    if (checking && core_link_reset && !core_link_reset_d && !fab_link_hold)
      fail("core side cleared while the fabric side ran");
    if (checking && core_link_reset && !core_link_hold)
      fail("core side cleared without holding");
    if (core_link_reset && !core_link_reset_d)
      core_clears++;
    core_link_reset_d <= core_link_reset;
    if (fab_reset_seen)
      fab_seen_count++;
  end

  always @(posedge fab_clk) begin
    if (checking && fab_link_reset && !fab_link_reset_d && !core_link_hold)
      fail("fabric side cleared while the core side ran");
    if (checking && fab_link_reset && !fab_link_hold)
      fail("fabric side cleared without holding");
    if (checking && core_busy_d && !fab_link_hold)
      fail("fabric side ran while core_busy_fab was set");
    if (fab_link_reset && !fab_link_reset_d)
      fab_clears++;
    fab_link_reset_d <= fab_link_reset;
    core_busy_d <= core_busy_fab;
    if (core_reset_seen)
      core_seen_count++;
  end

  task automatic core_reset_for(input int cycles);
    @(negedge core_clk);
    core_reset = 1'b1;
    repeat (cycles) @(negedge core_clk);
    core_reset = 1'b0;
  endtask

  task automatic fab_reset_for(input int cycles);
    @(negedge fab_clk);
    fab_reset = 1'b1;
    repeat (cycles) @(negedge fab_clk);
    fab_reset = 1'b0;
  endtask

  // every handshake ends with both sides released and idle
  task automatic settle(input string what);
    int cycles;
    cycles = 0;
    while ((core_link_hold || fab_link_hold || core_link_reset || fab_link_reset || core_busy_fab) && cycles < 200) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= 200)
      fail($sformatf("%s: link still held", what));
    repeat (20) @(posedge core_clk);
    if (core_link_hold || fab_link_hold || core_busy_fab)
      fail($sformatf("%s: link held again without a reset", what));
  endtask

  task automatic expect_counts(input string what, input int unsigned core_clear_expected, input int unsigned fab_clear_expected,
                               input int unsigned fab_seen_expected, input int unsigned core_seen_expected);
    if (core_clears != core_clear_expected || fab_clears != fab_clear_expected)
      fail($sformatf("%s: clears core %0d fabric %0d, expected %0d and %0d", what, core_clears, fab_clears,
                     core_clear_expected, fab_clear_expected));
    if (fab_seen_count != fab_seen_expected || core_seen_count != core_seen_expected)
      fail($sformatf("%s: indications fab %0d core %0d, expected %0d and %0d", what, fab_seen_count, core_seen_count,
                     fab_seen_expected, core_seen_expected));
  endtask

  initial begin
    int unsigned core_clear_base;
    int unsigned fab_clear_base;
    int unsigned fab_seen_base;
    int unsigned core_seen_base;
    int          gap;
    if ($value$plusargs("core_ps=%d", core_half_ps))
      core_half_ps = core_half_ps / 2;
    if ($value$plusargs("fab_ps=%d", fab_half_ps))
      fab_half_ps = fab_half_ps / 2;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // power-on
    repeat (10) @(negedge core_clk);
    core_reset = 1'b0;
    @(negedge fab_clk);
    fab_reset = 1'b0;
    settle("power-on");
    checking = 1'b1;
    if (fab_seen_count != 1 || core_seen_count != 1)
      fail("power-on does not give one indication each way");

    // core reset alone: both sides clear, the fabric side is told once
    core_clear_base = core_clears;
    fab_clear_base = fab_clears;
    fab_seen_base = fab_seen_count;
    core_seen_base = core_seen_count;
    fork
      core_reset_for(8);
      begin
        repeat (6) @(posedge fab_clk);
        if (!core_busy_fab)
          fail("core_busy_fab not set during a core reset");
      end
    join
    settle("core reset");
    expect_counts("core reset", core_clear_base + 1, fab_clear_base + 1, fab_seen_base, core_seen_base + 1);

    // fabric reset alone
    core_clear_base = core_clears;
    fab_clear_base = fab_clears;
    fab_seen_base = fab_seen_count;
    core_seen_base = core_seen_count;
    fab_reset_for(8);
    settle("fabric reset");
    expect_counts("fabric reset", core_clear_base + 1, fab_clear_base + 1, fab_seen_base + 1, core_seen_base);

    // a long core reset: the fabric side holds for all of it
    core_reset_for(100);
    settle("long core reset");

    // resets of random length and overlap, the invariants checked throughout
    for (int round = 0; round < 300; round++) begin
      gap = $urandom % 40;
      fork
        begin
          repeat ($urandom % 30) @(negedge core_clk);
          if ($urandom % 3 != 0)
            core_reset_for(1 + $urandom % 12);
        end
        begin
          repeat ($urandom % 30) @(negedge fab_clk);
          if ($urandom % 3 != 0)
            fab_reset_for(1 + $urandom % 12);
        end
      join
      repeat (gap) @(negedge core_clk);
      if (round % 10 == 9)
        settle("random resets");
    end
    settle("random resets");

    $display("core clears %0d, fabric clears %0d, fab_reset_seen %0d, core_reset_seen %0d",
             core_clears, fab_clears, fab_seen_count, core_seen_count);
    if (errors == 0)
      $display("PASS reset_link_tb");
    else
      $display("FAIL reset_link_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL reset_link_tb: watchdog");
    $finish;
  end

endmodule
