`timescale 1ps/10fs

module reset_tb;

  localparam real CORE_HALF = 320.0;
  localparam real FAB_HALF = 416.65;
  localparam int RESET_CYCLES = 64;
  localparam int CHECK_CYCLES = 4000;
  localparam int SWEEP_LIMIT = 300;
  localparam int AHB_LIMIT = 16;
  localparam int OUTPUTS = 8;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h52545501;

  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  logic         req0_valid = 1'b0;
  logic [127:0] req0_data = '0;
  logic         req1_valid = 1'b0;
  logic [127:0] req1_data = '0;
  wire          req0_ready;
  wire          req1_ready;

  logic         xlate0_ready = 1'b1;
  logic         xlate1_ready = 1'b1;
  wire          xlate0_valid;
  wire          xlate1_valid;
  wire  [127:0] xlate0_data;
  wire  [127:0] xlate1_data;

  // The agent never takes a word, so the first JOIN stays on the port to be read.
  logic         fab_tx_ready = 1'b0;
  logic         fab_rx_valid = 1'b0;
  logic [127:0] fab_rx_data = '0;
  wire          fab_tx_valid;
  wire  [127:0] fab_tx_data;
  wire          fab_rx_ready;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;

  // A single slave gets its own hreadyout as hready. An unknown hreadyout is taken
  // as high so that the input stays known and the X is reported on the output alone.
  assign ahb_hready = (ahb_hreadyout !== 1'b0);

  boleite_rtu dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .req0_valid    (req0_valid),
    .req0_ready    (req0_ready),
    .req0_data     (req0_data),
    .req1_valid    (req1_valid),
    .req1_ready    (req1_ready),
    .req1_data     (req1_data),
    .xlate0_valid  (xlate0_valid),
    .xlate0_ready  (xlate0_ready),
    .xlate0_data   (xlate0_data),
    .xlate1_valid  (xlate1_valid),
    .xlate1_ready  (xlate1_ready),
    .xlate1_data   (xlate1_data),
    .fab_tx_valid  (fab_tx_valid),
    .fab_tx_ready  (fab_tx_ready),
    .fab_tx_data   (fab_tx_data),
    .fab_rx_valid  (fab_rx_valid),
    .fab_rx_ready  (fab_rx_ready),
    .fab_rx_data   (fab_rx_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // clocks
  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #(137.0);
    forever #(FAB_HALF) clk_fab = ~clk_fab;
  end

  int core_cycle = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // control outputs
  string names [OUTPUTS] = '{"req0_ready", "req1_ready", "xlate0_valid", "xlate1_valid",
                             "fab_tx_valid", "fab_rx_ready", "ahb_hreadyout", "ahb_hresp"};
  wire [OUTPUTS-1:0] control = {ahb_hresp, ahb_hreadyout, fab_rx_ready, fab_tx_valid,
                                xlate1_valid, xlate0_valid, req1_ready, req0_ready};

  bit checking = 1'b0;
  int last_unknown [OUTPUTS];
  int first_bad [OUTPUTS];
  int bad_edges [OUTPUTS];

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      last_unknown[i] = -1;
      first_bad[i] = -1;
      bad_edges[i] = 0;
    end
  end

  // every edge of either clock
  always @(clk_core or clk_fab) begin
    for (int i = 0; i < OUTPUTS; i++) begin
      if ($isunknown(control[i])) begin
        last_unknown[i] = core_cycle;
        if (checking) begin
          if (first_bad[i] < 0)
            first_bad[i] = core_cycle;
          bad_edges[i]++;
        end
      end
    end
  end

  // ahb read, driven on the falling edge
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data,
                          output logic error, output bit done);
    done = 1'b0;
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    for (int cycle = 0; cycle < AHB_LIMIT; cycle++) begin
      if (ahb_hreadyout === 1'b1) begin
        data = ahb_hrdata;
        error = ahb_hresp;
        done = 1'b1;
        break;
      end
      @(negedge clk_fab);
    end
  endtask

  int failures = 0;

  function automatic string padded(input string text, input int width);
    string result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  task automatic report(input string what, input bit pass);
    $display("%s %s", padded(what, 48), pass ? "PASS" : "FAIL");
    if (!pass)
      failures++;
  endtask

  initial begin
    int release_cycle;
    int ready_cycle;
    logic [31:0] data;
    logic error;
    bit done;
    bit ready_seen;
    bit join_seen;

    // resets asserted from time zero with both clocks running
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    release_cycle = core_cycle;
    checking = 1'b1;

    // request ports ready after the sweep
    ready_seen = 1'b0;
    for (int cycle = 0; cycle <= SWEEP_LIMIT; cycle++) begin
      @(negedge clk_core);
      if (req0_ready === 1'b1 && req1_ready === 1'b1) begin
        ready_seen = 1'b1;
        break;
      end
    end
    ready_cycle = core_cycle - release_cycle;
    report($sformatf("request ports ready %0d core cycles after release", ready_cycle), ready_seen);

    // known values on the ahb port
    ahb_read(REG_ID, data, error, done);
    report($sformatf("ahb read of ID gives 0x%08h (OKAY %0b)", data, !error),
           done && error === 1'b0 && data === ID_VALUE);
    ahb_read(REG_STATUS, data, error, done);
    report($sformatf("ahb read of STATUS gives 0x%08h (OKAY %0b)", data, !error),
           done && error === 1'b0 && data === 32'h0);

    // first word on the fabric port
    join_seen = 1'b0;
    for (int cycle = 0; cycle < 1000; cycle++) begin
      @(negedge clk_fab);
      if (fab_tx_valid === 1'b1) begin
        join_seen = 1'b1;
        break;
      end
    end
    report($sformatf("fab_tx_data JOIN 0x%01h, join %0d, node 0x%04h", fab_tx_data[127:124],
                     fab_tx_data[123:116], fab_tx_data[15:0]),
           join_seen && fab_tx_data[127:124] === 4'h3 && fab_tx_data[123:116] === 8'd1
           && fab_tx_data[15:0] === 16'h0);

    while (core_cycle < release_cycle + CHECK_CYCLES)
      @(negedge clk_core);
    report($sformatf("request ports ready at core cycle %0d", core_cycle),
           req0_ready === 1'b1 && req1_ready === 1'b1);
    checking = 1'b0;

    // one line per output
    $display("resets released at core cycle %0d, outputs checked to core cycle %0d",
             release_cycle, core_cycle);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (first_bad[i] < 0)
        report($sformatf("%s known from core cycle %0d", padded(names[i], 14), last_unknown[i] + 1), 1'b1);
      else
        report($sformatf("%s unknown at core cycle %0d, %0d edges", padded(names[i], 14), first_bad[i],
                         bad_edges[i]), 1'b0);
    end

    if (failures == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL: %0d failures", failures);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
