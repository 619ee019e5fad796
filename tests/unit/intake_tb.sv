`timescale 1ps/1ps

module intake_tb;
  import rtu_pkg::*;

  localparam int MT_ENTRIES = 48;
  localparam int WORDS = 64;

  logic                        clk = 1'b0;
  logic                        reset;

  logic [1:0]                  req_valid;
  logic [1:0]                  req_ready;
  logic [127:0]                req_data [2];

  logic [1:0]                  lookup_valid;
  logic [1:0]                  lookup_lane;
  logic [1:0][127:0]           lookup_word;
  logic [1:0][KEY_W-1:0]       lookup_key;
  logic [1:0]                  access_valid;
  logic [1:0]                  access_write;
  logic [1:0]                  access_sweep;
  logic [1:0][INDEX_W-1:0]     access_set;
  logic [1:0][WAYS-1:0]        access_ways;
  logic [KEY_W-1:0]            fill_held_key;
  logic [127:0]                fill_held_word;
  logic [1:0]                  lane_cancel;

  logic [1:0]                  st_valid;
  logic [1:0]                  st_lane;
  logic [1:0]                  dc_valid;
  logic [1:0][1:0]             dc_action;
  logic [1:0][ENTRY_W-1:0]     dc_entry;

  logic [MT_ENTRIES-1:0]       entry_busy;
  logic [ENTRY_W:0]            free_entries;
  logic [SLOT_W:0]             park_space;
  logic [1:0][3:0]             out_space;
  logic [1:0][2:0]             out_reserved;

  logic                        fill_valid;
  logic [KEY_W-1:0]            fill_key;
  logic [127:0]                fill_word;
  logic                        fill_ready;
  logic                        fill_busy;
  logic [1:0]                  fill_way_valid;
  logic [1:0][WAYS-1:0]        fill_way;

  logic                        sweep_active;
  logic                        cache_ready;
  logic                        lookup_busy;
  logic [1:0]                  bank_wake;
  logic                        mt_wake;

  // downstream model: RA, TC and DC stages of both banks
  logic [1:0]                  ra_valid;
  logic [1:0]                  ra_lane;
  logic [127:0]                ra_word [2];
  logic [1:0]                  tc_valid;
  logic [1:0]                  tc_lane;
  logic [127:0]                tc_word [2];
  logic [127:0]                dc_word [2];

  // requests to send, and what was seen
  logic [127:0]                send_word [2][WORDS];
  int                          send_count [2];
  int                          send_index [2];
  logic [127:0]                decided_word [2][WORDS];
  int                          decided_count [2];
  logic [127:0]                issued_word [WORDS];
  int                          issued_count;
  int                          both_issued;

  // the decision model cancels a marked page once, against a busy entry
  logic [VPN_W-1:0]            cancel_page;
  logic                        cancel_armed;
  int                          busy_cycles;
  logic [1:0]                  held;

  int                          cycle = 0;
  int                          errors = 0;
  int                          checks = 0;

  always #320 clk = ~clk;

  rtu_intake #(
    .MT_ENTRIES (MT_ENTRIES)
  ) dut (
    .clk            (clk),
    .reset          (reset),
    .test_mode      (1'b0),
    .req0_valid     (req_valid[0]),
    .req0_ready     (req_ready[0]),
    .req0_data      (req_data[0]),
    .req1_valid     (req_valid[1]),
    .req1_ready     (req_ready[1]),
    .req1_data      (req_data[1]),
    .lookup_valid   (lookup_valid),
    .lookup_lane    (lookup_lane),
    .lookup_word    (lookup_word),
    .lookup_key     (lookup_key),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_sweep   (access_sweep),
    .access_set     (access_set),
    .access_ways    (access_ways),
    .fill_held_key  (fill_held_key),
    .fill_held_word (fill_held_word),
    .lane_cancel    (lane_cancel),
    .st_valid       (st_valid),
    .st_lane        (st_lane),
    .dc_valid       (dc_valid),
    .dc_action      (dc_action),
    .dc_entry       (dc_entry),
    .entry_busy     (entry_busy),
    .free_entries   (free_entries),
    .park_space     (park_space),
    .out_space      (out_space),
    .out_reserved   (out_reserved),
    .fill_valid     (fill_valid),
    .fill_key       (fill_key),
    .fill_word      (fill_word),
    .fill_ready     (fill_ready),
    .fill_busy      (fill_busy),
    .fill_way_valid (fill_way_valid),
    .fill_way       (fill_way),
    .sweep_valid    (2'b00),
    .sweep_write    (2'b00),
    .sweep_set      ('0),
    .sweep_ways     ('0),
    .sweep_active   (sweep_active),
    .cache_ready    (cache_ready),
    .lookup_busy    (lookup_busy),
    .bank_wake      (bank_wake),
    .mt_wake        (mt_wake)
  );

  function automatic logic [127:0] request(input logic [CONTEXT_W-1:0] context_id, input logic [VPN_W-1:0] vpn, input logic [11:0] offset);
    logic [127:0] word;
    word = '0;
    word[REQ_OFFSET_LSB +: 12] = offset;
    word[REQ_VPN_LSB +: VPN_W] = vpn;
    word[REQ_CONTEXT_LSB +: CONTEXT_W] = context_id;
    return word;
  endfunction

  function automatic logic [VPN_W-1:0] page_of(input logic [127:0] word);
    return word[REQ_VPN_LSB +: VPN_W];
  endfunction

  task automatic check(input string what, input logic [127:0] seen, input logic [127:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("FAIL cycle %0d %s: seen %h, expected %h", cycle, what, seen, expected);
    end
  endtask

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // request drivers
  for (genvar l = 0; l < 2; l++) begin : g_driver
    assign req_valid[l] = send_index[l] < send_count[l];
    assign req_data[l] = send_word[l][send_index[l] % WORDS];

    always @(posedge clk) begin
      if (req_valid[l] && req_ready[l]) begin
        send_index[l] <= send_index[l] + 1;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // RA, TC and DC of the two banks and the miss table, with the lane's kill
  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      ra_valid[b] <= lookup_valid[b] && !lane_cancel[lookup_lane[b]];
      ra_lane[b] <= lookup_lane[b];
      ra_word[b] <= lookup_word[b];
      tc_valid[b] <= ra_valid[b] && !lane_cancel[ra_lane[b]];
      tc_lane[b] <= ra_lane[b];
      tc_word[b] <= ra_word[b];
      dc_valid[b] <= tc_valid[b] && !lane_cancel[tc_lane[b]];
      st_lane[b] <= tc_lane[b];
      dc_word[b] <= tc_word[b];
      dc_entry[b] <= ENTRY_W'(5);
      if (tc_valid[b] && !lane_cancel[tc_lane[b]] && cancel_armed && page_of(tc_word[b]) == cancel_page) begin
        dc_action[b] <= DC_CANCEL;
        cancel_armed <= 1'b0;
        busy_cycles <= 20;
      end else begin
        dc_action[b] <= DC_HIT;
      end
    end
    if (busy_cycles > 0) begin
      busy_cycles <= busy_cycles - 1;
    end
  end

  assign st_valid = dc_valid;

  always_comb begin
    entry_busy = '0;
    entry_busy[5] = busy_cycles > 0;
  end

  // monitors
  always @(negedge clk) begin
    int lane_count [2];
    lane_count[0] = 0;
    lane_count[1] = 0;
    for (int b = 0; b < 2; b++) begin
      if (lookup_valid[b]) begin
        issued_word[issued_count % WORDS] = lookup_word[b];
        issued_count = issued_count + 1;
        lane_count[lookup_lane[b]]++;
        check("lookup key copy", 128'(lookup_key[b]), 128'({lookup_word[b][REQ_CONTEXT_LSB +: CONTEXT_W], lookup_word[b][REQ_VPN_LSB +: VPN_W]}));
        check("lookup bank", 128'(set_hash(lookup_word[b][REQ_CONTEXT_LSB +: CONTEXT_W], lookup_word[b][REQ_VPN_LSB +: VPN_W])), 128'({access_set[b], 1'(b)}));
        if (held[lookup_lane[b]]) begin
          errors++;
          $display("FAIL cycle %0d lane %0d issued while its entry is busy", cycle, lookup_lane[b]);
        end
      end
      if (ra_valid[b]) lane_count[ra_lane[b]]++;
      if (tc_valid[b]) lane_count[tc_lane[b]]++;
      if (dc_valid[b]) lane_count[st_lane[b]]++;
      if (dc_valid[b] && dc_action[b] == DC_HIT) begin
        decided_word[st_lane[b]][decided_count[st_lane[b]] % WORDS] = dc_word[b];
        decided_count[st_lane[b]] = decided_count[st_lane[b]] + 1;
      end
      if (dc_valid[b] && dc_action[b] == DC_CANCEL) begin
        held[st_lane[b]] = 1'b1;
      end
    end
    if (entry_busy[5] == 1'b0) begin
      held = '0;
    end
    if (lookup_valid == 2'b11) begin
      both_issued++;
    end
    // credits: every lookup from I1 to DC holds an entry, a park place and an output place
    for (int l = 0; l < 2; l++) begin
      if (lane_count[l] > int'(out_space[l])) begin
        errors++;
        $display("FAIL cycle %0d lane %0d holds %0d output places of %0d", cycle, l, lane_count[l], out_space[l]);
      end
      if (!reset && lane_count[l] != int'(out_reserved[l])) begin
        errors++;
        $display("FAIL cycle %0d lane %0d reserves %0d, %0d in flight", cycle, l, out_reserved[l], lane_count[l]);
      end
    end
    if (lane_count[0] + lane_count[1] > int'(free_entries) || lane_count[0] + lane_count[1] > int'(park_space)) begin
      errors++;
      $display("FAIL cycle %0d %0d lookups in flight against %0d entries and %0d park places", cycle, lane_count[0] + lane_count[1], free_entries, park_space);
    end
  end

  task automatic clear_logs();
    for (int l = 0; l < 2; l++) begin
      send_count[l] = 0;
      send_index[l] = 0;
      decided_count[l] = 0;
    end
    issued_count = 0;
    both_issued = 0;
  endtask

  task automatic check_order(input string what, input int lane);
    check({what, " count"}, 128'(decided_count[lane]), 128'(send_count[lane]));
    for (int i = 0; i < send_count[lane] && i < decided_count[lane]; i++) begin
      check({what, " order"}, decided_word[lane][i], send_word[lane][i]);
    end
  endtask

  task automatic drain();
    int quiet_cycles;
    quiet_cycles = 0;
    while (quiet_cycles < 8) begin
      step();
      if (req_valid == '0 && lookup_valid == '0 && ra_valid == '0 && tc_valid == '0 && dc_valid == '0) begin
        quiet_cycles++;
      end else begin
        quiet_cycles = 0;
      end
    end
  endtask

  initial begin
    int start;
    int fill_cycle;
    logic fill_read_seen;
    logic fill_write_seen;
    clear_logs();
    held = '0;
    cancel_armed = 1'b0;
    cancel_page = '0;
    busy_cycles = 0;
    fill_valid = 1'b0;
    fill_key = '0;
    fill_word = '0;
    fill_way_valid = '0;
    fill_way = '0;
    free_entries = 7'd48;
    park_space = 10'd512;
    out_space = {4'd7, 4'd7};
    sweep_active = 1'b1;
    cache_ready = 1'b0;
    reset = 1'b1;
    repeat (3) step();
    reset = 1'b0;

    // ports stay closed until the reset sweep ends
    send_word[0][0] = request(16'h0, 45'd2, 12'h0);
    send_count[0] = 1;
    repeat (10) begin
      step();
      check("ready during reset sweep", 128'(req_ready[0]), 128'(0));
    end
    cache_ready = 1'b1;
    sweep_active = 1'b0;
    drain();

    // Lanes in different banks issue together, one cycle after acceptance.
    clear_logs();
    for (int i = 0; i < 40; i++) begin
      send_word[0][i] = request(16'h0, VPN_W'(2 * i + 1000), 12'(i));
      send_word[1][i] = request(16'h0, VPN_W'(2 * i + 2001), 12'(i));
    end
    send_count[0] = 40;
    send_count[1] = 40;
    @(negedge clk);
    while (!(req_valid[0] && req_ready[0])) begin
      @(negedge clk);
    end
    @(negedge clk);
    @(negedge clk);
    check("issue one cycle after acceptance", 128'(lookup_valid), 128'(2'b11));
    drain();
    check_order("stream lane 0", 0);
    check_order("stream lane 1", 1);
    if (both_issued < 36) begin
      errors++;
      $display("FAIL only %0d cycles issued both lanes", both_issued);
    end

    // One bank, one entry: the older request goes first, whichever its lane.
    clear_logs();
    free_entries = 7'd0;
    send_word[1][0] = request(16'h0, 45'd4000, 12'h1);
    send_word[0][0] = request(16'h0, 45'd4002, 12'h2);
    send_word[0][1] = request(16'h0, 45'd4004, 12'h3);
    send_word[1][1] = request(16'h0, 45'd4006, 12'h4);
    send_count[1] = 1;
    step();
    send_count[0] = 1;
    step();
    send_count[0] = 2;
    step();
    send_count[1] = 2;
    repeat (6) step();
    check("nothing issues without a free entry", 128'(issued_count), 128'(0));
    free_entries = 7'd1;
    drain();
    check("arbitration count", 128'(issued_count), 128'(4));
    check("arbitration first", issued_word[0], send_word[1][0]);
    check("arbitration second", issued_word[1], send_word[0][0]);
    check("arbitration third", issued_word[2], send_word[0][1]);
    check("arbitration fourth", issued_word[3], send_word[1][1]);
    free_entries = 7'd48;

    // Scarce output places limit a lane's lookups in flight, and scarce park places
    // limit both lanes together.
    for (int phase = 0; phase < 2; phase++) begin
      clear_logs();
      if (phase == 0) begin
        out_space = {4'd7, 4'd2};
      end else begin
        park_space = 10'd3;
      end
      for (int i = 0; i < 20; i++) begin
        send_word[0][i] = request(16'h0, VPN_W'(5000 + 100 * phase + i), 12'(i));
        send_word[1][i] = request(16'h0, VPN_W'(6000 + 100 * phase + i), 12'(i));
      end
      send_count[0] = 20;
      send_count[1] = 20;
      drain();
      check_order("credit lane 0", 0);
      check_order("credit lane 1", 1);
      out_space = {4'd7, 4'd7};
      park_space = 10'd512;
    end

    // A cancel stops the lane until its entry is free, then the lane reissues the
    // cancelled request and the younger ones in acceptance order.
    clear_logs();
    cancel_page = VPN_W'(7003);
    cancel_armed = 1'b1;
    for (int i = 0; i < 12; i++) begin
      send_word[0][i] = request(16'h0, VPN_W'(7000 + i), 12'(i));
      send_word[1][i] = request(16'h0, VPN_W'(8000 + i), 12'(i));
    end
    send_count[0] = 12;
    send_count[1] = 12;
    drain();
    check("cancel happened", 128'(cancel_armed), 128'(0));
    check_order("cancel lane 0", 0);
    check_order("cancel lane 1", 1);

    // Lookups stall while a sweep runs.
    clear_logs();
    sweep_active = 1'b1;
    send_word[0][0] = request(16'h0, 45'd9000, 12'h0);
    send_count[0] = 1;
    repeat (8) step();
    check("no lookup during a sweep", 128'(issued_count), 128'(0));
    sweep_active = 1'b0;
    drain();
    check("lookup after the sweep", 128'(issued_count), 128'(1));

    // A fill reads its set, takes the way the bank picks, and writes it, ahead of lookups.
    clear_logs();
    fill_valid = 1'b1;
    fill_key = {16'h0003, 45'h41};
    fill_word = {64'hFEED_0000_0000_0000, 64'h0000_0000_0000_0083};
    fill_read_seen = 1'b0;
    fill_write_seen = 1'b0;
    fill_cycle = 0;
    step();
    check("fill taken", 128'(fill_busy), 128'(1));
    fill_valid = 1'b0;
    start = cycle;
    while (!fill_write_seen && cycle < start + 30) begin
      @(negedge clk);
      fill_way_valid = '0;
      if (fill_read_seen && cycle == fill_cycle + 3) begin
        fill_way_valid[0] = 1'b1;
        fill_way[0] = 4'b0100;
      end
      if (access_valid[0] && !access_write[0] && !access_sweep[0]) begin
        fill_read_seen = 1'b1;
        fill_cycle = cycle;
        check("fill read set", 128'(access_set[0]), 128'(set_hash(16'h0003, 45'h41) >> 1));
      end
      if (access_valid[0] && access_write[0] && !access_sweep[0]) begin
        fill_write_seen = 1'b1;
        check("fill write ways", 128'(access_ways[0]), 128'(4'b0100));
        check("fill write set", 128'(access_set[0]), 128'(set_hash(16'h0003, 45'h41) >> 1));
        check("fill write word", fill_held_word, fill_word);
        check("fill read first", 128'(fill_read_seen), 128'(1));
      end
    end
    check("fill written", 128'(fill_write_seen), 128'(1));
    fill_way_valid = '0;
    step();
    check("fill done", 128'(fill_busy), 128'(0));

    drain();
    check("idle lookups", 128'(lookup_busy), 128'(0));
    repeat (3) step();
    check("idle wake terms", 128'({bank_wake, mt_wake}), 128'(0));

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("intake test failed");
    end
    $finish;
  end

endmodule
