`timescale 1ps/1ps

module cache_bank_tb;
  import rtu_pkg::*;

  localparam int CYCLES = 400;

  logic                clk = 1'b0;
  logic                reset;
  logic                lookup_valid;
  logic                lookup_lane;
  logic [127:0]        lookup_word;
  logic                access_valid;
  logic                access_write;
  logic                access_sweep;
  logic [INDEX_W-1:0]  access_set;
  logic [WAYS-1:0]     access_ways;
  logic [KEY_W-1:0]    fill_held_key;
  logic [127:0]        fill_held_word;
  logic [KEY_W-1:0]    sweep_key;
  logic                sweep_context_only;
  logic [1:0]          lane_cancel;
  logic                tc_hit;
  logic                st_valid;
  logic                st_lane;
  logic [127:0]        st_word;
  logic [PPN_W-1:0]    st_ppn;
  logic [1:0]          st_perm;
  logic                fill_way_valid;
  logic [WAYS-1:0]     fill_way;
  logic                sweep_result_valid;
  logic [INDEX_W-1:0]  sweep_result_set;
  logic [WAYS-1:0]     sweep_result_ways;
  logic                busy_wake;

  int                  cycle = 0;
  int                  errors = 0;
  int                  checks = 0;

  // outputs seen in each cycle
  logic                seen_tc_hit [CYCLES];
  logic                seen_st_valid [CYCLES];
  logic                seen_st_lane [CYCLES];
  logic [127:0]        seen_st_word [CYCLES];
  logic [PPN_W-1:0]    seen_st_ppn [CYCLES];
  logic [1:0]          seen_st_perm [CYCLES];
  logic                seen_sweep_valid [CYCLES];
  logic [INDEX_W-1:0]  seen_sweep_set [CYCLES];
  logic [WAYS-1:0]     seen_sweep_ways [CYCLES];

  always #320 clk = ~clk;

  rtu_cache_bank dut (
    .clk                (clk),
    .reset              (reset),
    .lookup_valid       (lookup_valid),
    .lookup_lane        (lookup_lane),
    .lookup_word        (lookup_word),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_sweep       (access_sweep),
    .access_set         (access_set),
    .access_ways        (access_ways),
    .fill_held_key      (fill_held_key),
    .fill_held_word     (fill_held_word),
    .sweep_key          (sweep_key),
    .sweep_context_only (sweep_context_only),
    .lane_cancel        (lane_cancel),
    .tc_hit             (tc_hit),
    .st_valid           (st_valid),
    .st_lane            (st_lane),
    .st_word            (st_word),
    .st_ppn             (st_ppn),
    .st_perm            (st_perm),
    .fill_way_valid     (fill_way_valid),
    .fill_way           (fill_way),
    .sweep_result_valid (sweep_result_valid),
    .sweep_result_set   (sweep_result_set),
    .sweep_result_ways  (sweep_result_ways),
    .busy_wake          (busy_wake)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (cycle < CYCLES) begin
      seen_tc_hit[cycle] <= tc_hit;
      seen_st_valid[cycle] <= st_valid;
      seen_st_lane[cycle] <= st_lane;
      seen_st_word[cycle] <= st_word;
      seen_st_ppn[cycle] <= st_ppn;
      seen_st_perm[cycle] <= st_perm;
      seen_sweep_valid[cycle] <= sweep_result_valid;
      seen_sweep_set[cycle] <= sweep_result_set;
      seen_sweep_ways[cycle] <= sweep_result_ways;
    end
  end

  function automatic logic [127:0] request(input logic [CONTEXT_W-1:0] context_id, input logic [VPN_W-1:0] vpn, input logic [11:0] offset);
    logic [127:0] word;
    word = '0;
    word[REQ_OFFSET_LSB +: 12] = offset;
    word[REQ_VPN_LSB +: VPN_W] = vpn;
    word[REQ_CONTEXT_LSB +: CONTEXT_W] = context_id;
    return word;
  endfunction

  function automatic logic [127:0] cache_word(input logic [CONTEXT_W-1:0] context_id, input logic [VPN_W-1:0] vpn, input logic [PPN_W-1:0] ppn, input logic [1:0] perm);
    logic [127:0] word;
    word = '0;
    word[CW_VALID_BIT] = 1'b1;
    word[CW_CONTEXT_LSB +: CONTEXT_W] = context_id;
    word[CW_VPN_LSB +: VPN_W] = vpn;
    word[CW_PPN_LSB +: PPN_W] = ppn;
    word[CW_PERM_LSB +: 2] = perm;
    return word;
  endfunction

  task automatic idle();
    lookup_valid = 1'b0;
    lookup_lane = 1'b0;
    access_valid = 1'b0;
    access_write = 1'b0;
    access_sweep = 1'b0;
    lane_cancel = '0;
  endtask

  // every access is applied for one cycle, as from the I1 registers
  task automatic step();
    @(posedge clk);
    #1;
    idle();
  endtask

  task automatic lookup(input logic lane, input logic [127:0] word, input logic [INDEX_W-1:0] set);
    lookup_valid = 1'b1;
    lookup_lane = lane;
    lookup_word = word;
    access_set = set;
  endtask

  task automatic fill_read(input logic [KEY_W-1:0] key, input logic [INDEX_W-1:0] set);
    access_valid = 1'b1;
    access_write = 1'b0;
    access_sweep = 1'b0;
    access_set = set;
    fill_held_key = key;
  endtask

  task automatic fill_write(input logic [127:0] word, input logic [INDEX_W-1:0] set, input logic [WAYS-1:0] ways);
    access_valid = 1'b1;
    access_write = 1'b1;
    access_sweep = 1'b0;
    access_set = set;
    access_ways = ways;
    fill_held_word = word;
  endtask

  task automatic sweep_access(input logic write, input logic [INDEX_W-1:0] set, input logic [WAYS-1:0] ways);
    access_valid = 1'b1;
    access_write = write;
    access_sweep = 1'b1;
    access_set = set;
    access_ways = ways;
  endtask

  task automatic check(input string what, input logic [127:0] seen, input logic [127:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("FAIL %s: seen %h, expected %h", what, seen, expected);
    end
  endtask

  // a fill as the intake runs it: read the set, take the way, write it
  task automatic fill(input logic [KEY_W-1:0] key, input logic [127:0] word, input logic [INDEX_W-1:0] set, input logic [WAYS-1:0] expected_way);
    fill_read(key, set);
    step();
    step();
    step();
    check("fill way valid", 128'(fill_way_valid), 128'(1));
    check("fill way", 128'(fill_way), 128'(expected_way));
    fill_write(word, set, fill_way);
    step();
  endtask

  localparam logic [CONTEXT_W-1:0] CONTEXT_A = 16'h1234;
  localparam logic [CONTEXT_W-1:0] CONTEXT_B = 16'h00C3;
  localparam logic [INDEX_W-1:0]   SET_A = 8'h5A;

  // pages that share a set differ only in virtual page bits above the hash
  function automatic logic [VPN_W-1:0] page(input int n);
    return VPN_W'(45'h0_0000_0ABC) | (VPN_W'(n) << 30);
  endfunction

  initial begin
    int start;
    idle();
    lookup_word = '0;
    access_set = '0;
    access_ways = '0;
    fill_held_key = '0;
    fill_held_word = '0;
    sweep_key = '0;
    sweep_context_only = 1'b0;
    reset = 1'b1;
    repeat (3) step();
    reset = 1'b0;

    // reset sweep: every set written invalid without a read
    for (int s = 0; s < 256; s++) begin
      sweep_access(1'b1, 8'(s), 4'b1111);
      step();
    end
    step();

    // a lookup into the swept set misses
    start = cycle;
    lookup(1'b0, request(CONTEXT_A, page(0), 12'h010), SET_A);
    step();
    step();
    step();
    step();
    check("miss after sweep, tc_hit", 128'(seen_tc_hit[start + 2]), 128'(0));
    check("miss after sweep, st_valid", 128'(seen_st_valid[start + 3]), 128'(1));

    // four fills of one set take the invalid ways in order
    for (int n = 0; n < 4; n++) begin
      fill({CONTEXT_A, page(n)}, cache_word(CONTEXT_A, page(n), PPN_W'(40'hA0000 + n), 2'b11), SET_A, 4'b0001 << n);
    end

    // each page hits with its own physical page and its lane and word
    for (int n = 0; n < 4; n++) begin
      start = cycle;
      lookup(1'(n), request(CONTEXT_A, page(n), 12'(n)), SET_A);
      step();
      step();
      step();
      step();
      check("hit, tc_hit", 128'(seen_tc_hit[start + 2]), 128'(1));
      check("hit, st_valid", 128'(seen_st_valid[start + 3]), 128'(1));
      check("hit, st_ppn", 128'(seen_st_ppn[start + 3]), 128'(40'hA0000 + n));
      check("hit, st_perm", 128'(seen_st_perm[start + 3]), 128'(2'b11));
      check("hit, st_lane", 128'(seen_st_lane[start + 3]), 128'(n % 2));
      check("hit, st_word", seen_st_word[start + 3], request(CONTEXT_A, page(n), 12'(n)));
    end

    // A different context with the same page misses. After the hits on ways 0 to 3
    // the tree points at way 0, and a hit on way 0 moves it to way 2.
    start = cycle;
    lookup(1'b0, request(CONTEXT_B, page(1), 12'h0), SET_A);
    step();
    step();
    step();
    check("other context misses", 128'(seen_tc_hit[start + 2]), 128'(0));
    fill({CONTEXT_A, page(9)}, cache_word(CONTEXT_A, page(9), 40'hB0009, 2'b01), SET_A, 4'b0001);
    lookup(1'b0, request(CONTEXT_A, page(9), 12'h0), SET_A);
    step();
    fill({CONTEXT_A, page(7)}, cache_word(CONTEXT_A, page(7), 40'hB0007, 2'b01), SET_A, 4'b0100);

    // a fill of a page already held rewrites its own way
    fill({CONTEXT_A, page(7)}, cache_word(CONTEXT_A, page(7), 40'hC0007, 2'b01), SET_A, 4'b0100);
    start = cycle;
    lookup(1'b1, request(CONTEXT_A, page(7), 12'h0), SET_A);
    step();
    step();
    step();
    step();
    check("refill hit, st_ppn", 128'(seen_st_ppn[start + 3]), 128'(40'hC0007));

    // Back-to-back hits on ways 3 and 1 leave the tree at way 2, which the second
    // lookup sees only through the bypass of the first one's update.
    lookup(1'b0, request(CONTEXT_A, page(3), 12'h0), SET_A);
    step();
    lookup(1'b0, request(CONTEXT_A, page(1), 12'h0), SET_A);
    step();
    step();
    step();
    fill({CONTEXT_A, page(11)}, cache_word(CONTEXT_A, page(11), 40'hB000B, 2'b01), SET_A, 4'b0100);

    // context sweep read finds every way of the context, a page read only the page
    start = cycle;
    sweep_key = {CONTEXT_A, page(1)};
    sweep_context_only = 1'b1;
    sweep_access(1'b0, SET_A, 4'b0000);
    step();
    sweep_context_only = 1'b0;
    sweep_access(1'b0, SET_A, 4'b0000);
    step();
    step();
    step();
    step();
    check("context sweep valid", 128'(seen_sweep_valid[start + 3]), 128'(1));
    check("context sweep set", 128'(seen_sweep_set[start + 3]), 128'(SET_A));
    check("context sweep ways", 128'(seen_sweep_ways[start + 3]), 128'(4'b1111));
    check("page sweep ways", 128'(seen_sweep_ways[start + 4]), 128'(4'b0010));

    // invalidate the page's way, then it misses and the rest still hit
    sweep_access(1'b1, SET_A, 4'b0010);
    step();
    start = cycle;
    lookup(1'b0, request(CONTEXT_A, page(1), 12'h0), SET_A);
    step();
    lookup(1'b0, request(CONTEXT_A, page(3), 12'h0), SET_A);
    step();
    step();
    step();
    check("invalidated page misses", 128'(seen_tc_hit[start + 2]), 128'(0));
    check("other page still hits", 128'(seen_tc_hit[start + 3]), 128'(1));

    // A cancel of lane 1 removes its lookups in I1, RA and TC, and lane 0 goes on.
    start = cycle;
    lookup(1'b1, request(CONTEXT_A, page(3), 12'h1), SET_A);
    step();
    lookup(1'b1, request(CONTEXT_A, page(3), 12'h2), SET_A);
    step();
    lookup(1'b0, request(CONTEXT_A, page(3), 12'h3), SET_A);
    step();
    lookup(1'b1, request(CONTEXT_A, page(3), 12'h4), SET_A);
    lane_cancel = 2'b10;
    step();
    step();
    step();
    step();
    check("cancel keeps the older lookup", 128'(seen_st_valid[start + 3]), 128'(1));
    check("cancel removes TC", 128'(seen_st_valid[start + 4]), 128'(0));
    check("cancel keeps lane 0", 128'(seen_st_valid[start + 5]), 128'(1));
    check("cancel keeps lane 0 word", seen_st_word[start + 5], request(CONTEXT_A, page(3), 12'h3));
    check("cancel removes I1", 128'(seen_st_valid[start + 6]), 128'(0));

    // the bank asks for its clock only while an access is in flight
    repeat (3) step();
    check("idle bank releases its clock", 128'(busy_wake), 128'(0));

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("cache bank test failed");
    end
    $finish;
  end

endmodule
