module scan_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int PERIOD = 4000;

  logic         scan_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  wire          ahb_hreadyout, ahb_hresp, fab_rx_ready, fab_tx_valid;
  wire          req0_ready, req1_ready, xlate0_valid, xlate1_valid;
  wire  [31:0]  ahb_hrdata;
  wire  [127:0] fab_tx_data, xlate0_data, xlate1_data;

  // shift mode, functional clocks held low and every data input at rest
  boleite_rtu dut (
    .clk_core      (1'b0),
    .clk_fab       (1'b0),
    .rst_core_n    (1'b1),
    .rst_fab_n     (1'b1),
    .scan_clk      (scan_clk),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ahb_hsel      (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwrite    (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_hsize     (3'h0),
    .ahb_htrans    (2'h0),
    .ahb_hwdata    (32'h0),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .req0_valid    (1'b0),
    .req0_data     (128'h0),
    .req0_ready    (req0_ready),
    .req1_valid    (1'b0),
    .req1_data     (128'h0),
    .req1_ready    (req1_ready),
    .xlate0_valid  (xlate0_valid),
    .xlate0_data   (xlate0_data),
    .xlate0_ready  (1'b1),
    .xlate1_valid  (xlate1_valid),
    .xlate1_data   (xlate1_data),
    .xlate1_ready  (1'b1),
    .fab_tx_valid  (fab_tx_valid),
    .fab_tx_data   (fab_tx_data),
    .fab_tx_ready  (1'b1),
    .fab_rx_valid  (1'b0),
    .fab_rx_data   (128'h0),
    .fab_rx_ready  (fab_rx_ready)
  );

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  int          length [CHAINS];
  int          inversions [CHAINS];
  logic [31:0] state [CHAINS];
  bit          sent [CHAINS][$];
  int          checked [CHAINS];
  int          wrong [CHAINS];
  int          first_wrong [CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    string path;
    int    table_file, index, traced, all_flops, margin, seed, longest, failed;
    logic  expected;

    // chain table from the netlist trace
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no chain table given (+chains=FILE)");
    table_file = $fopen(path, "r");
    if (table_file == 0)
      $fatal(1, "chain table %s cannot be read", path);
    if ($fscanf(table_file, "%d %d", traced, all_flops) != 2)
      $fatal(1, "no flop totals in %s", path);
    for (int chain = 0; chain < CHAINS; chain++)
      if ($fscanf(table_file, "%d %d %d", index, length[chain], inversions[chain]) != 3 || index != chain
          || length[chain] < 1)
        $fatal(1, "no line for chain %0d in %s", chain, path);
    $fclose(table_file);

    margin = 100;
    seed = 1;
    void'($value$plusargs("margin=%d", margin));
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    foreach (length[chain])
      longest = length[chain] > longest ? length[chain] : longest;

    foreach (state[chain]) begin
      state[chain] = next_state(32'h9e3779b9 * (chain + 1) ^ seed);
      if (state[chain] == 0)
        state[chain] = 32'h1;
      scan_in[chain] = state[chain][0];
      sent[chain].push_back(state[chain][0]);
    end

    // shift, checking each scan_out once its chain is full
    for (int cycle = 1; cycle <= longest + margin; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain]] ^ inversions[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0)
              first_wrong[chain] = cycle;
            wrong[chain]++;
          end
        end
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && checked[chain] >= margin)
        $display("chain %2d  length %5d  inversions %5d  %s  checked %0d bits  PASS", chain, length[chain],
                 inversions[chain], inversions[chain] % 2 ? "inverting" : "true     ", checked[chain]);
      else begin
        $display("chain %2d  length %5d  inversions %5d  %s  %0d of %0d bits wrong, first at cycle %0d  FAIL", chain,
                 length[chain], inversions[chain], inversions[chain] % 2 ? "inverting" : "true     ", wrong[chain],
                 checked[chain], first_wrong[chain]);
        failed++;
      end
    end
    $display("traced %0d of %0d scan flops", traced, all_flops);
    if (traced != all_flops)
      failed++;
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "%0d chains failed the shift", failed);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
