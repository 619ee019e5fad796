`timescale 1ps/1ps

module config_tb;

  import rtu_pkg::*;

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_reset = 1'b1;
  logic        fab_reset = 1'b1;
  int          errors = 0;

  logic        core_link_hold;
  logic        core_link_reset;
  logic        fab_reset_seen;
  logic        fab_link_hold;
  logic        fab_link_reset;
  logic        core_reset_seen;
  logic        core_busy_fab;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic        joined = 1'b1;
  logic [7:0]  epoch = 8'h5A;
  logic [6:0]  mt_occupancy = 7'd33;
  logic        sweep_active = 1'b0;
  logic [1:0]  count_hit = '0;
  logic [1:0]  count_miss = '0;
  logic [1:0]  count_merge = '0;
  logic [5:0]  count_single = '0;
  logic [15:0] node_id;
  logic [19:0] timeout_limit;
  logic [3:0]  retry_limit;
  logic [7:0]  backoff_cycles;

  always #320 core_clk = ~core_clk;
  always #417 fab_clk = ~fab_clk;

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

  rtu_config u_config (
    .test_mode       (1'b0),
    .fab_clk         (fab_clk),
    .fab_reset       (fab_reset),
    .core_busy_fab   (core_busy_fab),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hreadyout),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .core_link_hold  (core_link_hold),
    .joined          (joined),
    .epoch           (epoch),
    .mt_occupancy    (mt_occupancy),
    .sweep_active    (sweep_active),
    .count_hit       (count_hit),
    .count_miss      (count_miss),
    .count_merge     (count_merge),
    .count_fill      (count_single[0]),
    .count_nack      (count_single[1]),
    .count_timeout   (count_single[2]),
    .count_error     ({1'b0, count_single[3]}),
    .count_drop      (count_single[4]),
    .count_shootdown (count_single[5]),
    .node_id         (node_id),
    .timeout_limit   (timeout_limit),
    .retry_limit     (retry_limit),
    .backoff_cycles  (backoff_cycles)
  );

  task automatic fail(input string message);
    errors++;
    if (errors < 30)
      $display("FAIL %0t %s", $time, message);
  endtask

  // one transfer, with its response checked against the AHB-Lite rules
  task automatic transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] data, output logic [31:0] read_data, output logic error);
    int waits;
    @(negedge fab_clk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    @(posedge fab_clk);
    while (!hreadyout)
      @(posedge fab_clk);
    @(negedge fab_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waits = 0;
    error = 1'b0;
    read_data = '0;
    forever begin
      @(posedge fab_clk);
      if (hresp && !hreadyout) begin
        @(posedge fab_clk);
        if (!(hresp && hreadyout))
          fail("ERROR response not two cycles");
        error = 1'b1;
        break;
      end
      if (hreadyout) begin
        if (hresp)
          fail("ERROR response without its first cycle");
        read_data = hrdata;
        break;
      end
      waits++;
      if (waits > 100) begin
        fail("transfer never completed");
        break;
      end
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    transfer(1'b1, address, 3'b010, data, unused, error);
    if (error)
      fail($sformatf("write to %h gave ERROR", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    logic error;
    transfer(1'b0, address, 3'b010, '0, value, error);
    if (error)
      fail($sformatf("read of %h gave ERROR", address));
    else if (value !== expected)
      fail($sformatf("read of %h gave %h, expected %h", address, value, expected));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size, input string what);
    logic [31:0] value;
    logic error;
    transfer(write, address, size, 32'hFFFF_FFFF, value, error);
    if (!error)
      fail($sformatf("%s gave OKAY", what));
  endtask

  task automatic expect_defaults();
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CONTROL, 32'd0);
    expect_register(REG_TIMEOUT, 32'd4096);
    expect_register(REG_RETRY, 32'h0000_2004);
    for (logic [11:0] address = REG_HIT_COUNT; address <= REG_SHOOTDOWN_COUNT; address += 12'd4)
      expect_register(address, 32'd0);
  endtask

  // events raised on the core clock for a given number of cycles
  task automatic raise_events(input int cycles);
    @(negedge core_clk);
    count_hit = 2'd2;
    count_miss = 2'd1;
    count_merge = 2'd2;
    count_single = 6'b111111;
    repeat (cycles) @(negedge core_clk);
    count_hit = 2'd0;
    count_miss = 2'd0;
    count_merge = 2'd0;
    count_single = 6'b000000;
  endtask

  task automatic wait_until_ready();
    logic [31:0] value;
    logic error;
    int tries;
    tries = 0;
    error = 1'b1;
    while (error && tries < 40) begin
      transfer(1'b0, REG_ID, 3'b010, '0, value, error);
      tries++;
    end
    if (error)
      fail("configuration never came back after a reset");
  endtask

  initial begin
    logic [31:0] value;
    logic error;

    repeat (10) @(negedge core_clk);
    core_reset = 1'b0;
    @(negedge fab_clk);
    fab_reset = 1'b0;
    repeat (60) @(negedge core_clk);

    // defaults and read-only registers
    expect_defaults();
    expect_register(REG_STATUS, {8'd0, 1'b0, 7'd33, 8'h5A, 7'd0, 1'b1});
    sweep_active = 1'b1;
    joined = 1'b0;
    expect_register(REG_STATUS, {8'd0, 1'b1, 7'd33, 8'h5A, 7'd0, 1'b0});
    if (node_id !== 16'd0 || timeout_limit !== 20'd4096 || retry_limit !== 4'd4 || backoff_cycles !== 8'd32)
      fail("default outputs wrong");

    // settings
    write_register(REG_CONTROL, 32'hFFFF_BEEF);
    write_register(REG_TIMEOUT, 32'hFFFA_BCDE);
    write_register(REG_RETRY, 32'hFFFF_7F09);
    expect_register(REG_CONTROL, 32'h0000_BEEF);
    expect_register(REG_TIMEOUT, 32'h000A_BCDE);
    expect_register(REG_RETRY, 32'h0000_7F09);
    if (node_id !== 16'hBEEF || timeout_limit !== 20'hABCDE || retry_limit !== 4'd9 || backoff_cycles !== 8'h7F)
      fail("setting outputs wrong");

    // writes to ID and STATUS are ignored with OKAY
    write_register(REG_ID, 32'h0);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    write_register(REG_CAPABILITY, 32'h0);
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CAPABILITY, 32'd48);

    // counters count and a write clears them
    raise_events(7);
    repeat (4) @(negedge core_clk);
    expect_register(REG_HIT_COUNT, 32'd14);
    expect_register(REG_MISS_COUNT, 32'd7);
    expect_register(REG_MERGE_COUNT, 32'd14);
    for (logic [11:0] address = REG_FILL_COUNT; address <= REG_SHOOTDOWN_COUNT; address += 12'd4)
      expect_register(address, 32'd7);
    write_register(REG_MISS_COUNT, 32'd99);
    expect_register(REG_MISS_COUNT, 32'd0);
    expect_register(REG_HIT_COUNT, 32'd14);
    write_register(REG_SHOOTDOWN_COUNT, 32'd0);
    expect_register(REG_SHOOTDOWN_COUNT, 32'd0);
    expect_register(REG_DROP_COUNT, 32'd7);

    // error responses
    expect_error(1'b0, REG_ID, 3'b000, "byte read");
    expect_error(1'b1, REG_CONTROL, 3'b001, "halfword write");
    expect_error(1'b0, REG_CONTROL + 12'd2, 3'b010, "unaligned read");
    expect_error(1'b0, REG_CAPABILITY + 12'd4, 3'b010, "read past the map");
    expect_error(1'b1, 12'hFFC, 3'b010, "write far past the map");
    expect_register(REG_CONTROL, 32'h0000_BEEF);

    // a transfer during a core reset ends with ERROR, and the settings return to defaults
    fork
      begin
        @(negedge core_clk);
        core_reset = 1'b1;
        repeat (40) @(negedge core_clk);
        core_reset = 1'b0;
      end
      begin
        repeat (8) @(negedge fab_clk);
        expect_error(1'b1, REG_CONTROL, 3'b010, "write during a core reset");
        expect_error(1'b0, REG_ID, 3'b010, "read during a core reset");
      end
    join
    expect_error(1'b0, REG_ID, 3'b010, "read in the first cycle after a core reset");
    wait_until_ready();
    expect_defaults();

    // a fabric reset keeps the settings, which live in the core domain
    write_register(REG_TIMEOUT, 32'd1234);
    @(negedge fab_clk);
    fab_reset = 1'b1;
    repeat (5) @(negedge fab_clk);
    fab_reset = 1'b0;
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail("bus response not idle after a fabric reset");
    transfer(1'b0, REG_TIMEOUT, 3'b010, '0, value, error);
    wait_until_ready();
    expect_register(REG_TIMEOUT, 32'd1234);

    if (errors == 0)
      $display("PASS config_tb");
    else
      $display("FAIL config_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL config_tb: watchdog");
    $finish;
  end

endmodule
