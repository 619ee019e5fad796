`timescale 1ps/1ps

module config_tb;

  import rtu_pkg::*;

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_reset = 1'b1;
  logic        fab_reset = 1'b1;
  int          errors = 0;
  int          error_cycle = 0;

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

  localparam int CORE_HALF = 320;
  localparam int FAB_HALF = 417;

  always #CORE_HALF core_clk = ~core_clk;
  always #FAB_HALF fab_clk = ~fab_clk;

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
    .fab_link_reset  (fab_link_reset),
    .core_busy_fab   (core_busy_fab),
    .tx_parity_word  (1'b0),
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

  // the data phase of a transfer, from the falling edge after its address phase, with its
  // response checked against the AHB-Lite rules; error_cycle is the data-phase edge of the
  // first ERROR cycle
  task automatic response(output logic [31:0] read_data, output logic error);
    int waits;
    waits = 0;
    error = 1'b0;
    read_data = '0;
    error_cycle = 0;
    forever begin
      @(posedge fab_clk);
      if (hresp && !hreadyout) begin
        error_cycle = waits + 1;
        @(posedge fab_clk);
        if (!(hresp && hreadyout))
          fail("ERROR response not two cycles");
        error = 1'b1;
        break;
      end
      if (hreadyout) begin
        if (hresp)
          fail("ERROR response without its first cycle");
        if (waits >= 12)
          fail($sformatf("OKAY after %0d data-phase cycles", waits + 1));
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

  // one transfer
  task automatic transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] data, output logic [31:0] read_data, output logic error);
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
    response(read_data, error);
  endtask

  // two word transfers, the second presented in the data phase of the first, so that its
  // address phase ends at the edge that ends the first response
  task automatic pipelined_pair(input logic write0, input logic [11:0] address0, input logic [31:0] data0,
                                input logic write1, input logic [11:0] address1, input logic [31:0] data1,
                                output logic [31:0] read0, output logic error0, output int cycle0,
                                output logic [31:0] read1, output logic error1, output int cycle1);
    @(negedge fab_clk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address0;
    hwrite = write0;
    hsize = 3'b010;
    @(posedge fab_clk);
    while (!hreadyout)
      @(posedge fab_clk);
    @(negedge fab_clk);
    haddr = address1;
    hwrite = write1;
    hwdata = data0;
    response(read0, error0);
    cycle0 = error_cycle;
    @(negedge fab_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data1;
    response(read1, error1);
    cycle1 = error_cycle;
  endtask

  // a word write to a read-only register (release 1.2): ERROR from the second cycle after
  // the address phase, as for any illegal transfer, also in and after a reset
  task automatic expect_refused(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] value;
    logic error;
    transfer(1'b1, address, 3'b010, data, value, error);
    if (!error)
      fail($sformatf("%s: write of %h to %h gave OKAY", what, data, address));
    else if (error_cycle != 2)
      fail($sformatf("%s: ERROR of the write to %h began in data-phase cycle %0d, not 2", what, address, error_cycle));
  endtask

  // one pipelined pair with the response expected of each: ERROR from data-phase cycle
  // start0 or start1 (0 for any), or OKAY and, for a read, the value
  task automatic expect_pair(input logic write0, input logic [11:0] address0, input logic [31:0] data0, input logic error0, input logic [31:0] read0,
                             input logic write1, input logic [11:0] address1, input logic [31:0] data1, input logic error1, input logic [31:0] read1,
                             input int start0 = 2, input int start1 = 2);
    logic [31:0] value0;
    logic [31:0] value1;
    logic got0;
    logic got1;
    int cycle0;
    int cycle1;
    pipelined_pair(write0, address0, data0, write1, address1, data1, value0, got0, cycle0, value1, got1, cycle1);
    if (got0 !== error0 || (error0 && start0 != 0 && cycle0 != start0) || (!error0 && !write0 && value0 !== read0))
      fail($sformatf("pair %h then %h: first gave %s with %h (ERROR cycle %0d)", address0, address1, got0 ? string'("ERROR") : string'("OKAY"), value0, cycle0));
    if (got1 !== error1 || (error1 && start1 != 0 && cycle1 != start1) || (!error1 && !write1 && value1 !== read1))
      fail($sformatf("pair %h then %h: second gave %s with %h (ERROR cycle %0d)", address0, address1, got1 ? string'("ERROR") : string'("OKAY"), value1, cycle1));
  endtask

  // every register, in address order
  task automatic read_all(output logic [31:0] values[16]);
    logic error;
    for (int i = 0; i < 16; i++) begin
      transfer(1'b0, 12'(4 * i), 3'b010, '0, values[i], error);
      if (error)
        fail($sformatf("read of %h gave ERROR", 4 * i));
    end
  endtask

  task automatic expect_same(input logic [31:0] old_values[16], input string what);
    logic [31:0] new_values[16];
    read_all(new_values);
    foreach (new_values[i])
      if (new_values[i] !== old_values[i])
        fail($sformatf("%s: register %h reads %h, %h before", what, 4 * i, new_values[i], old_values[i]));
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
    expect_register(REG_TX_PARITY_COUNT, 32'd0);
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

  // picoseconds from a rising core edge to the first address phase of a pair started now,
  // at a falling fab_clk edge
  function automatic int pair_phase();
    return int'(($time + 9 * FAB_HALF - CORE_HALF) % (2 * CORE_HALF));
  endfunction

  // A pipelined pair met by a fabric reset that the slave first sees "seen" edges after the
  // first address phase. The pair writes CONTROL and TIMEOUT or reads CAPABILITY and TIMEOUT,
  // and with both set a core reset starts with the fabric reset. An OKAY write must have
  // taken effect, an OKAY read must return the register, and nothing else may change.
  task automatic cut_by_fabric_reset(input int seen, input logic write, input logic both, input logic [15:0] tag,
                                     inout logic [31:0] expected[16]);
    logic [31:0] control_value;
    logic [31:0] timeout_value;
    logic [31:0] value0;
    logic [31:0] value1;
    logic error0;
    logic error1;
    int cycle0;
    int cycle1;
    string what;
    control_value = {16'hFFFF, tag};
    timeout_value = {12'hFFF, 4'h7, tag};
    what = $sformatf("%s cut by a %sreset seen at edge %0d, phase %0d ps", write ? "write" : "read",
                     both ? "double " : "fabric ", seen, pair_phase());
    fork
      begin
        repeat (3) @(negedge fab_clk);
        if (write)
          pipelined_pair(1'b1, REG_CONTROL, control_value, 1'b1, REG_TIMEOUT, timeout_value, value0, error0, cycle0, value1, error1, cycle1);
        else
          pipelined_pair(1'b0, REG_CAPABILITY, '0, 1'b0, REG_TIMEOUT, '0, value0, error0, cycle0, value1, error1, cycle1);
      end
      begin
        repeat (4 + seen) @(posedge fab_clk);
        #1;
        fab_reset = 1'b1;
        if (both)
          core_reset = 1'b1;
        repeat (8) @(posedge fab_clk);
        #1;
        fab_reset = 1'b0;
        core_reset = 1'b0;
      end
    join
    if (!error0 && !write && value0 !== expected[14])
      fail($sformatf("%s: CAPABILITY read as %h", what, value0));
    if (!error1 && !write && value1 !== expected[2])
      fail($sformatf("%s: TIMEOUT read as %h, not %h", what, value1, expected[2]));
    if (cycle0 > 12 || cycle1 > 12)
      fail($sformatf("%s: ERROR began in data-phase cycle %0d and %0d", what, cycle0, cycle1));
    wait_until_ready();
    if (both) begin
      expect_defaults();
      read_all(expected);
    end else begin
      if (write && !error0)
        expected[1] = {16'd0, tag};
      if (write && !error1)
        expected[2] = {12'd0, 4'h7, tag};
      expect_same(expected, what);
    end
  endtask

  logic [11:0] read_only[3] = '{REG_ID, REG_STATUS, REG_CAPABILITY};
  logic [31:0] patterns[3] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5A5A_A5A5};

  initial begin
    logic [31:0] value;
    logic error;
    logic [31:0] snapshot[16];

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

    // writes to ID, STATUS and CAPABILITY are refused with ERROR and change nothing (release 1.2)
    expect_refused(12'h040, 32'hFFFF_FFFF, "unmapped write, for the timing");
    expect_refused(REG_ID, 32'h0, "write to ID");
    expect_refused(REG_STATUS, 32'hFFFF_FFFF, "write to STATUS");
    expect_refused(REG_CAPABILITY, 32'h0, "write to CAPABILITY");
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_STATUS, {8'd0, 1'b1, 7'd33, 8'h5A, 7'd0, 1'b0});
    expect_register(REG_CAPABILITY, 32'd48);
    expect_register(REG_CONTROL, 32'h0000_BEEF);
    expect_register(REG_TIMEOUT, 32'h000A_BCDE);
    expect_register(REG_RETRY, 32'h0000_7F09);
    if (node_id !== 16'hBEEF || timeout_limit !== 20'hABCDE || retry_limit !== 4'd9 || backoff_cycles !== 8'h7F)
      fail("setting outputs changed by a refused write");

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

    // with every counter nonzero, refused writes of three values to each read-only register
    // change no register and no output
    raise_events(3);
    repeat (4) @(negedge core_clk);
    read_all(snapshot);
    foreach (read_only[r])
      foreach (patterns[p])
        expect_refused(read_only[r], patterns[p], "refused write with every counter nonzero");
    expect_same(snapshot, "after refused writes");
    if (node_id !== 16'hBEEF || timeout_limit !== 20'hABCDE || retry_limit !== 4'd9 || backoff_cycles !== 8'h7F)
      fail("setting outputs changed by a refused write");

    // back to back: the transfer in the cycle after a refused write's response, a refused
    // write in the cycle after another response, and pipelined pairs whose second address
    // phase ends with the first response
    expect_refused(REG_ID, 32'hFFFF_FFFF, "write to ID before a read");
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CONTROL, 32'h0000_BEEF);
    expect_refused(REG_STATUS, 32'h0, "write to STATUS after a read");
    write_register(REG_TIMEOUT, 32'h000A_BCDE);
    expect_refused(REG_CAPABILITY, 32'hFFFF_FFFF, "write to CAPABILITY after a write");
    write_register(REG_RETRY, 32'h0000_7F09);
    expect_pair(1'b1, REG_ID, 32'h0, 1'b1, '0, 1'b0, REG_CONTROL, '0, 1'b0, 32'h0000_BEEF);
    expect_pair(1'b0, REG_TIMEOUT, '0, 1'b0, 32'h000A_BCDE, 1'b1, REG_CAPABILITY, 32'h0, 1'b1, '0);
    expect_pair(1'b1, REG_STATUS, 32'hFFFF_FFFF, 1'b1, '0, 1'b1, REG_RETRY, 32'h0000_3F05, 1'b0, '0);
    expect_register(REG_RETRY, 32'h0000_3F05);
    expect_pair(1'b1, REG_CONTROL, 32'h0000_1234, 1'b0, '0, 1'b1, REG_ID, 32'h0000_1234, 1'b1, '0);
    expect_register(REG_CONTROL, 32'h0000_1234);
    expect_pair(1'b1, REG_CAPABILITY, 32'h0, 1'b1, '0, 1'b1, REG_STATUS, 32'h0, 1'b1, '0);
    expect_pair(1'b1, 12'h040, 32'h0, 1'b1, '0, 1'b1, REG_ID, 32'h0, 1'b1, '0);
    expect_pair(1'b1, REG_STATUS, 32'h0, 1'b1, '0, 1'b0, REG_STATUS, '0, 1'b0, {8'd0, 1'b1, 7'd33, 8'h5A, 7'd0, 1'b0});
    expect_pair(1'b1, REG_CAPABILITY, 32'h0, 1'b1, '0, 1'b0, REG_CAPABILITY, '0, 1'b0, 32'd48);
    write_register(REG_CONTROL, 32'h0000_BEEF);
    write_register(REG_RETRY, 32'h0000_7F09);
    expect_same(snapshot, "after the back-to-back transfers");

    // a write to every RW register and counter still gets OKAY and takes effect
    write_register(REG_CONTROL, 32'h0000_0042);
    write_register(REG_TIMEOUT, 32'h0001_2345);
    write_register(REG_RETRY, 32'h0000_1102);
    expect_register(REG_CONTROL, 32'h0000_0042);
    expect_register(REG_TIMEOUT, 32'h0001_2345);
    expect_register(REG_RETRY, 32'h0000_1102);
    if (node_id !== 16'h0042 || timeout_limit !== 20'h12345 || retry_limit !== 4'd2 || backoff_cycles !== 8'h11)
      fail("setting outputs not written");
    write_register(REG_CONTROL, 32'hFFFF_BEEF);
    write_register(REG_TIMEOUT, 32'hFFFA_BCDE);
    write_register(REG_RETRY, 32'hFFFF_7F09);
    for (int i = 5; i < 16; i++) begin
      if (i == 14)
        continue;
      write_register(12'(4 * i), patterns[i % 3]);
      snapshot[i] = 32'd0;
      expect_same(snapshot, $sformatf("after the clear of %h", 4 * i));
    end

    // error responses
    expect_error(1'b0, REG_ID, 3'b000, "byte read");
    expect_error(1'b1, REG_CONTROL, 3'b001, "halfword write");
    expect_error(1'b0, REG_CONTROL + 12'd2, 3'b010, "unaligned read");
    expect_error(1'b0, REG_TX_PARITY_COUNT + 12'd4, 3'b010, "read past the map");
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

    // a refused write in the first clk_fab cycle after each reset, and in a core reset
    foreach (read_only[r]) begin
      @(negedge fab_clk);
      fab_reset = 1'b1;
      repeat (5) @(negedge fab_clk);
      @(posedge fab_clk);
      #1;
      fab_reset = 1'b0;
      expect_refused(read_only[r], patterns[r], "write in the first cycle after a fabric reset");
      wait_until_ready();
      expect_refused(read_only[r], patterns[r], "write after the first OKAY after a fabric reset");
      expect_register(REG_TIMEOUT, 32'd1234);
      expect_register(REG_ID, ID_VALUE);
      expect_register(REG_CAPABILITY, 32'd48);

      fork
        begin
          @(negedge core_clk);
          core_reset = 1'b1;
          repeat (40) @(negedge core_clk);
          @(posedge fab_clk);
          #1;
          core_reset = 1'b0;
        end
        begin
          repeat (8) @(negedge fab_clk);
          expect_refused(read_only[r], patterns[r], "write during a core reset");
          // the unit fixes no cycle for the ERROR of a read in a core reset
          expect_pair(1'b1, read_only[r], patterns[r], 1'b1, '0, 1'b0, REG_ID, '0, 1'b1, '0, 2, 0);
        end
      join
      expect_refused(read_only[r], patterns[r], "write in the first cycle after a core reset");
      wait_until_ready();
      expect_refused(read_only[r], patterns[r], "write after the first OKAY after a core reset");
      expect_defaults();
      expect_register(REG_CAPABILITY, 32'd48);
      write_register(REG_TIMEOUT, 32'd1234);
    end

    // transfers cut by a fabric reset, at seven phases of the core clock
    read_all(snapshot);
    for (int variant = 0; variant < 3; variant++)
      for (int phase = 0; phase < 7; phase++)
        for (int seen = -3; seen <= 16; seen++) begin
          do
            @(negedge fab_clk);
          while (pair_phase() * 7 / (2 * CORE_HALF) != phase);
          cut_by_fabric_reset(seen, variant != 1, variant == 2, 16'(100 * variant + 13 * phase + seen + 3), snapshot);
        end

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
