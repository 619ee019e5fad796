`timescale 1ps/1ps

module tx_parity_tb;

  import rtu_pkg::*;

  localparam int STEP_READ = 1;
  localparam int STEP_EVENTS = 2;
  localparam int STEP_WRITE = 3;
  localparam int STEP_LOAD = 4;
  localparam int STEP_CORE_RESET = 5;
  localparam int STEP_FABRIC_RESET = 6;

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

  logic        tx_parity_word = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [15:0] node_id;
  logic [19:0] timeout_limit;
  logic [3:0]  retry_limit;
  logic [7:0]  backoff_cycles;

  logic [63:0] steps [0:63];
  int          clears_in_cycle = 0;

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
    .fab_link_reset  (fab_link_reset),
    .core_busy_fab   (core_busy_fab),
    .tx_parity_word  (tx_parity_word),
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
    .joined          (1'b1),
    .epoch           (8'h00),
    .mt_occupancy    (7'd0),
    .sweep_active    (1'b0),
    .count_hit       (2'd0),
    .count_miss      (2'd0),
    .count_merge     (2'd0),
    .count_fill      (1'b0),
    .count_nack      (1'b0),
    .count_timeout   (1'b0),
    .count_error     (2'd0),
    .count_drop      (1'b0),
    .count_shootdown (1'b0),
    .node_id         (node_id),
    .timeout_limit   (timeout_limit),
    .retry_limit     (retry_limit),
    .backoff_cycles  (backoff_cycles)
  );

  // a clear that takes the events of its own cycle, seen in the core domain
  always @(negedge core_clk) begin
    if (u_config.execute && u_config.write_q && u_config.address_q == REG_TX_PARITY_COUNT && u_config.tx_parity_delta != '0)
      clears_in_cycle++;
  end

  // rtu_config registers whether the count's blocks of four above bit 4 are all one, a cycle
  // after the count; that is right only if no carry out of the low four bits comes in the
  // cycle after those bits change, which every carry here checks
  int carries_checked = 0;

  function automatic logic [6:0] blocks_all_one(input logic [31:0] count);
    logic [6:0] ones;
    for (int block = 0; block < 7; block++)
      ones[block] = &count[4*block + 4 +: 4];
    return ones;
  endfunction

  always @(posedge core_clk) begin
    if (!core_reset && u_config.tx_parity_delta_q != '0 && u_config.tx_parity_low[4]) begin
      carries_checked++;
      if (u_config.tx_parity_ones_q !== blocks_all_one(u_config.tx_parity_count_q))
        fail($sformatf("a carry into bit 4 met stale blocks: %b for the count %h", u_config.tx_parity_ones_q, u_config.tx_parity_count_q));
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors < 30)
      $display("FAIL %0t %s", $time, message);
  endtask

  // one transfer; the fault, if asked for, is taken on the edge that raises the request
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data, input logic event_in_cycle,
                          output logic [31:0] read_data, output logic error);
    int waits;
    @(negedge fab_clk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'b010;
    @(posedge fab_clk);
    while (!hreadyout)
      @(posedge fab_clk);
    @(negedge fab_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    if (event_in_cycle) begin
      fork
        begin
          @(negedge fab_clk);
          tx_parity_word = 1'b1;
          @(negedge fab_clk);
          tx_parity_word = 1'b0;
        end
      join_none
    end
    waits = 0;
    error = 1'b0;
    read_data = '0;
    forever begin
      @(posedge fab_clk);
      if (hresp && !hreadyout) begin
        @(posedge fab_clk);
        error = 1'b1;
        break;
      end
      if (hreadyout) begin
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

  task automatic wait_until_ready();
    logic [31:0] value;
    logic error;
    int tries;
    tries = 0;
    error = 1'b1;
    while (error && tries < 40) begin
      transfer(1'b0, REG_ID, '0, 1'b0, value, error);
      tries++;
    end
    if (error)
      fail("configuration never came back after a reset");
  endtask

  task automatic events(input int count);
    @(negedge fab_clk);
    tx_parity_word = 1'b1;
    repeat (count) @(negedge fab_clk);
    tx_parity_word = 1'b0;
    repeat (8) @(negedge core_clk);
  endtask

  initial begin
    logic [31:0] value;
    logic error;
    int clears_before;

    $readmemh("tests/cases/tx_parity_count.hex", steps);
    repeat (10) @(negedge core_clk);
    core_reset = 1'b0;
    @(negedge fab_clk);
    fab_reset = 1'b0;
    repeat (60) @(negedge core_clk);

    foreach (steps[index]) begin
      logic [63:0] step;
      step = steps[index];
      if ($isunknown(step) || step == '0)
        break;
      case (int'(step[63:60]))
        STEP_READ: begin
          transfer(1'b0, REG_TX_PARITY_COUNT, '0, 1'b0, value, error);
          if (error || value !== step[31:0])
            fail($sformatf("step %0d: TX_PARITY_COUNT gave %s %h, the model %h", index, error ? string'("ERROR") : string'("OKAY"), value, step[31:0]));
        end
        STEP_EVENTS: events(int'(step[55:32]));
        // the request rises two edges after the address phase once the last acknowledge has fallen
        STEP_WRITE: begin
          repeat (10) @(negedge fab_clk);
          clears_before = clears_in_cycle;
          transfer(1'b1, REG_TX_PARITY_COUNT, step[31:0], step[56], value, error);
          if (error)
            fail($sformatf("step %0d: write gave ERROR", index));
          if (clears_in_cycle - clears_before != int'(step[56]))
            fail($sformatf("step %0d: %0d events in the cycle of the clear, %0d meant", index, clears_in_cycle - clears_before, step[56]));
          repeat (8) @(negedge core_clk);
        end

        // there is no preload, so the count near the top is deposited between two core edges
        STEP_LOAD: begin
          @(negedge core_clk);
          u_config.tx_parity_count_q = step[31:0];
        end
        STEP_CORE_RESET: begin
          @(negedge core_clk);
          core_reset = 1'b1;
          repeat (40) @(negedge core_clk);
          core_reset = 1'b0;
          wait_until_ready();
        end
        STEP_FABRIC_RESET: begin
          @(negedge fab_clk);
          fab_reset = 1'b1;
          repeat (5) @(negedge fab_clk);
          fab_reset = 1'b0;
          wait_until_ready();
        end
        default: fail($sformatf("step %0d: unknown operation %0d", index, step[63:60]));
      endcase
    end

    // the map ends at 0x03C
    transfer(1'b0, REG_TX_PARITY_COUNT + 12'd4, '0, 1'b0, value, error);
    if (!error)
      fail("read past the map gave OKAY");

    if (carries_checked == 0)
      fail("no carry into bit 4 was checked");
    $display("carries into bit 4 checked: %0d", carries_checked);
    if (errors == 0)
      $display("PASS tx_parity_tb");
    else
      $display("FAIL tx_parity_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tx_parity_tb: watchdog");
    $finish;
  end

endmodule
