module boleite_rtu_tb;

  import rtu_pkg::*;
  import bench_pkg::*;

  // clocks, resets and test pins
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic req0_valid;
  logic req0_ready;
  logic [127:0] req0_data;
  logic req1_valid;
  logic req1_ready;
  logic [127:0] req1_data;
  logic xlate0_valid;
  logic xlate0_ready;
  logic [127:0] xlate0_data;
  logic xlate1_valid;
  logic xlate1_ready;
  logic [127:0] xlate1_data;
  logic fab_tx_valid;
  logic fab_tx_ready;
  logic [127:0] fab_tx_data;
  logic fab_rx_valid;
  logic fab_rx_ready;
  logic [127:0] fab_rx_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // the only slave on the bus sees its own HREADYOUT as HREADY
  wire ahb_hready = ahb_hreadyout;

  boleite_rtu dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req0_valid(req0_valid),
    .req0_ready(req0_ready),
    .req0_data(req0_data),
    .req1_valid(req1_valid),
    .req1_ready(req1_ready),
    .req1_data(req1_data),
    .xlate0_valid(xlate0_valid),
    .xlate0_ready(xlate0_ready),
    .xlate0_data(xlate0_data),
    .xlate1_valid(xlate1_valid),
    .xlate1_ready(xlate1_ready),
    .xlate1_data(xlate1_data),
    .fab_tx_valid(fab_tx_valid),
    .fab_tx_ready(fab_tx_ready),
    .fab_tx_data(fab_tx_data),
    .fab_rx_valid(fab_rx_valid),
    .fab_rx_ready(fab_rx_ready),
    .fab_rx_data(fab_rx_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  rtu_request_driver u_req0 (.clk(clk_core), .valid(req0_valid), .ready(req0_ready), .data(req0_data));
  rtu_request_driver u_req1 (.clk(clk_core), .valid(req1_valid), .ready(req1_ready), .data(req1_data));
  rtu_translated_sink u_sink0 (.clk(clk_core), .valid(xlate0_valid), .ready(xlate0_ready), .data(xlate0_data));
  rtu_translated_sink u_sink1 (.clk(clk_core), .valid(xlate1_valid), .ready(xlate1_ready), .data(xlate1_data));

  rtu_fabric_agent u_agent (
    .clk(clk_fab),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .tx_valid(fab_tx_valid),
    .tx_ready(fab_tx_ready),
    .tx_data(fab_tx_data),
    .rx_valid(fab_rx_valid),
    .rx_ready(fab_rx_ready),
    .rx_data(fab_rx_data)
  );

  rtu_ahb_master u_ahb (
    .clk(clk_fab),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata)
  );

  rtu_scoreboard u_scoreboard (
    .clk(clk_core),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .req0_valid(req0_valid),
    .req0_ready(req0_ready),
    .req0_data(req0_data),
    .req1_valid(req1_valid),
    .req1_ready(req1_ready),
    .req1_data(req1_data),
    .xlate0_valid(xlate0_valid),
    .xlate0_ready(xlate0_ready),
    .xlate0_data(xlate0_data),
    .xlate1_valid(xlate1_valid),
    .xlate1_ready(xlate1_ready),
    .xlate1_data(xlate1_data)
  );

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.64;
  realtime core_half = 0.32ns;
  realtime run_limit = 100us;
  int unsigned mt_entries = 0;
  longint unsigned tag_sequence = 0;
  logic [44:0] fresh_vpn = 45'h100000;
  bit feeding = 1'b0;
  bit finished = 1'b0;
  string exercised[$];
  bit parity_faults = 1'b0;
  logic [7:0] parity_context = 8'h00;
  realtime fab_period = 0.833ns;

  // clocks

  // a delay read from a plusarg could be zero for all the compiler knows, so other periods step in picoseconds
  initial begin
    int unsigned half_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half = period_ns * 0.5ns;
    half_ps = int'(period_ns * 500.0);
    if (half_ps == 320) begin
      forever begin
        #(0.32ns);
        clk_core = ~clk_core;
      end
    end
    else begin
      forever begin
        repeat (half_ps) #(1ps);
        clk_core = ~clk_core;
      end
    end
  end

  // clk_fab averages 833 ps and starts off phase, so it drifts against clk_core
  initial begin
    #(0.11ns);
    forever begin
      #(0.417ns);
      clk_fab = 1'b1;
      #(0.416ns);
      clk_fab = 1'b0;
    end
  end

  // scan_clk runs at its 4 ns period only in the runs that ask for it, and func mode must not depend on it
  bit scan_clock_running = 1'b0;
  initial begin
    #(0.23ns);
    forever begin
      #(2ns);
      scan_clk = scan_clock_running ? ~scan_clk : 1'b0;
    end
  end

  // watchdogs

  initial begin
    #(1ns);
    if (run_limit > 150us) begin
      #(200us);
    end
    else begin
      #(120us);
    end
    fail("watchdog", $sformatf("test %s still running at %0.1f us", test_name, $realtime / 1us));
    u_scoreboard.report_outstanding("watchdog");
    finish_run();
  end

  int unsigned stalled_cycles = 0;
  int unsigned last_total = 0;
  always @(posedge clk_core) begin
    if (u_scoreboard.pending() != 0 && u_scoreboard.delivered_total == last_total && rst_core_n) begin
      stalled_cycles++;
      if (stalled_cycles == 25000) begin
        fail("progress", "no translation left for 25000 cycles with requests outstanding");
        u_scoreboard.report_outstanding("progress");
      end
    end
    else begin
      stalled_cycles = 0;
    end
    last_total = u_scoreboard.delivered_total;
  end

  // AHB slave in the fabric reset
  // From the fourth clk_fab edge after the fall, an address phase gets the two-cycle ERROR
  // from the next cycle. A transfer taken earlier may still end with OKAY within 12 cycles,
  // or with an ERROR that starts by the fifth edge. With nothing outstanding the slave is idle.
  int unsigned fab_reset_cycles = 0;
  int unsigned fab_release_cycles = 0;
  bit fab_reset_long = 0;
  bit reset_window = 0;
  bit reset_transfer_open = 0;
  bit reset_transfer_cut = 0;
  bit reset_transfer_error = 0;
  int unsigned reset_transfer_age = 0;
  always @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      fab_reset_cycles++;
      fab_release_cycles = 0;
      fab_reset_long = fab_reset_cycles >= 4;
    end
    else begin
      fab_reset_cycles = 0;
      fab_release_cycles++;
    end
    // the slave stays in reset up to the third edge after the release
    reset_window = fab_reset_long && (!rst_fab_n || fab_release_cycles <= 3);

    if (reset_transfer_open) begin
      reset_transfer_age++;
    end
    if (u_agent.started && reset_transfer_open && !reset_transfer_cut) begin
      if (reset_transfer_age == 1) begin
        check(!ahb_hreadyout && ahb_hresp, "ahb_idle_in_fabric_reset", "a transfer taken in the fabric reset did not start its ERROR in the next cycle");
      end
      else if (reset_transfer_age == 2) begin
        check(ahb_hreadyout && ahb_hresp, "ahb_idle_in_fabric_reset", "a transfer taken in the fabric reset did not end its ERROR in the second cycle");
      end
    end
    else if (u_agent.started && reset_window && (rst_fab_n || fab_reset_cycles > 4)) begin
      if (!reset_transfer_open) begin
        check(ahb_hreadyout && !ahb_hresp, "ahb_idle_in_fabric_reset", "HREADYOUT low or HRESP high in the fabric reset with no transfer outstanding");
      end
      else begin
        check(reset_transfer_age <= 12 || ahb_hreadyout, "ahb_idle_in_fabric_reset", "a transfer cut by the fabric reset ran past 12 cycles");
        check(!(ahb_hresp && !ahb_hreadyout && !reset_transfer_error && fab_reset_cycles > 5), "ahb_idle_in_fabric_reset",
              "a transfer cut by the fabric reset started its ERROR after the fifth edge of the reset");
      end
    end
    if (reset_transfer_open && ahb_hresp && !ahb_hreadyout) begin
      reset_transfer_error = 1;
    end
    if (reset_transfer_open && ahb_hreadyout) begin
      reset_transfer_open = 0;
    end
    if (ahb_hsel && ahb_hready && ahb_htrans[1]) begin
      reset_transfer_open = 1;
      reset_transfer_cut = !reset_window;
      reset_transfer_error = 0;
      reset_transfer_age = 0;
    end
  end

  // small helpers

  task automatic core_cycles(int unsigned count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic fab_cycles(int unsigned count);
    repeat (count) @(posedge clk_fab);
  endtask

  function automatic logic [53:0] next_tag(int port);
    tag_sequence++;
    return {port[0], 21'($urandom), tag_sequence[31:0]};
  endfunction

  function automatic logic [127:0] make_request(int port, logic [15:0] context_id, logic [44:0] vpn);
    return request_word(next_tag(port), 1'($urandom_range(1)), context_id, vpn, 12'($urandom));
  endfunction

  function automatic logic [127:0] send(int port, logic [15:0] context_id, logic [44:0] vpn);
    logic [127:0] word;
    word = make_request(port, context_id, vpn);
    if (port == 0) begin
      u_req0.push(word);
    end
    else begin
      u_req1.push(word);
    end
    return word;
  endfunction

  function automatic logic [44:0] fresh_page(logic [15:0] context_id, int bank);
    fresh_vpn = fresh_vpn + 45'd1;
    if ((fresh_vpn[0] ^ context_id[0]) != bank[0]) begin
      fresh_vpn = fresh_vpn + 45'd1;
    end
    return fresh_vpn;
  endfunction

  function automatic int bank_of(logic [15:0] context_id, logic [44:0] vpn);
    return {31'd0, vpn[0] ^ context_id[0]};
  endfunction

  function automatic int unsigned queued();
    return u_req0.queued() + u_req1.queued();
  endfunction

  function automatic int unsigned misses_of(logic [15:0] context_id, logic [44:0] vpn);
    logic [60:0] key;
    key = page_key(context_id, vpn);
    return u_agent.miss_count.exists(key) ? u_agent.miss_count[key] : 0;
  endfunction

  task automatic wait_idle(string name, int unsigned limit);
    int unsigned waited;
    waited = 0;
    while ((queued() != 0 || u_scoreboard.pending() != 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      fail(name, $sformatf("%0d requests still outstanding after %0d cycles", u_scoreboard.pending() + queued(), limit));
      u_scoreboard.report_outstanding(name);
    end
    else begin
      pass(name);
    end
  endtask

  task automatic wait_join(int unsigned limit);
    int unsigned waited;
    waited = 0;
    while (u_agent.join_state != u_agent.JOINED && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    check(waited < limit, "join_after_reset", $sformatf("no JOIN and JOIN_ACK within %0d cycles of the reset", limit));
  endtask

  task automatic wait_acknowledged(int index, int unsigned limit, string name);
    int unsigned waited;
    waited = 0;
    while (!shootdowns[index].acked && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    check(shootdowns[index].acked, name, $sformatf("shootdown id %02h not acknowledged within %0d cycles", shootdowns[index].id, limit));
  endtask

  task automatic wait_all_acknowledged(int unsigned limit);
    int unsigned waited;
    waited = 0;
    while (unacked_shootdowns() != 0 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    check(unacked_shootdowns() == 0, "shootdown_acknowledged", $sformatf("%0d shootdowns never acknowledged", unacked_shootdowns()));
  endtask

  // configuration access

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    bit error;
    u_ahb.read(address, value, error);
    check(!error, "register_access", $sformatf("read of 0x%03h gave ERROR", address));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    bit error;
    u_ahb.write(address, value, error);
    check(!error, "register_access", $sformatf("write of 0x%03h gave ERROR", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(address, value);
    check((value & mask) == expected, name, $sformatf("register 0x%03h reads %08h, expected %08h under mask %08h", address, value, expected, mask));
  endtask

  task automatic set_timeout(int unsigned cycles);
    reg_write(REG_TIMEOUT, cycles);
    u_agent.timeout_cycles = cycles;
  endtask

  task automatic set_retry(int unsigned limit, int unsigned backoff);
    reg_write(REG_RETRY, (backoff << 8) | limit);
    u_agent.backoff_cycles = backoff;
  endtask

  task automatic clear_counters();
    for (logic [11:0] address = REG_HIT_COUNT; address <= REG_SHOOTDOWN_COUNT; address += 12'd4) begin
      reg_write(address, 32'h0);
    end
  endtask

  // traffic sources

  // keeps both lanes busy with pages from a hot set, lane 0 in bank 0 and lane 1 in bank 1
  task automatic feed_hot(logic [15:0] context_id, logic [44:0] pages[2][$], int unsigned fresh_percent);
    while (feeding) begin
      for (int lane = 0; lane < 2; lane++) begin
        int unsigned depth;
        depth = lane == 0 ? u_req0.queued() : u_req1.queued();
        if (depth < 6) begin
          if ($urandom_range(99) < fresh_percent) begin
            void'(send(lane, context_id, fresh_page(context_id, lane)));
          end
          else begin
            void'(send(lane, context_id, pages[lane][$urandom_range(pages[lane].size() - 1)]));
          end
        end
      end
      @(posedge clk_core);
    end
  endtask

  task automatic make_hot_set(logic [15:0] context_id, logic [44:0] base, int count, output logic [44:0] pages[2][$]);
    pages[0].delete();
    pages[1].delete();
    for (int i = 0; i < count; i++) begin
      logic [44:0] vpn;
      vpn = base + 45'(2 * i);
      if (bank_of(context_id, vpn) == 0) begin
        pages[0].push_back(vpn);
        pages[1].push_back(vpn + 45'd1);
      end
      else begin
        pages[1].push_back(vpn);
        pages[0].push_back(vpn + 45'd1);
      end
    end
  endtask

  task automatic warm(logic [15:0] context_id, logic [44:0] pages[2][$]);
    for (int lane = 0; lane < 2; lane++) begin
      foreach (pages[lane][i]) begin
        void'(send(lane, context_id, pages[lane][i]));
      end
    end
    wait_idle("no_loss", 20000);
  endtask

  // resets

  task automatic start_up();
    logic [31:0] value;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    u_agent.core_period = core_half * 2;
    core_cycles(40);
    rst_fab_n = 1'b1;
    #(0.2ns);
    rst_core_n = 1'b1;
    wait_join(4000);
    reg_expect(REG_ID, 32'hffff_ffff, ID_VALUE, "register_id");
    reg_read(REG_CAPABILITY, value);
    mt_entries = {25'd0, value[6:0]};
    check(mt_entries >= 16 && mt_entries <= 64, "capability_range", $sformatf("CAPABILITY gives %0d miss-table entries", mt_entries));
    u_agent.entries_limit = mt_entries;
  endtask

  task automatic run_workload();
    logic [15:0] context_id;
    logic [44:0] pages[2][$];
    int unsigned start_count;
    int unsigned start_misses;
    realtime start_time;
    int unsigned count;
    context_id = 16'h0102;
    u_agent.round_trip = 200ns;
    make_hot_set(context_id, 45'h4000, 64, pages);
    warm(context_id, pages);

    feeding = 1'b1;
    fork
      feed_hot(context_id, pages, 0);
    join_none
    core_cycles(300);

    start_count = u_scoreboard.delivered_total;
    start_misses = u_agent.misses;
    start_time = $realtime;
    core_cycles(5000);
    count = u_scoreboard.delivered_total - start_count;
    $display("FIGURE translations_per_kcycle %0d", count / 5);
    $display("FIGURE workload_window_start_ns %0d", int'(start_time / 1ns));
    $display("FIGURE workload_window_end_ns %0d", int'($realtime / 1ns));
    check(u_agent.misses == start_misses, "workload_all_hits", $sformatf("%0d MISS messages in the hit window", u_agent.misses - start_misses));

    feeding = 1'b0;
    wait_idle("no_loss", 5000);
    exercised = '{"workload_all_hits", "translated_mapping", "page_order"};
  endtask

  task automatic run_latency();
    logic [255:0] cases[48];
    int unsigned pair_latency;
    $readmemh("tests/cases/latency.hex", cases);
    u_agent.round_trip = 150ns;

    // warm-up misses, one at a time
    for (int i = 0; i < 16; i++) begin
      send_case(cases[i]);
      wait_idle("no_loss", 4000);
    end

    // single hits on either lane
    u_scoreboard.measure_latency = 1'b1;
    for (int i = 16; i < 32; i++) begin
      send_case(cases[i]);
      wait_idle("no_loss", 200);
      core_cycles(10);
    end

    // pairs in different banks in the same cycle
    for (int i = 32; i < 48; i += 2) begin
      send_case(cases[i]);
      send_case(cases[i + 1]);
      wait_idle("no_loss", 200);
      core_cycles(10);
    end
    u_scoreboard.measure_latency = 1'b0;

    check(u_scoreboard.latency_samples == 32, "latency_samples", $sformatf("%0d hits measured", u_scoreboard.latency_samples));
    $display("FIGURE hit_latency_cycles %0d", u_scoreboard.max_latency);
    exercised = '{"python_reference", "page_table_agrees"};
  endtask

  function automatic void send_case(logic [255:0] line);
    logic [127:0] request;
    request = line[127:0];
    u_scoreboard.expect_reference(request, line[255:128]);
    if (request[127]) begin
      u_req1.push(request);
    end
    else begin
      u_req0.push(request);
    end
  endfunction

  task automatic run_missrate();
    logic [15:0] context_id;
    logic [31:0] status;
    int unsigned start_misses;
    int unsigned count;
    realtime start_time;
    real rate;
    context_id = 16'h0204;
    u_agent.round_trip = 1000ns;
    feeding = 1'b1;
    fork
      begin
        while (feeding) begin
          for (int lane = 0; lane < 2; lane++) begin
            if ((lane == 0 ? u_req0.queued() : u_req1.queued()) < 4) begin
              void'(send(lane, context_id, fresh_page(context_id, lane)));
            end
          end
          @(posedge clk_core);
        end
      end
    join_none

    // misses leave in bursts of one table, so the rate is timed over whole tables from one MISS to a later one
    #(3us);
    reg_read(REG_STATUS, status);
    check({25'd0, status[22:16]} <= mt_entries && status[22:16] != 0, "occupancy_within_capability",
          $sformatf("occupancy %0d with %0d entries under a full miss load", status[22:16], mt_entries));
    start_misses = u_agent.misses + 1;
    while (u_agent.misses < start_misses) begin
      @(posedge clk_core);
    end
    start_time = $realtime;
    count = 10 * mt_entries;
    while (u_agent.misses < start_misses + count) begin
      @(posedge clk_core);
    end
    rate = count / (($realtime - start_time) / 1us);
    $display("FIGURE misses_per_us %0.1f", rate);
    $display("FIGURE miss_table_entries %0d", mt_entries);

    feeding = 1'b0;
    wait_idle("no_loss", 20000);
    exercised = '{"occupancy_within_capability", "miss_entry_in_range"};
  endtask

  task automatic run_idle();
    logic [15:0] context_id;
    logic [44:0] pages[2][$];
    realtime start_time;
    int unsigned busy;
    context_id = 16'h0306;
    u_agent.round_trip = 150ns;
    make_hot_set(context_id, 45'h7000, 8, pages);
    warm(context_id, pages);
    for (int lane = 0; lane < 2; lane++) begin
      foreach (pages[lane][i]) begin
        void'(send(lane, context_id, pages[lane][i]));
      end
    end
    wait_idle("no_loss", 2000);
    while (u_agent.pending_answers() != 0) begin
      core_cycles(10);
    end
    reg_expect(REG_STATUS, 32'h00ff_0000, 32'h0, "idle_nothing_outstanding");
    core_cycles(200);

    start_time = $realtime;
    start_activity_window();
    busy = 0;
    repeat (3000) begin
      @(posedge clk_core);
      if (xlate0_valid || xlate1_valid || fab_tx_valid) begin
        busy++;
      end
    end
    activity_counting = 1'b0;
    check(busy == 0, "idle_quiet", $sformatf("%0d busy cycles in the idle window", busy));
    $display("FIGURE idle_window_start_ns %0d", int'(start_time / 1ns));
    $display("FIGURE idle_window_end_ns %0d", int'($realtime / 1ns));
    exercised = '{"idle_quiet", "idle_nothing_outstanding"};
    check_idle_clocks();
  endtask

  // The probes of clock_probes.sv enrol the gate cells. Sign-off builds the bench without
  // them, because its design check allows no bench to reach inside the design, and its
  // gate-level netlist has no cells to bind to, so there the gates are not checked.
  function automatic bit check_regional_gates(string name, string window);
    string regions[5] = '{"u_gate_bank0", "u_gate_bank1", "u_gate_mt", "u_gate_pend", "u_gate_replay"};
    int found;
    if (gate_names.size() == 0) begin
      $display("NOTE %s: no clock gate probe in this build, so the regional gates are not checked", name);
      return 1'b0;
    end
    foreach (regions[r]) begin
      found = 0;
      foreach (gate_names[g]) begin
        if (text_has(gate_names[g], {".dut.u_clock_control.", regions[r], "."})) begin
          found++;
          $display("FIGURE %s_edges_%s %0d", window, regions[r].substr(7, regions[r].len() - 1), gate_edges[g]);
          check(gate_edges[g] == 0, name, $sformatf("regional gate %s passed %0d clock edges in the %s window", regions[r], gate_edges[g], window));
        end
      end
      check(found == 1, "idle_gates_found", $sformatf("%0d probes on the regional gate %s", found, regions[r]));
    end
    exercised.push_back(name);
    return 1'b1;
  endfunction

  function automatic void check_idle_clocks();
    int unsigned open_gates;
    real share;
    if (check_regional_gates("idle_gates_closed", "idle")) begin
      open_gates = 0;
      foreach (gate_edges[g]) begin
        if (gate_edges[g] != 0) begin
          open_gates++;
        end
      end
      $display("FIGURE idle_open_gate_cells %0d", open_gates);
    $display("FIGURE idle_gate_cells %0d", gate_names.size());
    end

    // register share, where the design is made of flip-flop cells
    if (registers_seen == 0) begin
      $display("NOTE idle_register_share: no flip-flop probe in this build, so the share is taken on the routed netlist");
      return;
    end
    share = 100.0 * registers_clocked / registers_seen;
    $display("FIGURE idle_registers_clocked %0d", registers_clocked);
    $display("FIGURE idle_registers %0d", registers_seen);
    $display("FIGURE idle_registers_clocked_percent %0.2f", share);
    check(share < 10.0, "idle_register_share", $sformatf("%0.2f%% of the registers clocked in the idle window", share));
    exercised.push_back("idle_register_share");
  endfunction

  task automatic run_merge();
    logic [15:0] context_id;
    logic [44:0] first[4];
    logic [44:0] second[4];
    logic [44:0] page_a;
    logic [44:0] page_b;
    logic [31:0] status;
    longint unsigned start;
    int unsigned base;
    int unsigned zero_seen;
    context_id = 16'h0410;
    u_agent.round_trip = 300ns;

    // consecutive misses to one page on one lane merge
    for (int round = 0; round < 4; round++) begin
      first[round] = fresh_page(context_id, round % 2);
      for (int i = 0; i < 6; i++) begin
        void'(send(round % 2, context_id, first[round]));
      end
    end
    wait_idle("no_loss", 6000);
    for (int round = 0; round < 4; round++) begin
      check(misses_of(context_id, first[round]) == 1, "same_page_merge",
            $sformatf("page %011h sent %0d MISS messages for six consecutive requests", first[round], misses_of(context_id, first[round])));
    end

    // two merges in every cycle, one per bank
    for (int round = 0; round < 4; round++) begin
      first[round] = fresh_page(context_id, 0);
      second[round] = fresh_page(context_id, 1);
      for (int i = 0; i < 8; i++) begin
        void'(send(0, context_id, first[round]));
        void'(send(1, context_id, second[round]));
      end
    end
    wait_idle("no_loss", 6000);
    for (int round = 0; round < 4; round++) begin
      check(misses_of(context_id, first[round]) == 1 && misses_of(context_id, second[round]) == 1, "two_parks_one_cycle",
            $sformatf("pages %011h and %011h sent %0d and %0d MISS messages", first[round], second[round],
                      misses_of(context_id, first[round]), misses_of(context_id, second[round])));
    end

    // park and replay rates, one lane alone and then both lanes, against one park and one replay per cycle
    u_agent.round_trip = 600ns;
    for (int lanes = 1; lanes <= 2; lanes++) begin
      longint unsigned total;
      page_a = fresh_page(context_id, 0);
      page_b = fresh_page(context_id, 1);
      total = 200 * lanes;
      base = u_req0.accepted + u_req1.accepted;
      for (int i = 0; i < 200; i++) begin
        void'(send(0, context_id, page_a));
        if (lanes == 2) begin
          void'(send(1, context_id, page_b));
        end
      end
      while (u_req0.accepted + u_req1.accepted == base) begin
        @(posedge clk_core);
      end
      start = u_scoreboard.cycle;
      while (u_req0.accepted + u_req1.accepted < base + 32'(total)) begin
        @(posedge clk_core);
      end
      check(u_scoreboard.cycle - start <= total + total / 10, "park_rate",
            $sformatf("%0d parks on %0d lanes took %0d cycles", total, lanes, u_scoreboard.cycle - start));
      base = u_scoreboard.delivered_total;
      while (u_scoreboard.delivered_total == base) begin
        @(posedge clk_core);
      end
      start = u_scoreboard.cycle;
      while (u_scoreboard.delivered_total < base + 32'(total) && u_scoreboard.cycle - start < 4000) begin
        @(posedge clk_core);
      end
      check(u_scoreboard.cycle - start <= total + total / 10, "replay_rate",
            $sformatf("%0d replays on %0d ports took %0d cycles", total, lanes, u_scoreboard.cycle - start));
      wait_idle("no_loss", 4000);
    end

    // a page streamed at one request per cycle must free its entry and turn to hits
    u_agent.round_trip = 300ns;
    page_a = fresh_page(context_id, 0);
    for (int i = 0; i < 2400; i++) begin
      void'(send(0, context_id, page_a));
    end
    core_cycles(1200);
    zero_seen = 0;
    while (u_req0.queued() > 200) begin
      reg_read(REG_STATUS, status);
      if (status[22:16] == 0) begin
        zero_seen++;
      end
    end
    check(zero_seen != 0, "streamed_page_frees_entry", "the entry of a streamed page never returned to FREE");
    wait_idle("no_loss", 4000);

    // both lanes streaming one page contend for its bank
    page_b = fresh_page(context_id, 1);
    for (int i = 0; i < 600; i++) begin
      void'(send(0, context_id, page_b));
      void'(send(1, context_id, page_b));
    end
    wait_idle("no_loss", 6000);

    reused_key_cases(context_id);
    fill_lookup_race(16'h0414);
    drain_to_free(16'h0416);
    exercised = '{"same_page_merge", "two_parks_one_cycle", "park_rate", "replay_rate", "streamed_page_frees_entry", "reused_entry_key", "page_order"};
    exercised = {exercised, "fill_lookup_one_miss", "fill_lookup_status_ok", "error_drain_frees_entry", "fault_drain_writes_nothing",
                 "fill_behind_fill_one_miss", "fill_behind_fill_status_ok", "fill_behind_fill_frees_entry", "drain_entries_reused"};
  endtask

  // a request to P one cycle behind a request to Q that allocates the FREE entry still holding P's key
  task automatic reused_key_cases(logic [15:0] context_id);
    logic [15:0] held_context;
    int reached;
    reached = 0;
    held_context = 16'h0412;
    set_timeout(32'hfffff);

    for (int trial = 0; trial < 4; trial++) begin
      logic [44:0] page_p;
      logic [44:0] page_q;
      int entry_p;
      int held;
      int index;

      // in the last two trials every entry but two is held busy
      held = 0;
      if (trial >= 2) begin
        int unsigned misses_before;
        misses_before = u_agent.misses;
        u_agent.hold_answers = 1'b1;
        for (int i = 0; i < int'(mt_entries) - 2; i++) begin
          void'(send(i % 2, held_context, fresh_page(held_context, i % 2)));
        end
        held = mt_entries - 2;
        while (u_agent.misses < misses_before + held) begin
          @(posedge clk_core);
        end
        u_agent.hold_answers = 1'b0;
      end

      page_p = fresh_page(context_id, trial % 2);
      void'(send(0, context_id, page_p));
      while (u_scoreboard.pending() + queued() > held) begin
        @(posedge clk_core);
      end
      core_cycles(40);
      entry_p = {26'd0, u_agent.page_entry[page_key(context_id, page_p)]};
      index = u_agent.shootdown(SCOPE_PAGE, context_id, page_p);
      wait_acknowledged(index, 4000, "shootdown_acknowledged");

      page_q = fresh_page(context_id, (trial + 1) % 2);
      if (trial % 2 == 0) begin
        void'(send(0, context_id, page_q));
        void'(send(0, context_id, page_p));
      end
      else begin
        void'(send(0, context_id, page_q));
        while (u_req0.queued() != 0) begin
          @(posedge clk_core);
        end
        void'(send(1, context_id, page_p));
      end
      while (u_scoreboard.pending() + queued() > held) begin
        @(posedge clk_core);
      end
      if (u_agent.page_entry[page_key(context_id, page_q)] == entry_p[5:0]) begin
        reached++;
      end
      check(misses_of(context_id, page_p) == 2 && misses_of(context_id, page_q) == 1, "reused_entry_key",
            $sformatf("P sent %0d and Q %0d MISS messages, expected 2 and 1", misses_of(context_id, page_p), misses_of(context_id, page_q)));

      u_agent.release_due(1'b1);
      wait_idle("no_loss", 6000);
    end
    $display("NOTE reused_entry_key: Q took the entry that held P's key in %0d of 4 trials", reached);
    set_timeout(4096);
  endtask

  // a page asked for again while its fill is written

  // FILLs taken at the fabric port, and one hit a cycle on each lane whose queue is empty
  int unsigned fills_taken = 0;
  bit hits_flowing = 1'b0;
  bit fills_counted = 1'b0;

  task automatic count_fills();
    while (fills_counted) begin
      @(posedge clk_fab);
      if (fab_rx_valid && fab_rx_ready && fab_rx_data[MSG_OP_LSB +: 4] == OP_FILL) begin
        fills_taken++;
      end
    end
  endtask

  task automatic feed_hits(logic [15:0] context_id, logic [44:0] pages[$]);
    while (hits_flowing) begin
      if (u_req0.queued() == 0) begin
        void'(send(0, context_id, pages[$urandom_range(pages.size() - 1)]));
      end
      if (u_req1.queued() == 0) begin
        void'(send(1, context_id, pages[$urandom_range(pages.size() - 1)]));
      end
      @(posedge clk_core);
    end
  endtask

  function automatic logic [44:0] full_access_page(logic [15:0] context_id, int bank);
    logic [44:0] vpn;
    do begin
      vpn = fresh_page(context_id, bank);
    end while (page_perm(context_id, vpn, version_now(context_id, vpn)) != 2'b11);
    return vpn;
  endfunction

  // Page P misses with one request on lane 0 while hits of other pages flow on both lanes.
  // From the clk_core edge after its FILL is taken at the fabric port, 6 to 16 cycles pass,
  // and then three requests for P are offered on one lane, a cycle apart, each behind at
  // most one hit. Translated port 0 or 1 is held not ready from the FILL until four cycles
  // after the last of them, or neither is. Every page has both permissions, so every request
  // must leave OK, and P must send exactly one MISS.
  task automatic fill_lookup_race(logic [15:0] context_id);
    logic [44:0] hot[$];
    for (int i = 0; i < 16; i++) begin
      hot.push_back(full_access_page(context_id, i % 2));
      void'(send(i % 2, context_id, hot[i]));
    end
    wait_idle("no_loss", 4000);
    u_agent.round_trip = 100ns;
    fills_counted = 1'b1;
    fork
      count_fills();
    join_none

    for (int stall = 0; stall < 3; stall++) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int offset = 6; offset <= 16; offset++) begin
          logic [44:0] page;
          logic [31:0] misses_before;
          logic [31:0] misses_after;
          int unsigned errors_before;
          int unsigned fills_before;
          int unsigned waited;
          page = full_access_page(context_id, (offset + lane) % 2);
          reg_read(REG_MISS_COUNT, misses_before);
          errors_before = u_scoreboard.status_count[1] + u_scoreboard.status_count[2] + u_scoreboard.status_count[3];
          hits_flowing = 1'b1;
          fork
            feed_hits(context_id, hot);
          join_none
          core_cycles(10);

          fills_before = fills_taken;
          void'(send(0, context_id, page));
          waited = 0;
          while (fills_taken == fills_before && waited < 2000) begin
            @(posedge clk_core);
            waited++;
          end
          check(waited < 2000, "fill_lookup_one_miss", $sformatf("no FILL taken within 2000 cycles of the request for page %011h", page));
          if (stall == 1) begin
            u_sink0.mode = u_sink0.READY_LOW;
          end
          if (stall == 2) begin
            u_sink1.mode = u_sink1.READY_LOW;
          end
          core_cycles(offset);
          for (int k = 0; k < 3; k++) begin
            void'(send(lane, context_id, page));
            @(posedge clk_core);
          end
          core_cycles(4);
          u_sink0.mode = u_sink0.READY_ALWAYS;
          u_sink1.mode = u_sink1.READY_ALWAYS;
          core_cycles(20);
          hits_flowing = 1'b0;
          wait_idle("no_loss", 4000);
          core_cycles(10);

          reg_read(REG_MISS_COUNT, misses_after);
          check(misses_of(context_id, page) == 1 && misses_after - misses_before == 1, "fill_lookup_one_miss",
                $sformatf("page %011h asked for on lane %0d from %0d cycles after its FILL, port %s stalled: %0d MISS messages, MISS_COUNT up by %0d",
                          page, lane, offset, stall == 0 ? string'("neither") : $sformatf("%0d", stall - 1), misses_of(context_id, page), misses_after - misses_before));
          check(u_scoreboard.status_count[1] + u_scoreboard.status_count[2] + u_scoreboard.status_count[3] == errors_before, "fill_lookup_status_ok",
                $sformatf("requests around page %011h, asked for on lane %0d from %0d cycles after its FILL, left with a status other than OK", page, lane, offset));
        end
      end
    end
    fills_counted = 1'b0;
    u_agent.round_trip = 300ns;
  endtask

  // DRAIN to FREE

  function automatic int unsigned entries_in_use(logic [31:0] status);
    return {25'd0, status[22:16]};
  endfunction

  // The 24 requests of one page are more than the replay path and the output buffer of a
  // stalled port 0 hold, so the entry must stay in use until the port takes them and be
  // free after the last.
  task automatic error_drain(logic [15:0] context_id, string kind, output logic [44:0] vpn);
    logic [31:0] status;
    int unsigned in_use;
    int unsigned waited;
    vpn = fresh_page(context_id, 0);
    reg_read(REG_STATUS, status);
    in_use = entries_in_use(status);
    u_sink0.mode = u_sink0.READY_LOW;
    for (int i = 0; i < 24; i++) begin
      void'(send(0, context_id, vpn));
    end
    waited = 0;
    while (!xlate0_valid && waited < 8000) begin
      @(posedge clk_core);
      waited++;
    end
    check(xlate0_valid, "error_drain_frees_entry", $sformatf("%s page %011h: no replay within 8000 cycles", kind, vpn));
    core_cycles(20);
    reg_read(REG_STATUS, status);
    check(entries_in_use(status) == in_use + 1, "error_drain_frees_entry",
          $sformatf("%s page %011h: %0d entries in use while its replays were held, expected %0d", kind, vpn, entries_in_use(status), in_use + 1));
    u_sink0.mode = u_sink0.READY_ALWAYS;
    wait_idle("no_loss", 2000);
    core_cycles(10);
    reg_read(REG_STATUS, status);
    check(entries_in_use(status) == in_use, "error_drain_frees_entry",
          $sformatf("%s page %011h: %0d entries in use after its replays, expected %0d", kind, vpn, entries_in_use(status), in_use));
  endtask

  // Page A (lane 1, `listed` requests) and page B (lane 0, one request) miss, and their
  // FILLs are given `gap` clk_fab cycles apart. Close together, B's fill waits for A's to
  // be written and B's replay waits for A's list. Lane 1 asks for B `ask` clk_core edges
  // after B's FILL is taken, when B's entry is already in DRAIN, and lane 0 an edge later.
  // A lane that meets the entry in DRAIN holds its later lookups until the entry is free,
  // so only its first lookup of B can cross the free.
  task automatic fill_behind_fill(logic [15:0] context_id, int unsigned listed, int unsigned gap, int unsigned ask);
    logic [44:0] page_a;
    logic [44:0] page_b;
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    logic [31:0] status;
    string trial;
    int unsigned errors_before;
    int unsigned start_misses;
    int unsigned fills;
    int unsigned idle;
    int unsigned waited;
    page_a = full_access_page(context_id, 1);
    page_b = full_access_page(context_id, 0);
    trial = $sformatf("page %011h, FILL %0d clk_fab cycles behind one for %0d requests, asked for from %0d cycles after it", page_b, gap, listed, ask);
    reg_read(REG_MISS_COUNT, misses_before);
    errors_before = u_scoreboard.status_count[1] + u_scoreboard.status_count[2] + u_scoreboard.status_count[3];

    // both MISSes out, their FILLs held
    u_agent.hold_answers = 1'b1;
    start_misses = u_agent.misses;
    for (int i = 0; i < int'(listed); i++) begin
      void'(send(1, context_id, page_a));
    end
    while (u_agent.misses == start_misses) begin
      @(posedge clk_core);
    end
    void'(send(0, context_id, page_b));
    while (u_agent.misses == start_misses + 1) begin
      @(posedge clk_core);
    end
    u_agent.hold_answers = 1'b0;

    // A's FILL alone, then B's after the gap
    // rx_hold changes on falling clk_fab edges, so that the agent never samples it in the
    // cycle that it changes
    if (gap != 0) begin
      u_agent.rx_hold = 1'b1;
    end
    u_agent.release_due(1'b1);
    if (gap != 0) begin
      @(negedge clk_fab);
      u_agent.rx_hold = 1'b0;
      @(negedge clk_fab);
      u_agent.rx_hold = 1'b1;
    end
    fills = 0;
    idle = 0;
    waited = 0;
    while (fills < 2 && waited < 400) begin
      @(posedge clk_fab);
      if (fab_rx_valid && fab_rx_ready && fab_rx_data[MSG_OP_LSB +: 4] == OP_FILL) begin
        fills++;
      end
      if (fills == 1 && u_agent.rx_hold) begin
        if (idle == gap - 1) begin
          @(negedge clk_fab);
          u_agent.rx_hold = 1'b0;
        end
        idle++;
      end
      waited++;
    end
    u_agent.rx_hold = 1'b0;
    check(fills == 2, "fill_behind_fill_one_miss", $sformatf("%s: %0d of two FILLs taken within 400 clk_fab cycles", trial, fills));

    core_cycles(ask);
    void'(send(1, context_id, page_b));
    @(posedge clk_core);
    void'(send(0, context_id, page_b));
    wait_idle("no_loss", 4000);
    core_cycles(10);

    reg_read(REG_MISS_COUNT, misses_after);
    check(misses_of(context_id, page_b) == 1 && misses_after - misses_before == 2, "fill_behind_fill_one_miss",
          $sformatf("%s: %0d MISS messages for it, MISS_COUNT up by %0d for two pages", trial, misses_of(context_id, page_b), misses_after - misses_before));
    check(u_scoreboard.status_count[1] + u_scoreboard.status_count[2] + u_scoreboard.status_count[3] == errors_before, "fill_behind_fill_status_ok",
          $sformatf("%s: a request left with a status other than OK", trial));
    reg_read(REG_STATUS, status);
    check(entries_in_use(status) == 0, "fill_behind_fill_frees_entry", $sformatf("%s: %0d entries in use once idle", trial, entries_in_use(status)));
  endtask

  // every entry holds a MISS at once, so none was lost
  task automatic whole_table_in_use(logic [15:0] context_id);
    logic [63:0] used;
    int unsigned start_misses;
    int unsigned waited;
    used = '0;
    u_agent.hold_answers = 1'b1;
    start_misses = u_agent.misses;
    for (int i = 0; i < int'(mt_entries); i++) begin
      void'(send(i % 2, context_id, fresh_page(context_id, i % 2)));
    end
    waited = 0;
    while (u_agent.misses < start_misses + mt_entries && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    for (int i = int'(start_misses); i < int'(u_agent.misses); i++) begin
      used[u_agent.miss_log[i].entry] = 1'b1;
    end
    check($countones(used) == int'(mt_entries), "drain_entries_reused",
          $sformatf("%0d of %0d entries sent a MISS with the table full", $countones(used), mt_entries));
    u_agent.hold_answers = 1'b0;
    u_agent.release_due(1'b1);
    wait_idle("no_loss", 6000);
  endtask

  task automatic drain_to_free(logic [15:0] context_id);
    logic [15:0] fault_context;
    logic [44:0] vpn;
    int unsigned settings[5][2] = '{'{1, 8}, '{1, 0}, '{2, 0}, '{3, 0}, '{4, 0}};
    fault_context = {CLASS_FAULT, context_id[11:0]};

    // fault and retry-limit completions write nothing and free at the last replay
    error_drain(fault_context, "fault", vpn);
    void'(send(0, fault_context, vpn));
    wait_idle("no_loss", 4000);
    check(misses_of(fault_context, vpn) == 2, "fault_drain_writes_nothing",
          $sformatf("fault page %011h sent %0d MISS messages for two misses", vpn, misses_of(fault_context, vpn)));
    set_retry(1, 16);
    error_drain({CLASS_NACK, context_id[11:0]}, "retry-limit", vpn);
    set_retry(4, 32);

    // B's last replay from the cycle of its fill's write to four cycles later, each with
    // the lookups of B swept from before that write to after the free
    foreach (settings[s]) begin
      for (int ask = 6; ask <= 24; ask += 2) begin
        fill_behind_fill(context_id, settings[s][0], settings[s][1], ask);
      end
    end

    whole_table_in_use(context_id);
  endtask

  // MISS messages taken at the fabric port ahead of a SHOOTDOWN_ACK, from log index start on
  function automatic int misses_before_ack(int start, int index);
    int count;
    count = 0;
    for (int i = start; i < u_agent.miss_log.size(); i++) begin
      if (u_agent.miss_log[i].time_taken < shootdowns[index].ack_time) begin
        count++;
      end
    end
    return count;
  endfunction

  // With fab_tx_ready low, distinct-page misses and then a SHOOTDOWN of a page never asked
  // for. Its SHOOTDOWN_ACK leaves right after the MISS that the fabric engine held, so the
  // MISS messages ahead of it, less that one, are what the transmit FIFO holds.
  task automatic transmit_fifo_depth(logic [15:0] context_id, output int depth);
    int start;
    int index;
    set_timeout(20'hfffff);
    u_agent.tx_hold = 1'b1;
    start = u_agent.miss_log.size();
    for (int i = 0; i < mt_entries - 2; i++) begin
      void'(send(i % 2, context_id, fresh_page(context_id, i % 2)));
    end
    core_cycles(400);
    index = u_agent.shootdown(SCOPE_PAGE, context_id, fresh_page(context_id, 0));
    core_cycles(200);
    u_agent.tx_hold = 1'b0;
    wait_acknowledged(index, 3000, "shootdown_acknowledged");
    wait_idle("no_loss", 8000);
    depth = misses_before_ack(start, index) - 1;
    $display("NOTE transmit FIFO: %0d MISS messages fill it", depth);
  endtask

  // The FIFO is filled with MISS messages written under the largest TIMEOUT. TIMEOUT is then
  // lowered to 400, so that only the MISS held behind them can carry the short deadline, and
  // the port stays held for 1,200 cycles. A SHOOTDOWN sent while the MISS is held marks its
  // place, because the SHOOTDOWN_ACK follows it, and with recall it names the held page.
  task automatic held_miss_trial(logic [15:0] context_id, int depth, int unsigned limit, bit recall);
    string name;
    logic [44:0] target;
    logic [31:0] timeouts;
    logic [31:0] value;
    int unsigned limited;
    int start;
    int index;
    int ahead;
    bit reached;
    name = recall ? "shootdown_skips_held_miss" : "miss_held_by_full_fifo";
    set_timeout(20'hfffff);
    set_retry(limit, 16);
    reg_read(REG_TIMEOUT_COUNT, timeouts);
    limited = u_scoreboard.status_count[XL_RETRY_LIMIT];
    u_agent.tx_hold = 1'b1;
    start = u_agent.miss_log.size();
    for (int i = 0; i < depth; i++) begin
      void'(send(i % 2, context_id, fresh_page(context_id, i % 2)));
    end
    core_cycles(400);
    set_timeout(400);
    target = fresh_page(context_id, 0);
    void'(send(0, context_id, target));
    void'(send(0, context_id, target));
    core_cycles(60);

    index = u_agent.shootdown(SCOPE_PAGE, context_id, recall ? target : fresh_page(context_id, 1));
    core_cycles(1200);
    u_agent.tx_hold = 1'b0;
    wait_acknowledged(index, 3000, "shootdown_acknowledged");
    wait_idle("no_loss", 8000);

    reg_read(REG_TIMEOUT_COUNT, value);
    ahead = misses_before_ack(start, index);
    reached = ahead == depth + 1 && u_agent.miss_log.size() > start + depth && u_agent.miss_log[start + depth].key == page_key(context_id, target);
    check(reached && value == timeouts && u_scoreboard.status_count[XL_RETRY_LIMIT] == limited && misses_of(context_id, target) == 1, name,
          $sformatf("limit %0d%s: %0d MISS messages ahead of the SHOOTDOWN_ACK for a FIFO of %0d (the held page %s), held page sent %0d, TIMEOUT_COUNT +%0d, %0d requests with RETRY_LIMIT",
                    limit, recall ? string'(", its page shot down") : string'(""), ahead, depth, reached ? string'("last") : string'("not last"),
                    misses_of(context_id, target), value - timeouts, u_scoreboard.status_count[XL_RETRY_LIMIT] - limited));
  endtask

  task automatic full_fifo_cases(logic [15:0] context_id);
    int depth;
    u_agent.round_trip = 100ns;
    transmit_fifo_depth(context_id, depth);
    if (depth < 1 || depth >= mt_entries - 3) begin
      fail("miss_held_by_full_fifo", $sformatf("%0d misses did not fill the transmit FIFO", mt_entries - 2));
    end
    else begin
      held_miss_trial(context_id, depth, 0, 1'b0);
      held_miss_trial(context_id, depth, 2, 1'b0);
      held_miss_trial(context_id, depth, 0, 1'b1);
    end
    set_timeout(4096);
    set_retry(4, 32);
  endtask

  task automatic run_backpressure();
    logic [15:0] context_id;
    logic [44:0] pages[2][$];
    logic [44:0] page_l;
    logic [31:0] timeouts_before;
    logic [31:0] timeouts_after;
    logic [44:0] missed[8];
    int index;
    context_id = 16'h0500;
    u_agent.round_trip = 200ns;
    make_hot_set(context_id, 45'h9000, 32, pages);
    warm(context_id, pages);

    // random and patterned ready on the translated ports
    u_sink0.mode = u_sink0.READY_RANDOM;
    u_sink0.ready_percent = 50;
    u_sink1.mode = u_sink1.READY_PATTERN;
    u_sink1.pattern_period = 4;
    u_sink1.pattern_low = 3;
    feeding = 1'b1;
    fork
      feed_hot(context_id, pages, 25);
    join_none
    core_cycles(3000);

    // long stalls on one port while both lanes keep going
    u_sink0.mode = u_sink0.READY_LOW;
    u_sink1.mode = u_sink1.READY_ALWAYS;
    core_cycles(400);
    u_sink0.mode = u_sink0.READY_ALWAYS;
    u_sink1.mode = u_sink1.READY_LOW;
    core_cycles(400);
    u_sink1.mode = u_sink1.READY_ALWAYS;
    feeding = 1'b0;
    wait_idle("no_loss", 6000);

    // a list longer than the pending store behind a stalled port
    u_sink0.mode = u_sink0.READY_LOW;
    page_l = fresh_page(context_id, 0);
    for (int i = 0; i < 600; i++) begin
      void'(send(0, context_id, page_l));
      if (i % 4 == 0) begin
        void'(send(1, context_id, pages[1][i % pages[1].size()]));
      end
    end
    core_cycles(2500);
    u_sink0.mode = u_sink0.READY_ALWAYS;
    wait_idle("full_list_completes", 8000);

    // hits fill the output buffer behind a stalled port, then a replay takes its last place
    u_agent.round_trip = 1us;
    for (int hits = 9; hits <= 12; hits += 3) begin
      u_sink0.mode = u_sink0.READY_LOW;
      page_l = fresh_page(context_id, 0);
      void'(send(0, context_id, page_l));
      for (int i = 0; i < hits; i++) begin
        void'(send(0, context_id, pages[0][i]));
      end
      core_cycles(2500);
      u_sink0.mode = u_sink0.READY_ALWAYS;
      wait_idle("output_buffer_full", 4000);
    end
    u_agent.round_trip = 200ns;

    // back-pressure on the fabric in both directions
    u_agent.tx_ready_percent = 20;
    u_agent.rx_valid_percent = 40;
    feeding = 1'b1;
    fork
      feed_hot(context_id, pages, 30);
    join_none
    core_cycles(2500);
    u_agent.tx_ready_percent = 100;
    u_agent.rx_valid_percent = 100;
    u_agent.tx_hold = 1'b1;
    core_cycles(1500);
    u_agent.tx_hold = 1'b0;
    feeding = 1'b0;
    wait_idle("no_loss", 8000);

    // a shootdown held by a stalled port holds the FILLs behind it, and no timer may run meanwhile
    set_timeout(400);
    reg_read(REG_TIMEOUT_COUNT, timeouts_before);
    u_agent.round_trip = 100ns;
    u_sink0.mode = u_sink0.READY_LOW;
    for (int i = 0; i < 4; i++) begin
      void'(send(0, context_id, pages[0][i]));
    end
    core_cycles(30);
    for (int i = 0; i < 8; i++) begin
      missed[i] = fresh_page(context_id, i % 2);
      void'(send(1, context_id, missed[i]));
    end
    core_cycles(30);
    index = u_agent.shootdown(SCOPE_PAGE, context_id, pages[1][5]);
    core_cycles(2000);
    u_sink0.mode = u_sink0.READY_ALWAYS;
    wait_idle("no_loss", 4000);
    wait_acknowledged(index, 4000, "shootdown_acknowledged");
    reg_read(REG_TIMEOUT_COUNT, timeouts_after);
    check(timeouts_after == timeouts_before, "timer_stops_with_rx_words", $sformatf("%0d timeouts while FILLs waited behind a shootdown", timeouts_after - timeouts_before));
    foreach (missed[i]) begin
      check(misses_of(context_id, missed[i]) == 1, "timer_stops_with_rx_words", $sformatf("page %011h sent %0d MISS messages", missed[i], misses_of(context_id, missed[i])));
    end
    set_timeout(4096);

    // MISS messages held by the fabric engine behind a full transmit FIFO
    full_fifo_cases(context_id);

    exercised = '{"full_list_completes", "output_buffer_full", "timer_stops_with_rx_words", "page_order"};
    exercised = {exercised, "miss_held_by_full_fifo", "shootdown_skips_held_miss"};
  endtask

  // a shootdown while the last replay of a page waits on a stalled port must not hang the lane
  task automatic last_replay_shootdown(logic [15:0] context_id);
    for (int trial = 0; trial < 4; trial++) begin
      logic [44:0] page_r;
      int parked;
      int index;
      int unsigned base;
      parked = trial < 2 ? 3 : 1;
      page_r = fresh_page(context_id, trial % 2);
      u_sink0.mode = u_sink0.READY_LOW;
      u_sink0.release_count = 0;
      base = u_scoreboard.delivered[0];
      for (int i = 0; i < parked; i++) begin
        void'(send(0, context_id, page_r));
      end
      while (!xlate0_valid) begin
        @(posedge clk_core);
      end
      for (int i = 1; i < parked; i++) begin
        u_sink0.release_count = 1;
        while (u_scoreboard.delivered[0] < base + i) begin
          @(posedge clk_core);
        end
      end
      while (!xlate0_valid) begin
        @(posedge clk_core);
      end
      index = u_agent.shootdown(trial % 2 == 0 ? SCOPE_PAGE : SCOPE_CONTEXT, context_id, page_r);
      core_cycles(300);
      u_sink0.mode = u_sink0.READY_ALWAYS;
      wait_acknowledged(index, 4000, "shootdown_acknowledged");
      for (int i = 0; i < 4; i++) begin
        void'(send(0, context_id, page_r));
        void'(send(1, context_id, page_r));
      end
      wait_idle("shootdown_last_replay", 4000);
    end
  endtask

  // tree pseudo-LRU in one set of bank 1, then a fill that must take an invalid way
  task automatic replacement_and_way_choice(logic [15:0] context_id);
    logic [44:0] set_pages[5];
    logic [44:0] full_pages[4];
    int index;

    // pages that share one set, and four of another set
    for (int k = 0; k < 5; k++) begin
      set_pages[k] = 45'h6_0001 ^ 45'(k << 9) ^ 45'(k << 17);
    end
    for (int k = 0; k < 4; k++) begin
      full_pages[k] = 45'h6_0003 ^ 45'((k + 1) << 9) ^ 45'((k + 1) << 17);
    end
    for (int k = 0; k < 4; k++) begin
      void'(send(1, context_id, set_pages[k]));
      wait_idle("no_loss", 4000);
      void'(send(1, context_id, full_pages[k]));
      wait_idle("no_loss", 4000);
    end

    // touch ways 1 to 3, so the fifth page replaces way 0
    for (int k = 1; k < 4; k++) begin
      void'(send(1, context_id, set_pages[k]));
      wait_idle("no_loss", 4000);
    end
    void'(send(1, context_id, set_pages[4]));
    wait_idle("no_loss", 4000);
    for (int k = 1; k < 4; k++) begin
      void'(send(1, context_id, set_pages[k]));
      wait_idle("no_loss", 4000);
    end
    void'(send(1, context_id, set_pages[0]));
    wait_idle("no_loss", 4000);
    check(misses_of(context_id, set_pages[0]) == 2 && misses_of(context_id, set_pages[1]) == 1 && misses_of(context_id, set_pages[2]) == 1
          && misses_of(context_id, set_pages[3]) == 1, "replacement_order",
          $sformatf("MISS messages %0d %0d %0d %0d for the four pages of a set after a fifth replaced the least recent",
                    misses_of(context_id, set_pages[0]), misses_of(context_id, set_pages[1]), misses_of(context_id, set_pages[2]), misses_of(context_id, set_pages[3])));

    // with ways 2 and 3 invalid and the replacement state at way 1, a new page takes way 2,
    // also with a hit in a full set between its lookup and its fill
    void'(send(1, context_id, set_pages[2]));
    wait_idle("no_loss", 4000);
    index = u_agent.shootdown(SCOPE_PAGE, context_id, set_pages[2]);
    wait_acknowledged(index, 3000, "shootdown_acknowledged");
    index = u_agent.shootdown(SCOPE_PAGE, context_id, set_pages[3]);
    wait_acknowledged(index, 3000, "shootdown_acknowledged");
    void'(send(1, context_id, set_pages[4]));
    core_cycles(40);
    void'(send(1, context_id, full_pages[0]));
    wait_idle("no_loss", 4000);
    void'(send(1, context_id, set_pages[0]));
    void'(send(1, context_id, set_pages[1]));
    wait_idle("no_loss", 4000);
    check(misses_of(context_id, set_pages[0]) == 2 && misses_of(context_id, set_pages[1]) == 1 && misses_of(context_id, full_pages[0]) == 1,
          "fill_takes_invalid_way", $sformatf("a fill with two ways invalid replaced a valid page: MISS messages %0d and %0d",
                                              misses_of(context_id, set_pages[0]) - 1, misses_of(context_id, set_pages[1])));
  endtask

  // a context shootdown sends the waiting MISS of its own context again, and of no other;
  // the two contexts differ in bit 0 alone and take turns over the entries
  task automatic context_scope_in_flight(logic [15:0] context_id);
    for (int round = 0; round < 2; round++) begin
      logic [15:0] target;
      logic [15:0] contexts[$];
      logic [44:0] pages[$];
      int unsigned resent;
      int unsigned wrong;
      int index;

      target = context_id ^ 16'(round);
      u_agent.hold_answers = 1'b1;
      for (int i = 0; i < int'(mt_entries) - 2; i++) begin
        int unsigned misses_before;
        contexts.push_back((i + round) % 2 == 0 ? context_id : context_id ^ 16'h0001);
        pages.push_back(fresh_page(contexts[i], i % 2));
        misses_before = u_agent.misses;
        void'(send(i % 2, contexts[i], pages[i]));
        while (u_agent.misses == misses_before) begin
          @(posedge clk_core);
        end
      end
      index = u_agent.shootdown(SCOPE_CONTEXT, target, '0);
      wait_acknowledged(index, 3000, "shootdown_acknowledged");
      core_cycles(300);

      resent = 0;
      wrong = 0;
      foreach (pages[i]) begin
        if (misses_of(contexts[i], pages[i]) != (contexts[i] == target ? 2 : 1)) begin
          wrong++;
        end
        if (contexts[i] == target) begin
          resent++;
        end
      end
      check(wrong == 0, "context_scope_in_flight",
            $sformatf("context %04h shot down over %0d of its misses in flight and %0d of context %04h: %0d pages sent the wrong number of MISS messages",
                      target, resent, pages.size() - resent, target ^ 16'h0001, wrong));
      u_agent.hold_answers = 1'b0;
      u_agent.release_due(1'b1);
      wait_idle("no_loss", 4000);
    end
  endtask

  // a page shootdown while a long list replays behind a stalled port: the entry goes back
  // to RETRY, and the rest of the list leaves once, after the new FILL; the list takes
  // each entry in turn, the lower ones held by misses whose answers wait
  task automatic long_replay_shootdown(logic [15:0] context_id);
    for (int held = 0; held < int'(mt_entries) - 1; held++) begin
      logic [44:0] page_r;
      int lane;
      int index;
      lane = held % 2;

      u_agent.hold_answers = 1'b1;
      for (int i = 0; i < held; i++) begin
        int unsigned misses_before;
        misses_before = u_agent.misses;
        void'(send(1 - lane, context_id, fresh_page(context_id, i % 2)));
        while (u_agent.misses == misses_before) begin
          @(posedge clk_core);
        end
      end
      u_agent.hold_answers = 1'b0;

      page_r = fresh_page(context_id, lane);
      if (lane == 0) begin
        u_sink0.mode = u_sink0.READY_LOW;
      end
      else begin
        u_sink1.mode = u_sink1.READY_LOW;
      end
      for (int i = 0; i < 24; i++) begin
        void'(send(lane, context_id, page_r));
      end
      while (!(lane == 0 ? xlate0_valid : xlate1_valid)) begin
        @(posedge clk_core);
      end
      core_cycles(40);
      index = u_agent.shootdown(SCOPE_PAGE, context_id, page_r);
      core_cycles(200);
      u_sink0.mode = u_sink0.READY_ALWAYS;
      u_sink1.mode = u_sink1.READY_ALWAYS;
      wait_acknowledged(index, 4000, "shootdown_acknowledged");
      u_agent.release_due(1'b1);
      wait_idle("shootdown_long_replay", 6000);
      check(misses_of(context_id, page_r) == 2, "shootdown_long_replay",
            $sformatf("page %011h sent %0d MISS messages for a list recalled by a shootdown", page_r, misses_of(context_id, page_r)));
    end
  endtask

  // scope 3 naming page P of context C, with a second page of C and two of context D, one
  // of them with P's vpn, all cached: every one of the four must miss afterwards
  task automatic scope_three_shootdown(logic [15:0] context_id);
    logic [15:0] contexts[4];
    logic [44:0] pages[4];
    logic [31:0] hits;
    logic [31:0] allocated;
    logic [31:0] value;
    int unsigned missed;
    int index;
    contexts = '{context_id, context_id, context_id + 16'd1, context_id + 16'd1};
    pages[0] = fresh_page(contexts[0], 0);
    pages[1] = fresh_page(contexts[1], 1);
    pages[2] = pages[0];
    pages[3] = fresh_page(contexts[3], 1);
    foreach (pages[i]) begin
      void'(send(i % 2, contexts[i], pages[i]));
    end
    wait_idle("no_loss", 4000);

    reg_read(REG_HIT_COUNT, hits);
    reg_read(REG_MISS_COUNT, allocated);
    index = u_agent.shootdown_naming(2'd3, contexts[0], pages[0]);
    wait_acknowledged(index, 4000, "shootdown_acknowledged");
    foreach (pages[i]) begin
      void'(send(i % 2, contexts[i], pages[i]));
    end
    wait_idle("no_loss", 4000);
    reg_read(REG_HIT_COUNT, value);
    hits = value - hits;
    reg_read(REG_MISS_COUNT, value);
    allocated = value - allocated;

    missed = 0;
    foreach (pages[i]) begin
      if (misses_of(contexts[i], pages[i]) == 2) begin
        missed++;
      end
    end
    check(missed == 4 && hits == 0 && allocated == 4, "scope_three_is_all",
          $sformatf("after a scope 3 shootdown naming %04h:%011h, %0d of 4 cached pages sent a new MISS (HIT_COUNT +%0d, MISS_COUNT +%0d)",
                    contexts[0], pages[0], missed, hits, allocated));
  endtask

  // 2 to 8 FILLs back to back, then a page shootdown of an unrelated page 0 to 4 idle
  // clk_fab cycles after the last one. Every filled page must then hit.
  task automatic fills_before_shootdown(logic [15:0] context_id);
    for (int count = 2; count <= 8; count++) begin
      for (int spacing = 0; spacing <= 4; spacing++) begin
        logic [44:0] pages[$];
        logic [31:0] hits;
        logic [31:0] value;
        int unsigned misses_before;
        int unsigned missed;
        int index;

        u_agent.hold_answers = 1'b1;
        misses_before = u_agent.misses;
        for (int i = 0; i < count; i++) begin
          pages.push_back(fresh_page(context_id, i % 2));
          void'(send(i % 2, context_id, pages[i]));
        end
        for (int waited = 0; waited < 2000 && u_agent.misses < misses_before + count; waited++) begin
          @(posedge clk_core);
        end
        u_agent.hold_answers = 1'b0;
        u_agent.shootdown_spacing = spacing;
        u_agent.release_due(1'b1);
        index = u_agent.shootdown(SCOPE_PAGE, context_id ^ 16'h0080, fresh_page(context_id ^ 16'h0080, 0));
        wait_acknowledged(index, 3000, "shootdown_acknowledged");
        u_agent.shootdown_spacing = 0;
        wait_idle("no_loss", 4000);

        reg_read(REG_HIT_COUNT, hits);
        foreach (pages[i]) begin
          void'(send(i % 2, context_id, pages[i]));
        end
        wait_idle("no_loss", 4000);
        reg_read(REG_HIT_COUNT, value);
        hits = value - hits;
        missed = 0;
        foreach (pages[i]) begin
          if (misses_of(context_id, pages[i]) != 1) begin
            missed++;
          end
        end
        check(missed == 0 && hits == count, "fill_before_shootdown_kept",
              $sformatf("%0d FILLs, then a page shootdown of another page %0d idle cycles later: %0d of the %0d pages missed again, HIT_COUNT +%0d",
                        count, spacing, missed, count, hits));
      end
    end
  endtask

  // one reset of either domain, each edge just after a clock edge
  task automatic pulse_reset(bit core);
    if (core) begin
      @(posedge clk_core);
      #(0.1ns);
      rst_core_n = 1'b0;
      fab_cycles(20);
      #(0.1ns);
      rst_core_n = 1'b1;
    end
    else begin
      @(posedge clk_fab);
      #(0.07ns);
      rst_fab_n = 1'b0;
      fab_cycles(10);
      #(0.07ns);
      rst_fab_n = 1'b1;
    end
  endtask

  // the agent holds the JOIN_ACK of the next reset until release_join_ack
  task automatic reset_holding_join_ack(bit core);
    int unsigned joins;
    joins = u_agent.joins;
    u_agent.hold_join_ack = 1'b1;
    pulse_reset(core);
    for (int waited = 0; waited < 4000 && u_agent.joins == joins; waited++) begin
      @(posedge clk_core);
    end
    check(u_agent.joins == joins + 1, "join_after_reset", $sformatf("%0d JOIN messages after one reset", u_agent.joins - joins));
  endtask

  // A miss taken after either reset waits for the JOIN_ACK. A SHOOTDOWN of each scope covering
  // its page is acknowledged before the JOIN_ACK, and the entry then sends one MISS.
  task automatic shootdown_before_join_ack(logic [15:0] context_id);
    for (int core = 1; core >= 0; core--) begin
      for (int scope = 0; scope < 3; scope++) begin
        logic [44:0] vpn;
        int unsigned accepted;
        int index;
        reset_holding_join_ack(core[0]);
        accepted = u_scoreboard.accepted[0] + u_scoreboard.accepted[1];
        vpn = fresh_page(context_id, scope % 2);
        void'(send(scope % 2, context_id, vpn));
        for (int waited = 0; waited < 1000 && u_scoreboard.accepted[0] + u_scoreboard.accepted[1] == accepted; waited++) begin
          @(posedge clk_core);
        end
        core_cycles(100);
        index = u_agent.shootdown(scope[1:0], context_id, vpn);
        wait_acknowledged(index, 3000, "shootdown_acknowledged");
        u_agent.release_join_ack();
        wait_join(4000);
        wait_idle("no_loss", 4000);
        check(misses_of(context_id, vpn) == 1, "shootdown_before_join_ack",
              $sformatf("%s reset, scope %0d shootdown before the JOIN_ACK: the page sent %0d MISS messages",
                        core != 0 ? string'("core") : string'("fabric"), scope, misses_of(context_id, vpn)));
      end
    end
  endtask

  task automatic run_shootdown();
    logic [15:0] context_a;
    logic [15:0] context_b;
    logic [44:0] pages_a[2][$];
    logic [44:0] pages_b[2][$];
    int index;
    int scope;
    context_a = 16'h0600;
    context_b = 16'h0703;
    u_agent.round_trip = 200ns;
    make_hot_set(context_a, 45'hA000, 8, pages_a);
    make_hot_set(context_b, 45'hB000, 4, pages_b);
    warm(context_a, pages_a);
    warm(context_b, pages_b);

    // while idle, each scope, then the pages again, of which only those in scope miss
    for (int s = 0; s < 3; s++) begin
      int unsigned misses_a;
      int unsigned misses_b;
      core_cycles(200);
      index = u_agent.shootdown(s[1:0], context_a, pages_a[0][3]);
      wait_acknowledged(index, 3000, "shootdown_acknowledged");
      if (s == 0) begin
        check(u_agent.shootdown_ack_latency.exists(index) && u_agent.shootdown_ack_latency[index] < 200 * core_half * 2,
              "page_shootdown_quick", "a page shootdown while idle took longer than 200 cycles to acknowledge");
      end
      misses_a = u_agent.misses;
      warm(context_a, pages_a);
      misses_a = u_agent.misses - misses_a;
      misses_b = u_agent.misses;
      warm(context_b, pages_b);
      misses_b = u_agent.misses - misses_b;
      if (s == 0) begin
        check(misses_a == 1 && misses_b == 0, "shootdown_scope_kept", $sformatf("page scope, then %0d and %0d MISS messages for the two hot sets", misses_a, misses_b));
      end
      if (s == 1) begin
        check(misses_a == 16 && misses_b == 0, "shootdown_scope_kept", $sformatf("context scope, then %0d and %0d MISS messages for the two hot sets", misses_a, misses_b));
      end
    end

    replacement_and_way_choice(context_a);
    context_scope_in_flight(context_b);

    // page scope during hits must stall lookups only briefly
    feeding = 1'b1;
    fork
      feed_hot(context_a, pages_a, 0);
    join_none
    core_cycles(200);
    for (int i = 0; i < 3; i++) begin
      u_scoreboard.longest_gap[0] = 0;
      u_scoreboard.longest_gap[1] = 0;
      u_scoreboard.gap_window = 1'b1;
      index = u_agent.shootdown(SCOPE_PAGE, context_a, pages_a[i % 2][i]);
      wait_acknowledged(index, 3000, "shootdown_acknowledged");
      core_cycles(20);
      u_scoreboard.gap_window = 1'b0;
      check(u_scoreboard.longest_gap[0] < 64 && u_scoreboard.longest_gap[1] < 64, "page_shootdown_short_stall",
            $sformatf("a page shootdown stalled the ports for %0d and %0d cycles", u_scoreboard.longest_gap[0], u_scoreboard.longest_gap[1]));
      core_cycles(200);
    end

    // the same with both ports taking words at random, so the ports hold words from before each shootdown
    u_sink0.mode = u_sink0.READY_RANDOM;
    u_sink0.ready_percent = 50;
    u_sink1.mode = u_sink1.READY_RANDOM;
    u_sink1.ready_percent = 50;
    core_cycles(200);
    for (int i = 0; i < 4; i++) begin
      index = u_agent.shootdown(SCOPE_PAGE, context_a, pages_a[i % 2][i + 3]);
      wait_acknowledged(index, 400, "shootdown_ack_under_backpressure");
      core_cycles(100);
    end
    u_sink0.mode = u_sink0.READY_ALWAYS;
    u_sink1.mode = u_sink1.READY_ALWAYS;
    feeding = 1'b0;
    wait_idle("no_loss", 4000);

    // every scope during mixed traffic, some back to back
    feeding = 1'b1;
    fork
      feed_hot(context_a, pages_a, 15);
    join_none
    for (int i = 0; i < 9; i++) begin
      core_cycles($urandom_range(500, 200));
      scope = i % 3;
      index = u_agent.shootdown(scope[1:0], i % 2 == 0 ? context_a : context_b, pages_a[i % 2][i]);
      if (i % 4 == 3) begin
        index = u_agent.shootdown(SCOPE_PAGE, context_a, pages_a[0][0]);
        index = u_agent.shootdown(SCOPE_CONTEXT, context_b, '0);
      end

      // scope 3 is taken as all
      if (i == 5) begin
        index = u_agent.shootdown(2'd3, '0, '0);
      end
    end
    core_cycles(500);
    feeding = 1'b0;
    wait_idle("no_loss", 6000);
    wait_all_acknowledged(6000);

    // six pages of one set force replacement of valid ways
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 6; k++) begin
        logic [44:0] vpn;
        vpn = 45'h4_0000 ^ 45'(k << 9) ^ 45'(k << 17);
        void'(send(k % 2, context_a, vpn));
        void'(send((k + 1) % 2, context_a, vpn));
      end
      if (round == 2) begin
        index = u_agent.shootdown(SCOPE_PAGE, context_a, 45'h4_0000 ^ 45'(3 << 9) ^ 45'(3 << 17));
      end
      wait_idle("set_conflict", 4000);
    end
    wait_all_acknowledged(4000);

    last_replay_shootdown(context_b);
    long_replay_shootdown(context_b);
    exercised = '{"shootdown_long_replay", "set_conflict", "shootdown_last_replay", "page_shootdown_quick", "page_shootdown_short_stall", "shootdown_respected", "shootdown_ack_order",
                  "shootdown_scope_kept", "replacement_order", "fill_takes_invalid_way", "context_scope_in_flight", "shootdown_ack_under_backpressure"};

    scope_three_shootdown(16'h0620);
    fills_before_shootdown(16'h0630);
    shootdown_before_join_ack(16'h0640);
    exercised = {exercised, "scope_three_is_all", "fill_before_shootdown_kept", "shootdown_before_join_ack"};
  endtask

  typedef realtime time_list_t[$];

  // times of the MISS messages of a page in the agent's log, from log index start on
  function automatic time_list_t miss_times(int start, logic [15:0] context_id, logic [44:0] vpn);
    time_list_t times;
    for (int i = start; i < u_agent.miss_log.size(); i++) begin
      if (u_agent.miss_log[i].key == page_key(context_id, vpn)) begin
        times.push_back(u_agent.miss_log[i].time_taken);
      end
    end
    return times;
  endfunction

  task automatic wait_misses(logic [15:0] context_id, logic [44:0] vpn, int unsigned count, int unsigned limit);
    for (int waited = 0; waited < limit && misses_of(context_id, vpn) < count; waited++) begin
      @(posedge clk_core);
    end
  endtask

  // A resend with a backoff of 0 must be written within 20 core cycles of the end of its
  // attempt. The two fabric cycles cover the crossing, whose delay can differ by one cycle
  // between two words.
  function automatic realtime resend_allowance(int unsigned cycles);
    return real'(cycles + 20) * core_half * 2 + 2 * fab_period;
  endfunction

  // Each MISS of one entry times out at a limit of 0 and is answered 1 to 15 MISSes of its
  // entry later by a FILL with its tag, which must be dropped. No tag may come back within 16
  // MISSes of the entry.
  task automatic late_fills_old_tags(logic [15:0] silent_context);
    logic [3:0] tags[$];
    logic [5:0] entry;
    logic [31:0] fills;
    logic [31:0] timeouts;
    logic [31:0] value;
    int start;
    int first;
    int reused;
    set_timeout(100);
    set_retry(0, 16);
    reg_read(REG_FILL_COUNT, fills);
    reg_read(REG_TIMEOUT_COUNT, timeouts);
    start = u_agent.miss_log.size();
    entry = '0;
    for (int i = 0; i <= 30; i++) begin
      void'(send(0, silent_context, fresh_page(silent_context, i % 2)));
      for (int waited = 0; waited < 2000 && u_agent.miss_log.size() <= start + i; waited++) begin
        @(posedge clk_core);
      end
      if (u_agent.miss_log.size() <= start + i) begin
        fail("attempt_tags_spaced", $sformatf("no MISS for the request of step %0d", i));
        break;
      end
      if (i == 0) begin
        entry = u_agent.miss_log[start].entry;
      end
      if (u_agent.miss_log[start + i].entry != entry) begin
        fail("attempt_tags_spaced", $sformatf("step %0d took entry %0d, not entry %0d, so the case cannot run", i, u_agent.miss_log[start + i].entry, entry));
        break;
      end
      tags.push_back(u_agent.miss_log[start + i].attempt);
      if (i == 15 || i == 30) begin
        for (int j = i - 15; j < i; j++) begin
          u_agent.send_word(fill_word(entry, tags[j], u_agent.epoch, 2'b00, POISON_PPN, 2'b11));
        end
      end
      wait_idle("no_loss", 2000);
    end

    first = -1;
    reused = -1;
    foreach (tags[j]) begin
      for (int k = j + 1; k < tags.size() && k < j + 16 && reused < 0; k++) begin
        if (tags[k] == tags[j]) begin
          first = j;
          reused = k;
        end
      end
    end
    check(tags.size() == 31 && reused < 0, "attempt_tags_spaced",
          reused < 0 ? $sformatf("%0d MISS messages of entry %0d", tags.size(), entry)
                     : $sformatf("entry %0d sent attempt %0d in MISS %0d and again in MISS %0d", entry, tags[first], first, reused));
    reg_read(REG_FILL_COUNT, value);
    fills = value - fills;
    reg_read(REG_TIMEOUT_COUNT, value);
    timeouts = value - timeouts;
    check(fills == 0 && timeouts == tags.size(), "late_fill_dropped",
          $sformatf("30 FILLs with old tags of entry %0d: FILL_COUNT +%0d, TIMEOUT_COUNT +%0d for %0d MISS messages", entry, fills, timeouts, tags.size()));
  endtask

  // The limit is lowered below the count while a MISS is outstanding, every attempt being
  // NACKed. The miss must end at the latest at the NACK of the first MISS sent after the write.
  task automatic lowered_retry_limit(logic [15:0] nack_context);
    int unsigned limits[6] = '{2, 2, 3, 3, 6, 6};
    int unsigned nacked[6] = '{1, 1, 2, 2, 2, 1};
    int unsigned lowered[6] = '{0, 1, 0, 1, 1, 0};
    set_timeout(4096);
    foreach (limits[c]) begin
      logic [44:0] vpn;
      int unsigned sent;
      set_retry(limits[c], 16);
      vpn = fresh_page(nack_context, c % 2);
      void'(send(c % 2, nack_context, vpn));
      wait_misses(nack_context, vpn, nacked[c] + 1, 4000);
      set_retry(lowered[c], 16);
      sent = misses_of(nack_context, vpn);
      wait_idle("no_loss", 8000);
      check(sent == nacked[c] + 1 && misses_of(nack_context, vpn) <= sent + 1, "retry_limit_lowered",
            $sformatf("limit %0d lowered to %0d with MISS %0d outstanding: %0d MISS messages in all", limits[c], lowered[c], sent, misses_of(nack_context, vpn)));
    end
  endtask

  // A JOIN_ACK 2,000 cycles late after either reset, with a miss taken in that time, a timeout
  // of 300 and a limit of 0. The timer starts when the MISS is written, after the JOIN_ACK, so
  // the one MISS is answered and the request leaves with its FILL.
  task automatic late_join_ack(logic [15:0] context_id);
    for (int core = 1; core >= 0; core--) begin
      logic [44:0] vpn;
      int unsigned limited;
      reset_holding_join_ack(core[0]);
      fab_cycles(20);
      set_timeout(300);
      set_retry(0, 16);
      limited = u_scoreboard.status_count[XL_RETRY_LIMIT];
      vpn = fresh_page(context_id, core);
      void'(send(core, context_id, vpn));
      core_cycles(2000);
      u_agent.release_join_ack();
      wait_join(4000);
      wait_idle("no_loss", 4000);
      check(misses_of(context_id, vpn) == 1 && u_scoreboard.status_count[XL_RETRY_LIMIT] == limited, "late_join_ack_timer",
            $sformatf("%s reset, JOIN_ACK 2000 cycles late: %0d MISS messages, %0d requests left with RETRY_LIMIT",
                      core != 0 ? string'("core") : string'("fabric"), misses_of(context_id, vpn), u_scoreboard.status_count[XL_RETRY_LIMIT] - limited));
    end
  endtask

  // With a backoff of 0 the MISS is sent again at once: after a shootdown of each scope, with
  // the first MISS after the JOIN_ACK of a fabric reset, and after each timeout, at TIMEOUT 20,
  // 100 and 700 and at TIMEOUT 0, which is taken as 1.
  task automatic zero_deadlines(logic [15:0] context_id, logic [15:0] silent_context);
    int unsigned timeouts[4] = '{20, 100, 700, 0};
    logic [44:0] vpn;
    logic [44:0] joining_vpn;
    time_list_t times;
    time_list_t joining_times;
    int start;
    int index;

    set_timeout(4096);
    set_retry(4, 0);
    u_agent.hold_answers = 1'b1;
    for (int scope = 0; scope < 3; scope++) begin
      start = u_agent.miss_log.size();
      vpn = fresh_page(context_id, scope % 2);
      void'(send(scope % 2, context_id, vpn));
      wait_misses(context_id, vpn, 1, 2000);
      index = u_agent.shootdown(scope[1:0], context_id, vpn);
      wait_acknowledged(index, 2000, "shootdown_acknowledged");
      wait_misses(context_id, vpn, 2, 3000);
      times = miss_times(start, context_id, vpn);
      check(times.size() == 2 && times[1] <= shootdowns[index].ack_time + resend_allowance(0), "zero_backoff_resend",
            $sformatf("backoff 0, scope %0d shootdown acknowledged at %0.1f ns: %0d MISS messages, the last at %0.1f ns",
                      scope, shootdowns[index].ack_time / 1ns, times.size(), times.size() != 0 ? times[times.size() - 1] / 1ns : 0.0));
      if (times.size() == 2) begin
        u_agent.release_due(1'b1);
        wait_idle("no_loss", 4000);
      end
    end

    // a fabric reset in WAIT, and a miss taken before the JOIN_ACK as the reference
    start = u_agent.miss_log.size();
    vpn = fresh_page(context_id, 0);
    void'(send(0, context_id, vpn));
    wait_misses(context_id, vpn, 1, 2000);
    reset_holding_join_ack(1'b0);
    joining_vpn = fresh_page(context_id, 1);
    void'(send(1, context_id, joining_vpn));
    core_cycles(300);
    u_agent.release_join_ack();
    wait_join(4000);
    wait_misses(context_id, vpn, 2, 3000);
    wait_misses(context_id, joining_vpn, 1, 3000);
    times = miss_times(start, context_id, vpn);
    joining_times = miss_times(start, context_id, joining_vpn);
    check(times.size() == 2 && joining_times.size() == 1 && times[1] <= joining_times[0] + resend_allowance(0), "zero_backoff_resend",
          $sformatf("backoff 0, fabric reset in WAIT: %0d MISS messages, the last at %0.1f ns, and the first MISS after the JOIN_ACK at %0.1f ns",
                    times.size(), times.size() != 0 ? times[times.size() - 1] / 1ns : 0.0, joining_times.size() != 0 ? joining_times[0] / 1ns : 0.0));
    if (times.size() == 2) begin
      u_agent.release_due(1'b1);
      wait_idle("no_loss", 4000);
    end
    u_agent.hold_answers = 1'b0;

    // unanswered pages, each MISS ended by its timeout
    foreach (timeouts[t]) begin
      int unsigned limit;
      int unsigned deadline;
      bit in_time;
      string name;
      name = timeouts[t] == 0 ? string'("zero_timeout") : string'("zero_backoff_resend");
      limit = timeouts[t] == 0 ? 1 : 4;
      deadline = timeouts[t] == 0 ? 1 : timeouts[t];
      set_timeout(timeouts[t]);
      set_retry(limit, 0);
      start = u_agent.miss_log.size();
      vpn = fresh_page(silent_context, t % 2);
      void'(send(t % 2, silent_context, vpn));
      wait_misses(silent_context, vpn, 1, 2000);
      for (int k = 2; k <= limit + 1 && misses_of(silent_context, vpn) == k - 1; k++) begin
        wait_misses(silent_context, vpn, k, deadline + 3000);
      end
      times = miss_times(start, silent_context, vpn);
      in_time = times.size() == limit + 1;
      for (int k = 1; k < times.size(); k++) begin
        in_time &= times[k] - times[k - 1] <= resend_allowance(deadline);
      end
      check(in_time, name,
            $sformatf("backoff 0, TIMEOUT %0d, limit %0d: %0d MISS messages, the last %0.1f ns after the first", timeouts[t], limit, times.size(),
                      times.size() != 0 ? (times[times.size() - 1] - times[0]) / 1ns : 0.0));
      if (in_time) begin
        wait_idle(name, 1000);
      end
    end
    set_timeout(4096);
    set_retry(4, 32);
  endtask

  task automatic run_retry();
    logic [15:0] context_id;
    logic [15:0] nack_context;
    logic [15:0] silent_context;
    logic [15:0] fault_context;
    logic [44:0] late_pages[24];
    logic [44:0] vpn;
    logic [31:0] timeouts;
    int unsigned denied;
    logic [44:0] table_pages[64];
    int unsigned start_misses;
    int unsigned waited;
    int index;
    context_id = 16'h0800;
    nack_context = 16'hE100;
    silent_context = 16'hD200;
    fault_context = 16'hF300;
    u_agent.round_trip = 100ns;
    set_timeout(600);
    set_retry(4, 16);
    clear_counters();

    // answers to the first attempt arrive just after the timeout, the second promptly
    u_agent.failure_budget = 1;
    u_agent.late_percent = 100;
    u_agent.late_delay = 620 * core_half * 2;
    for (int i = 0; i < 12; i++) begin
      late_pages[i] = fresh_page(context_id, i % 2);
      void'(send(i % 2, context_id, late_pages[i]));
      void'(send(i % 2, context_id, late_pages[i]));
    end
    wait_idle("no_loss", 8000);

    // the late answer arrives after the entry has finished and been taken again
    u_agent.late_delay = 900 * core_half * 2;
    for (int i = 12; i < 24; i++) begin
      late_pages[i] = fresh_page(context_id, i % 2);
      void'(send(i % 2, context_id, late_pages[i]));
      core_cycles(40);
    end
    wait_idle("no_loss", 8000);
    core_cycles(800);
    u_agent.late_percent = 0;
    foreach (late_pages[i]) begin
      check(misses_of(context_id, late_pages[i]) == 2, "old_tag_answer_dropped",
            $sformatf("page %011h with a late first answer sent %0d MISS messages", late_pages[i], misses_of(context_id, late_pages[i])));
    end
    reg_read(REG_TIMEOUT_COUNT, timeouts);
    check(timeouts == 24, "timeout_counter", $sformatf("TIMEOUT counter %0d after 24 timeouts", timeouts));

    // always NACKed pages end at the retry limit after limit + 1 attempts
    for (int i = 0; i < 4; i++) begin
      vpn = fresh_page(nack_context, i % 2);
      void'(send(i % 2, nack_context, vpn));
      if (i == 0) begin
        void'(send(0, nack_context, vpn));
        void'(send(0, nack_context, vpn));
      end
      wait_idle("no_loss", 8000);
      check(misses_of(nack_context, vpn) == 5, "retry_limit_attempts", $sformatf("NACKed page sent %0d MISS messages with a limit of 4", misses_of(nack_context, vpn)));
    end

    // sixteen attempts of one entry carry sixteen different tags
    set_retry(15, 16);
    vpn = fresh_page(nack_context, 0);
    void'(send(0, nack_context, vpn));
    wait_idle("no_loss", 8000);
    check(misses_of(nack_context, vpn) == 16 && $countones(u_agent.attempt_tags[page_key(nack_context, vpn)]) == 16, "attempt_tags_distinct",
          $sformatf("NACKed page sent %0d MISS messages with %0d different attempt tags at a limit of 15", misses_of(nack_context, vpn),
                    $countones(u_agent.attempt_tags[page_key(nack_context, vpn)])));
    set_retry(2, 16);
    vpn = fresh_page(nack_context, 1);
    void'(send(1, nack_context, vpn));
    wait_idle("no_loss", 8000);
    check(misses_of(nack_context, vpn) == 3, "retry_limit_attempts", $sformatf("NACKed page sent %0d MISS messages with a limit of 2", misses_of(nack_context, vpn)));
    set_retry(4, 16);

    // unanswered pages time out to the limit
    for (int i = 0; i < 2; i++) begin
      vpn = fresh_page(silent_context, i);
      void'(send(i, silent_context, vpn));
      wait_idle("no_loss", 8000);
      check(misses_of(silent_context, vpn) == 5, "retry_limit_attempts", $sformatf("silent page sent %0d MISS messages", misses_of(silent_context, vpn)));
    end

    // A table full of unanswered pages. Each context shootdown sends every entry again
    // after the backoff, and with a limit of 0 the first timeout then ends each miss.
    set_timeout(3000);
    set_retry(0, 16);
    start_misses = u_agent.misses;
    for (int i = 0; i < mt_entries; i++) begin
      table_pages[i] = fresh_page(silent_context, i % 2);
      void'(send(i % 2, silent_context, table_pages[i]));
    end
    waited = 0;
    while (u_agent.misses < start_misses + mt_entries && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    for (int round = 0; round < 10; round++) begin
      start_misses = u_agent.misses;
      index = u_agent.shootdown(SCOPE_CONTEXT, silent_context, '0);
      waited = 0;
      while (u_agent.misses < start_misses + mt_entries && waited < 1500) begin
        @(posedge clk_core);
        waited++;
      end
      check(u_agent.misses >= start_misses + mt_entries, "silent_table_resent",
            $sformatf("%0d of %0d waiting entries sent their MISS again within 1500 cycles of shootdown %0d",
                      u_agent.misses - start_misses, mt_entries, round));
      wait_acknowledged(index, 2000, "silent_table_resent");
    end
    wait_idle("no_loss", 8000);
    for (int i = 0; i < mt_entries; i++) begin
      check(misses_of(silent_context, table_pages[i]) == 11, "silent_table_timeouts",
            $sformatf("unanswered page %011h sent %0d MISS messages over ten shootdowns and a timeout at a limit of 0",
                      table_pages[i], misses_of(silent_context, table_pages[i])));
    end
    set_timeout(600);
    set_retry(4, 16);

    // fault answers are not cached
    for (int i = 0; i < 4; i++) begin
      vpn = fresh_page(fault_context, i % 2);
      void'(send(i % 2, fault_context, vpn));
      wait_idle("no_loss", 4000);
      void'(send(i % 2, fault_context, vpn));
      wait_idle("no_loss", 4000);
      check(misses_of(fault_context, vpn) == 2, "fault_not_cached", $sformatf("fault page sent %0d MISS messages for two requests", misses_of(fault_context, vpn)));
    end

    // permission denied, from pages whose mapping lacks the bit asked for
    denied = u_scoreboard.status_count[XL_PERMISSION];
    vpn = 45'h3_0000;
    for (int found = 0; found < 4; vpn++) begin
      logic [1:0] perm;
      perm = page_perm(context_id, vpn, version_now(context_id, vpn));
      if (perm != 2'b11) begin
        logic [127:0] word;
        word = request_word(next_tag(found % 2), perm[0], context_id, vpn, 12'h5A5);
        if (found % 2 == 0) begin
          u_req0.push(word);
        end
        else begin
          u_req1.push(word);
        end
        found++;
      end
    end
    wait_idle("no_loss", 4000);
    check(u_scoreboard.status_count[XL_PERMISSION] >= denied + 4, "permission_status",
          $sformatf("%0d permission faults for 4 denied requests", u_scoreboard.status_count[XL_PERMISSION] - denied));

    // NACK, stale epoch and old tags mixed into ordinary traffic
    u_agent.failure_budget = 2;
    u_agent.nack_percent = 25;
    u_agent.stale_percent = 25;
    u_agent.old_tag_percent = 50;
    for (int i = 0; i < 240; i++) begin
      void'(send(i % 2, context_id, 45'h5_0000 + 45'($urandom_range(39))));
      if (i % 8 == 7) begin
        core_cycles($urandom_range(60));
      end
    end
    wait_idle("no_loss", 20000);
    u_agent.nack_percent = 0;
    u_agent.stale_percent = 0;
    u_agent.old_tag_percent = 0;
    set_timeout(4096);
    exercised = '{"old_tag_answer_dropped", "retry_limit_attempts", "attempt_tags_distinct", "nack_backoff", "timeout_not_early", "fault_not_cached", "permission_status", "timeout_counter",
                  "silent_table_resent", "silent_table_timeouts", "attempt_advances"};

    late_fills_old_tags(silent_context);
    lowered_retry_limit(nack_context);
    late_join_ack(context_id);
    zero_deadlines(context_id, silent_context);
    exercised = {exercised, "attempt_tags_spaced", "late_fill_dropped", "retry_limit_lowered", "late_join_ack_timer", "zero_backoff_resend", "zero_timeout"};
  endtask

  task automatic run_reset_core();
    logic [15:0] context_id;
    logic [44:0] pages[2][$];
    logic [31:0] value;
    bit error;
    int taken;
    int unsigned joins;
    int unsigned fills_base;
    logic [44:0] vpn;
    context_id = 16'h0900;
    u_agent.round_trip = 200ns;
    make_hot_set(context_id, 45'hC000, 16, pages);
    warm(context_id, pages);

    for (int round = 0; round < 2; round++) begin
      set_timeout(32'h1234);
      reg_write(REG_CONTROL, 32'h00C5);
      u_agent.change_node(16'h00C5);
      u_agent.round_trip = 800ns;
      u_agent.poison_before_join_ack = 1'b1;
      joins = u_agent.joins;

      feeding = 1'b1;
      fork
        feed_hot(context_id, pages, round == 0 ? 30 : 80);
      join_none
      core_cycles(1500);

      // one shootdown held by a stalled port and one behind it in the receive FIFO
      if (round == 0) begin
        u_sink0.mode = u_sink0.READY_LOW;
        core_cycles(20);
        taken = u_agent.shootdowns_taken;
        void'(u_agent.shootdown(SCOPE_PAGE, context_id, pages[0][1]));
        void'(u_agent.shootdown(SCOPE_CONTEXT, context_id, '0));
        while (u_agent.shootdowns_taken < taken + 2) begin
          @(posedge clk_core);
        end
        core_cycles(10);
      end

      // the fabric side sees the core reset within 16 of its cycles, so the read waits longer
      #(0.13ns);
      rst_core_n = 1'b0;
      fills_base = u_agent.current_fills;
      fab_cycles(20);
      u_ahb.read(REG_ID, value, error);
      check(error, "ahb_error_in_core_reset", $sformatf("read in core reset gave OKAY with %08h", value));
      u_sink0.mode = u_sink0.READY_ALWAYS;
      fab_cycles(20);
      u_agent.change_node(16'h0000);
      @(posedge clk_fab);
      #(0.05ns);
      rst_core_n = 1'b1;

      // an access in the first fabric cycle after the reset
      u_ahb.read(REG_ID, value, error);
      check(error || value == ID_VALUE, "ahb_first_cycle_after_reset", $sformatf("first read after the core reset gave %08h", value));
      error = 1'b1;
      for (int attempt = 0; attempt < 200 && error; attempt++) begin
        u_ahb.read(REG_TIMEOUT, value, error);
      end
      check(!error && value == 4096, "config_defaults_after_core_reset", $sformatf("TIMEOUT reads %08h after the core reset", value));
      reg_expect(REG_CONTROL, 32'hffff_ffff, 32'h0, "config_defaults_after_core_reset");
      u_agent.timeout_cycles = 4096;
      wait_join(4000);
      check(u_agent.joins == joins + 1, "join_after_reset", $sformatf("%0d JOIN messages after one core reset", u_agent.joins - joins));
      check(unacked_shootdowns() == 0, "reset_shootdown_ack", $sformatf("%0d shootdowns from before the core reset not acknowledged by its JOIN", unacked_shootdowns()));
      core_cycles(50);
      reg_expect(REG_DROP_COUNT, 32'hffff_ffff, u_agent.dropped_before_join, "drop_counter");
      u_agent.poison_before_join_ack = 1'b0;
      u_agent.round_trip = 200ns;
      core_cycles(1500);
      feeding = 1'b0;
      wait_idle("no_loss", 8000);
      expect_fill_count(fills_base);
    end
    wait_all_acknowledged(4000);

    // a second reset before the JOIN_ACK of the first, whose late JOIN_ACK must not count for the second
    joins = u_agent.joins;
    feeding = 1'b1;
    fork
      feed_hot(context_id, pages, 50);
    join_none
    core_cycles(500);
    u_agent.rx_hold = 1'b1;
    rst_core_n = 1'b0;
    fab_cycles(24);
    rst_core_n = 1'b1;
    fills_base = u_agent.current_fills;
    while (u_agent.joins < joins + 1) begin
      core_cycles(10);
    end
    fab_cycles(40);
    rst_core_n = 1'b0;
    fab_cycles(24);
    rst_core_n = 1'b1;
    while (u_agent.joins < joins + 2) begin
      core_cycles(10);
    end
    u_agent.rx_hold = 1'b0;
    wait_join(4000);
    check(u_agent.joins == joins + 2, "second_reset_before_join_ack", $sformatf("%0d JOIN messages for two resets", u_agent.joins - joins));
    core_cycles(50);
    reg_expect(REG_DROP_COUNT, 32'hffff_ffff, u_agent.dropped_before_join, "drop_counter");
    core_cycles(1000);
    feeding = 1'b0;
    wait_idle("no_loss", 8000);
    expect_fill_count(fills_base);

    // a core reset cuts a replay that waits on a stalled port, and later misses still complete
    u_agent.round_trip = 200ns;
    u_sink0.mode = u_sink0.READY_LOW;
    vpn = fresh_page(context_id, 0);
    for (int i = 0; i < 40; i++) begin
      void'(send(0, context_id, vpn));
    end
    core_cycles(1000);
    rst_core_n = 1'b0;
    fab_cycles(20);
    u_sink0.mode = u_sink0.READY_ALWAYS;
    rst_core_n = 1'b1;
    wait_join(4000);
    for (int i = 0; i < 16; i++) begin
      void'(send(i % 2, context_id, fresh_page(context_id, i % 2)));
      void'(send(i % 2, context_id, pages[i % 2][i]));
    end
    void'(send(0, context_id, vpn));
    wait_idle("core_reset_in_replay", 8000);

    // long core resets at several phases of the handshake; OKAY once 16 clk_fab cycles have passed
    for (int length = 40; length < 64; length += 3) begin
      rst_core_n = 1'b0;
      fab_cycles(length);
      rst_core_n = 1'b1;
      fab_cycles(17);
      u_ahb.read(REG_ID, value, error);
      check(!error && value == ID_VALUE, "ahb_okay_after_core_reset", $sformatf("read 17 clk_fab cycles after a reset of %0d cycles gave %s", length, error ? "ERROR" : "a wrong ID"));
      wait_join(4000);
    end

    // Core resets released just after a clk_core edge, at each length over a span of several
    // handshake round trips. The master drives on the falling edge, so a read started at the
    // 16th clk_fab edge after the release has its address phase on the 17th, which is more
    // than 16 cycles after the release.
    for (int length = 40; length < 200; length++) begin
      rst_core_n = 1'b0;
      core_cycles(length);
      #(0.05ns);
      rst_core_n = 1'b1;
      fab_cycles(16);
      u_ahb.read(REG_ID, value, error);
      check(!error && value == ID_VALUE, "ahb_okay_after_core_reset",
            $sformatf("read with its address phase on the 17th clk_fab edge after a core reset of %0d core cycles gave %s", length,
                      error ? string'("ERROR") : string'("a wrong ID")));
      wait_join(4000);
    end
    exercised = '{"core_reset_in_replay", "ahb_okay_after_core_reset", "second_reset_before_join_ack", "reset_shootdown_ack", "drop_counter", "fill_counter_after_join", "join_first_after_reset", "ports_idle_in_core_reset", "ahb_error_in_core_reset", "no_miss_before_join_ack", "fabric_idle_in_reset", "config_defaults_after_core_reset", "join_after_reset"};

    // A reset cuts a replay held by a stalled port, with every request taken before it. Once
    // the block has joined again with nothing to do, the regional gates close.
    u_sink0.mode = u_sink0.READY_LOW;
    vpn = fresh_page(context_id, 0);
    for (int i = 0; i < 24; i++) begin
      void'(send(0, context_id, vpn));
    end
    core_cycles(1000);
    rst_core_n = 1'b0;
    fab_cycles(20);
    u_sink0.mode = u_sink0.READY_ALWAYS;
    rst_core_n = 1'b1;
    wait_join(4000);
    wait_idle("no_loss", 4000);
    core_cycles(200);
    start_activity_window();
    core_cycles(500);
    activity_counting = 1'b0;
    void'(check_regional_gates("gates_closed_after_core_reset", "after_reset"));

    if (parity_faults) begin
      parity_core_resets();
      exercised = {exercised, "tx_parity_first_read_after_reset", "tx_parity_core_reset", "tx_parity_reset_cases"};
    end
  endtask

  // only FILLs with the current tag and epoch after the JOIN_ACK count, so none of those dropped before it
  task automatic expect_fill_count(int unsigned fills_base);
    while (u_agent.pending_answers() != 0) begin
      core_cycles(10);
    end
    core_cycles(50);
    reg_expect(REG_FILL_COUNT, 32'hffff_ffff, u_agent.current_fills - fills_base, "fill_counter_after_join");
  endtask

  // configuration transfers cut by rst_fab_n

  // the address phases taken while a cut is tried, with rst_fab_n at their edge
  bit cut_watch = 1'b0;
  bit cut_in_reset[$];

  task automatic watch_address_phases();
    while (cut_watch) begin
      @(posedge clk_fab);
      if (cut_watch && ahb_hsel && ahb_htrans[1] && ahb_hreadyout) begin
        cut_in_reset.push_back(!rst_fab_n);
      end
    end
  endtask

  int unsigned cut_okay = 0;
  int unsigned cut_error = 0;
  int unsigned cut_not_taken = 0;

  // A transfer answered OKAY after wait states has its whole effect, and one answered ERROR
  // has none. OKAY with no wait state means that the slave did not take the transfer, which
  // it may do only with rst_fab_n low at the address phase, and then nothing changes either.
  function automatic bit cut_effect(ahb_outcome_t outcome, bit in_reset, string name, string what);
    if (outcome.error) begin
      cut_error++;
      return 1'b0;
    end
    if (outcome.cycles > 1) begin
      cut_okay++;
      return 1'b1;
    end
    cut_not_taken++;
    check(in_reset, name, $sformatf("%s got OKAY without a wait state outside the reset", what));
    return 1'b0;
  endfunction

  // A pair of transfers, the second presented right behind the first, with rst_fab_n falling
  // offset_ps from the first address phase and held low for 10 clk_fab cycles. The first
  // address phase comes phase_ps to phase_ps + 159 ps after a rising edge of clk_core. A
  // write pair goes to CONTROL and TIMEOUT, a read pair to CAPABILITY and ID. kept holds
  // CONTROL, TIMEOUT and RETRY, and follows what the transfers were allowed to change.
  task automatic cut_transfer_pair(bit write, int phase_ps, int offset_ps, logic [31:0] values[2], inout logic [31:0] kept[3]);
    logic [11:0] addresses[2];
    logic [31:0] masks[2];
    logic [31:0] expected[3];
    logic [31:0] found[3];
    ahb_step_t steps[$];
    ahb_outcome_t outcomes[$];
    realtime fall;
    realtime core_rise;
    int core_ps;
    int phase;
    string when;
    string name;
    string summary;
    bit wrong;

    name = write ? string'("write_cut_by_fabric_reset") : string'("read_cut_by_fabric_reset");
    if (write) begin
      addresses = '{REG_CONTROL, REG_TIMEOUT};
    end
    else begin
      addresses = '{REG_CAPABILITY, REG_ID};
    end
    masks = '{32'h0000_ffff, 32'h000f_ffff};
    steps = '{ahb_step(addresses[0], write, values[0], 0), ahb_step(addresses[1], write, values[1], -1)};

    // a clk_fab edge three edges ahead of the first address phase
    core_ps = int'(core_half * 2 / 1ps);
    @(posedge clk_core);
    core_rise = $realtime;
    do begin
      @(posedge clk_fab);
      phase = int'(($realtime + 3 * fab_period - core_rise) / 1ps) % core_ps;
    end while ((phase - phase_ps + core_ps) % core_ps >= core_ps / 4);

    cut_in_reset.delete();
    cut_watch = 1'b1;
    fork
      watch_address_phases();
    join_none
    fall = 3 * fab_period + offset_ps * 1ps;
    fork
      begin
        fab_cycles(2);
        u_ahb.run(steps, outcomes);
      end
      begin
        #(fall);
        rst_fab_n = 1'b0;
        #(10 * fab_period);
        rst_fab_n = 1'b1;
      end
    join
    cut_watch = 1'b0;
    when = $sformatf("rst_fab_n falling %0d ps from the address phase of %s at clk_core phase %0d ps", offset_ps, register_name(addresses[0]), phase);
    check(cut_in_reset.size() == 2, name, $sformatf("%0d address phases taken with %s", cut_in_reset.size(), when));

    // read back once transfers behave as outside a reset
    while (!fab_rx_ready) begin
      @(posedge clk_fab);
    end
    reg_read(REG_CONTROL, found[0]);
    reg_read(REG_TIMEOUT, found[1]);
    reg_read(REG_RETRY, found[2]);

    expected = kept;
    summary = "";
    foreach (outcomes[k]) begin
      string what;
      bit effect;
      what = $sformatf("%s %s", write ? string'("write to") : string'("read of"), register_name(addresses[k]));
      effect = cut_effect(outcomes[k], cut_in_reset.size() > k && cut_in_reset[k], name, $sformatf("%s with %s", what, when));
      summary = {summary, $sformatf("%s%s gave %s", k == 0 ? string'("") : string'(", "), what,
                                    outcomes[k].error ? string'("ERROR") : effect ? string'("OKAY") : string'("OKAY at once"))};
      if (write && effect) begin
        expected[k] = values[k] & masks[k];
      end
      if (!write && effect) begin
        check(outcomes[k].read_data == (k == 0 ? mt_entries : ID_VALUE), name,
              $sformatf("%s with %s gave OKAY with %08h", what, when, outcomes[k].read_data));
      end
    end
    wrong = 1'b0;
    foreach (found[i]) begin
      wrong |= found[i] != expected[i];
    end
    check(!wrong, name, $sformatf("with %s: %s, then CONTROL, TIMEOUT and RETRY read %08h %08h %08h, expected %08h %08h %08h",
                                  when, summary, found[0], found[1], found[2], expected[0], expected[1], expected[2]));
    kept = found;

    // the next JOIN carries the node id that CONTROL now holds
    if (found[0][15:0] != u_agent.node_id) begin
      u_agent.change_node(found[0][15:0]);
    end
  endtask

  // rst_fab_n swept across a write of CONTROL with a write of TIMEOUT right behind it, at four
  // phases of clk_core, and across a read of CAPABILITY with a read of ID behind it, at two.
  // The falls are 139 ps apart, a step prime to both periods. Each reset comes while the
  // sweep of the one before still runs, so the JOIN is awaited only after each phase. The
  // registers are read whole before and after, and only CONTROL and TIMEOUT may differ.
  task automatic cut_transfers();
    logic [31:0] first_values[16];
    logic [31:0] last_values[16];
    logic [31:0] kept[3];
    logic [31:0] values[2];
    int trial;
    read_all_registers(first_values);
    kept[0] = first_values[1];
    kept[1] = first_values[2];
    kept[2] = first_values[3];
    trial = 0;
    for (int phase = 0; phase < 4; phase++) begin
      for (int offset = -1400; offset <= 6600; offset += 139) begin
        trial++;
        values = '{32'hffff_0000 | (32'h0abc + trial), 32'hfff7_0000 | (32'h0777 + trial)};
        cut_transfer_pair(1'b1, 160 * phase, offset, values, kept);
      end
      wait_join(4000);
    end
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = -1400; offset <= 6600; offset += 139) begin
        cut_transfer_pair(1'b0, 80 + 320 * phase, offset, '{32'h0, 32'h0}, kept);
      end
      wait_join(4000);
    end
    $display("NOTE cut transfers: %0d OKAY, %0d ERROR, %0d not taken in the reset", cut_okay, cut_error, cut_not_taken);

    core_cycles(20);
    read_all_registers(last_values);
    foreach (last_values[i]) begin
      if (i == slot(REG_CONTROL) || i == slot(REG_TIMEOUT)) begin
        continue;
      end
      check(last_values[i] == first_values[i], "registers_kept_by_cut_transfers",
            $sformatf("register 0x%03h reads %08h after the cut transfers, %08h before", 4 * i, last_values[i], first_values[i]));
    end
    reg_write(REG_CONTROL, 32'h0);
    u_agent.change_node(16'h0);
    set_timeout(4096);
  endtask

  // MISS messages handed over while the reset handshake holds the transmit FIFO are written
  // only after the JOIN_ACK. At TIMEOUT 16 and a limit of 0 none may time out in a reset of 100
  // clk_fab cycles. TIMEOUT goes back to 4,096 before the JOIN_ACK is let through, so that the
  // MISS messages written after it are answered in time. A page in WAIT at the reset is sent
  // again without a count.
  task automatic misses_in_fabric_reset(logic [15:0] context_id);
    logic [44:0] waiting;
    logic [44:0] held[$];
    logic [31:0] timeouts;
    logic [31:0] value;
    int unsigned limited;
    int unsigned accepted;
    int unsigned joins;
    int unsigned single;
    bit error;
    set_timeout(4096);
    set_retry(0, 16);
    u_agent.hold_answers = 1'b1;
    waiting = fresh_page(context_id, 0);
    void'(send(0, context_id, waiting));
    wait_misses(context_id, waiting, 1, 2000);
    u_agent.hold_answers = 1'b0;
    set_timeout(16);
    reg_read(REG_TIMEOUT_COUNT, timeouts);
    limited = u_scoreboard.status_count[XL_RETRY_LIMIT];
    accepted = u_scoreboard.accepted[0] + u_scoreboard.accepted[1];
    joins = u_agent.joins;
    u_agent.hold_join_ack = 1'b1;

    // requests from the 20th clk_fab cycle of the reset on, when the core side holds
    @(posedge clk_fab);
    #(0.07ns);
    rst_fab_n = 1'b0;
    for (int cycle = 0; cycle < 100; cycle++) begin
      if (cycle >= 20 && cycle % 10 == 0) begin
        held.push_back(fresh_page(context_id, cycle / 10 % 2));
        void'(send(cycle / 10 % 2, context_id, held[held.size() - 1]));
      end
      @(posedge clk_fab);
    end
    #(0.05ns);
    rst_fab_n = 1'b1;
    accepted = u_scoreboard.accepted[0] + u_scoreboard.accepted[1] - accepted;

    error = 1'b1;
    for (int attempt = 0; attempt < 200 && error; attempt++) begin
      u_ahb.write(REG_TIMEOUT, 32'd4096, error);
    end
    u_agent.timeout_cycles = 4096;
    check(!error, "register_access", "no write of TIMEOUT got OKAY after the fabric reset");
    for (int waited = 0; waited < 4000 && u_agent.joins == joins; waited++) begin
      @(posedge clk_core);
    end
    u_agent.release_join_ack();
    wait_join(4000);
    wait_idle("no_loss_across_fabric_reset", 10000);

    reg_read(REG_TIMEOUT_COUNT, value);
    single = 0;
    foreach (held[i]) begin
      if (misses_of(context_id, held[i]) == 1) begin
        single++;
      end
    end
    check(accepted != 0 && value == timeouts && u_scoreboard.status_count[XL_RETRY_LIMIT] == limited && single == held.size()
          && misses_of(context_id, waiting) == 2, "miss_held_in_fabric_reset",
          $sformatf("%0d requests taken in the reset, TIMEOUT_COUNT +%0d, %0d requests with RETRY_LIMIT, %0d of %0d pages sent one MISS, the page in WAIT sent %0d",
                    accepted, value - timeouts, u_scoreboard.status_count[XL_RETRY_LIMIT] - limited, single, held.size(), misses_of(context_id, waiting)));
    set_retry(4, 32);
  endtask

  // the FILL of the MISS the agent last took for a page, with the mapping or a poisoned page
  function automatic logic [127:0] page_fill(logic [15:0] context_id, logic [44:0] vpn, bit poison);
    logic [5:0] entry;
    int unsigned version;
    entry = u_agent.page_entry[page_key(context_id, vpn)];
    version = version_now(context_id, vpn);
    if (poison) begin
      return fill_word(entry, u_agent.entry_attempt[entry], u_agent.epoch, 2'b00, POISON_PPN, 2'b11);
    end
    return fill_word(entry, u_agent.entry_attempt[entry], u_agent.epoch, 2'b00, page_ppn(context_id, vpn, version), page_perm(context_id, vpn, version));
  endfunction

  // A FILL that the miss table has not taken when the fabric reset is seen is lost, also one
  // already read and waiting behind an earlier fill. Port 0 is stalled so that the drains of
  // lane 0 back up, and FILLs are given one at a time until FILL_COUNT stops. The FILL of a
  // lane 1 page then follows with a physical page that no version produces.
  task automatic fill_lost_in_fabric_reset(logic [15:0] context_id);
    logic [44:0] stalled[$];
    logic [44:0] lost[2];
    logic [127:0] word;
    logic [53:0] tags[$];
    logic [31:0] fills;
    logic [31:0] value;
    logic [3:0] attempts[$];
    int blocked;
    bit taken;
    bit resent;
    bit clean;
    u_agent.round_trip = 200ns;
    u_agent.hold_answers = 1'b1;
    u_sink0.mode = u_sink0.READY_LOW;
    for (int i = 0; i < 16; i++) begin
      stalled.push_back(fresh_page(context_id, i % 2));
      void'(send(0, context_id, stalled[i]));
    end
    lost[1] = fresh_page(context_id, 1);
    word = send(1, context_id, lost[1]);
    tags.push_back(word[REQ_TAG_LSB +: 54]);
    u_scoreboard.watched[tags[0]] = '0;
    wait_misses(context_id, lost[1], 1, 2000);
    foreach (stalled[i]) begin
      wait_misses(context_id, stalled[i], 1, 2000);
    end

    reg_read(REG_FILL_COUNT, fills);
    blocked = -1;
    for (int i = 0; i < stalled.size() && blocked < 0; i++) begin
      u_agent.send_word(page_fill(context_id, stalled[i], 1'b0));
      core_cycles(200);
      reg_read(REG_FILL_COUNT, value);
      if (value == fills) begin
        blocked = i;
      end
      fills = value;
    end
    lost[0] = stalled[blocked < 0 ? 0 : blocked];
    u_agent.send_word(page_fill(context_id, lost[1], 1'b1));
    core_cycles(100);
    reg_read(REG_FILL_COUNT, value);
    taken = value != fills;

    u_agent.hold_answers = 1'b0;
    @(posedge clk_fab);
    #(0.07ns);
    rst_fab_n = 1'b0;
    fab_cycles(24);
    #(0.05ns);
    rst_fab_n = 1'b1;

    // port 0 stays stalled until the core domain has surely seen the reset, which can be after
    // the release, so that the fill ahead is not taken in between
    core_cycles(200);
    u_sink0.mode = u_sink0.READY_ALWAYS;
    wait_join(4000);
    wait_idle("no_loss_across_fabric_reset", 10000);

    // the page once more, now a hit on what the new FILL wrote
    word = send(1, context_id, lost[1]);
    tags.push_back(word[REQ_TAG_LSB +: 54]);
    u_scoreboard.watched[tags[1]] = '0;
    wait_idle("no_loss", 4000);

    resent = 1'b1;
    foreach (lost[p]) begin
      attempts.delete();
      foreach (u_agent.miss_log[i]) begin
        if (u_agent.miss_log[i].key == page_key(context_id, lost[p])) begin
          attempts.push_back(u_agent.miss_log[i].attempt);
        end
      end
      resent &= attempts.size() == 2 && attempts[0] != attempts[1];
    end
    clean = 1'b1;
    foreach (tags[t]) begin
      clean &= u_scoreboard.watched.exists(tags[t]) && u_scoreboard.watched[tags[t]] != '0 && u_scoreboard.watched[tags[t]][XL_PPN_LSB +: 40] != POISON_PPN;
    end
    check(blocked >= 0 && !taken && resent && clean, "fill_lost_in_fabric_reset",
          $sformatf("%s, poisoned FILL %s before the reset, the two pages sent %0d and %0d MISS messages with %s tags, %s",
                    blocked >= 0 ? $sformatf("FILL %0d of lane 0 held", blocked + 1) : string'("every FILL of lane 0 taken"), taken ? string'("taken") : string'("held"),
                    misses_of(context_id, lost[0]), misses_of(context_id, lost[1]), resent ? string'("new") : string'("repeated or missing"),
                    clean ? string'("no poisoned word left") : string'("a poisoned or missing translation")));
  endtask

  task automatic run_reset_fab();
    logic [15:0] context_id;
    logic [44:0] pages[2][$];
    logic [31:0] value;
    logic [31:0] drops;
    bit held;
    logic [53:0] held_tag;
    bit error;
    int taken;
    int unsigned joins;
    context_id = 16'h0A00;
    u_agent.round_trip = 400ns;
    make_hot_set(context_id, 45'hD000, 16, pages);
    warm(context_id, pages);
    set_timeout(32'h2345);

    for (int round = 0; round < 2; round++) begin
      joins = u_agent.joins;
      reg_read(REG_DROP_COUNT, drops);
      // the first round keeps the miss table from filling, so hits reach the stalled port
      u_agent.round_trip = round == 0 ? 200ns : 1000ns;
      feeding = 1'b1;
      fork
        feed_hot(context_id, pages, round == 0 ? 5 : 80);
      join_none
      core_cycles(1200);

      if (round == 0) begin
        u_sink0.mode = u_sink0.READY_LOW;
        core_cycles(20);
        taken = u_agent.shootdowns_taken;
        void'(u_agent.shootdown(SCOPE_PAGE, context_id, pages[0][2]));
        void'(u_agent.shootdown(SCOPE_ALL, '0, '0));
        while (u_agent.shootdowns_taken < taken + 2) begin
          @(posedge clk_core);
        end
        core_cycles(10);
        for (int waited = 0; waited < 400 && !xlate0_valid; waited++) begin
          @(posedge clk_core);
        end
        held = xlate0_valid;
        held_tag = xlate0_data[REQ_TAG_LSB +: 54];
      end

      // the two rounds move the reset edges against both clocks
      @(posedge clk_fab);
      if (round == 0) begin
        #(0.07ns);
      end
      else begin
        #(0.19ns);
      end
      rst_fab_n = 1'b0;
      fab_cycles(24);
      if (round == 0) begin
        #(0.05ns);
      end
      else begin
        #(0.21ns);
      end
      rst_fab_n = 1'b1;

      // an access in the first fabric cycle after the reset
      u_ahb.read(REG_ID, value, error);
      check(error || value == ID_VALUE, "ahb_first_cycle_after_reset", $sformatf("first read after the fabric reset gave %08h", value));
      error = 1'b1;
      for (int attempt = 0; attempt < 200 && error; attempt++) begin
        u_ahb.read(REG_TIMEOUT, value, error);
      end
      check(!error && value == 32'h2345, "config_kept_after_fabric_reset", $sformatf("TIMEOUT reads %08h after the fabric reset", value));

      // a translation presented before the reset still waits on the stalled port, so JOIN must wait too
      if (round == 0) begin
        for (int waited = 0; waited < 1200 && u_agent.joins == joins; waited++) begin
          @(posedge clk_core);
        end
        check(held, "join_waits_for_old_translations", "no translation was waiting on the stalled port at the fabric reset");
        if (held) begin
          check(u_agent.joins == joins || !u_scoreboard.outstanding.exists(held_tag), "join_waits_for_old_translations",
                $sformatf("JOIN sent while tag %014h, presented on port 0 before the fabric reset, had not left", held_tag));
        end
        u_sink0.mode = u_sink0.READY_ALWAYS;
      end
      wait_join(4000);
      check(u_agent.joins == joins + 1, "join_after_reset", $sformatf("%0d JOIN messages after one fabric reset", u_agent.joins - joins));
      check(unacked_shootdowns() == 0, "reset_shootdown_ack", $sformatf("%0d shootdowns from before the fabric reset not acknowledged by its JOIN", unacked_shootdowns()));
      core_cycles(50);
      reg_read(REG_DROP_COUNT, value);
      check(value - drops == u_agent.dropped_before_join, "drop_counter", $sformatf("DROP_COUNT rose by %0d for %0d words before JOIN_ACK", value - drops, u_agent.dropped_before_join));
      core_cycles(1500);
      feeding = 1'b0;
      wait_idle("no_loss_across_fabric_reset", 10000);
    end

    // two fabric resets of eight cycles each, the second soon after the first; the agent
    // offers its words only from the second release, so every one of them is read and dropped
    for (int spacing = 2; spacing <= 14; spacing += 4) begin
      joins = u_agent.joins;
      reg_read(REG_DROP_COUNT, drops);
      u_agent.round_trip = 1000ns;
      feeding = 1'b1;
      fork
        feed_hot(context_id, pages, 80);
      join_none
      core_cycles(600);
      u_agent.rx_hold = 1'b1;
      while (u_agent.presenting) begin
        @(posedge clk_fab);
      end
      @(posedge clk_fab);
      #(0.07ns);
      rst_fab_n = 1'b0;
      fab_cycles(8);
      rst_fab_n = 1'b1;
      fab_cycles(spacing);
      rst_fab_n = 1'b0;
      fab_cycles(8);
      rst_fab_n = 1'b1;
      u_agent.rx_hold = 1'b0;
      wait_join(4000);
      check(u_agent.joins == joins + 1, "join_after_reset", $sformatf("%0d JOIN messages after two close fabric resets", u_agent.joins - joins));
      core_cycles(50);
      reg_read(REG_DROP_COUNT, value);
      check(value - drops == u_agent.dropped_before_join, "drop_counter",
            $sformatf("DROP_COUNT rose by %0d for %0d words offered after two close fabric resets", value - drops, u_agent.dropped_before_join));
      core_cycles(300);
      feeding = 1'b0;
      wait_idle("no_loss_across_fabric_reset", 10000);
    end

    // MISS messages handed over in the reset, and a FILL lost in it
    misses_in_fabric_reset(context_id);
    fill_lost_in_fabric_reset(context_id);

    wait_all_acknowledged(4000);
    set_timeout(4096);
    cut_transfers();
    exercised = '{"reset_shootdown_ack", "drop_counter", "join_first_after_reset", "ahb_idle_in_fabric_reset", "fabric_idle_in_reset", "no_miss_before_join_ack", "config_kept_after_fabric_reset", "join_after_reset", "no_loss_across_fabric_reset",
                  "shootdown_respected", "join_waits_for_old_translations"};
    exercised = {exercised, "write_cut_by_fabric_reset", "read_cut_by_fabric_reset", "registers_kept_by_cut_transfers"};
    exercised = {exercised, "miss_held_in_fabric_reset", "fill_lost_in_fabric_reset"};

    if (parity_faults) begin
      parity_fabric_resets();
      exercised = {exercised, "tx_parity_first_read_after_reset", "tx_parity_fabric_reset", "tx_parity_reset_cases"};
    end
  endtask

  // read-only registers (release 1.2)

  // A word write to ID, STATUS or CAPABILITY gets the two-cycle ERROR of an unmapped address,
  // from the second cycle after its address phase, and changes nothing. The transfers go
  // through the master's sequences, which record each response and its shape.
  logic [11:0] read_only_addresses[3] = '{REG_ID, REG_STATUS, REG_CAPABILITY};
  logic [31:0] read_only_patterns[3] = '{32'hffff_ffff, 32'h0000_0000, 32'h5a5a_a5a5};

  function automatic bit is_read_only(logic [11:0] address);
    return address == REG_ID || address == REG_STATUS || address == REG_CAPABILITY;
  endfunction

  function automatic string register_name(logic [11:0] address);
    case (address)
      REG_ID: return "ID";
      REG_STATUS: return "STATUS";
      REG_CAPABILITY: return "CAPABILITY";
      default: return $sformatf("0x%03h", address);
    endcase
  endfunction

  // the place of a register in the map
  function automatic int slot(logic [11:0] address);
    return int'(address[5:2]);
  endfunction

  // STATUS of an idle, joined block: the epoch, no entry in use, no sweep
  function automatic logic [31:0] status_idle();
    return {16'h0000, u_agent.epoch, 8'h01};
  endfunction

  task automatic ahb_one(logic [11:0] address, bit write, logic [31:0] data, output ahb_outcome_t outcome);
    ahb_step_t steps[$];
    ahb_outcome_t outcomes[$];
    steps.push_back(ahb_step(address, write, data, 0));
    u_ahb.run(steps, outcomes);
    outcome = outcomes[0];
  endtask

  // a refused write: ERROR under name, and the two-cycle shape from data-phase cycle start
  function automatic void expect_refused(ahb_outcome_t outcome, logic [11:0] address, logic [31:0] data, string name, string when, int start);
    check(outcome.error, name, $sformatf("word write of %08h to %s %s gave OKAY", data, register_name(address), when));
    if (outcome.error) begin
      check(outcome.shape_ok && outcome.error_cycle == start, "read_only_error_shape",
            $sformatf("ERROR of the write to %s %s began in data-phase cycle %0d (%0d expected)%s", register_name(address), when, outcome.error_cycle, start,
                      outcome.shape_ok ? string'("") : string'(" and was not two cycles")));
    end
  endfunction

  // A sequence of transfers around refused writes. A refused write is checked under
  // first_name when it is the first step and under read_only_after_transfer after another
  // one; the transfer that follows a refused write under read_only_next_transfer, and one
  // that comes just before it under read_only_after_transfer. Reads must give expected under
  // mask, other writes OKAY, and writes past 0x03C ERROR.
  task automatic read_only_sequence(ahb_step_t steps[$], logic [31:0] expected[$], logic [31:0] mask, string first_name, string when);
    ahb_outcome_t outcomes[$];
    u_ahb.run(steps, outcomes);
    foreach (steps[k]) begin
      bit refused;
      bit before_refused;
      bit after_refused;
      bit unmapped;
      bit right;
      string what;
      refused = steps[k].write && is_read_only(steps[k].address);
      after_refused = k > 0 && steps[k - 1].write && is_read_only(steps[k - 1].address);
      before_refused = k + 1 < steps.size() && steps[k + 1].write && is_read_only(steps[k + 1].address);
      unmapped = steps[k].address > REG_TX_PARITY_COUNT;
      if (refused) begin
        expect_refused(outcomes[k], steps[k].address, steps[k].data, k == 0 ? first_name : "read_only_after_transfer",
                       $sformatf("%s, step %0d%s", when, k, steps[k].gap < 0 ? string'(" pipelined") : string'("")), 2);
      end
      right = outcomes[k].shape_ok && outcomes[k].error == (refused || unmapped) &&
              (refused || unmapped || steps[k].write || (outcomes[k].read_data & mask) == (expected[k] & mask));
      what = $sformatf("%s %s, step %0d%s, %s: gave %s with %08h, expected %s with %08h under mask %08h", steps[k].write ? string'("write to") : string'("read of"),
                       register_name(steps[k].address), k, steps[k].gap < 0 ? string'(" pipelined") : string'(""), when,
                       outcomes[k].error ? string'("ERROR") : string'("OKAY"), outcomes[k].read_data,
                       refused || unmapped ? string'("ERROR") : string'("OKAY"), expected[k], mask);
      if (after_refused) begin
        check(right, "read_only_next_transfer", what);
      end
      if (before_refused && !refused) begin
        check(right, "read_only_after_transfer", what);
      end
    end
  endtask

  // every register, in address order
  task automatic read_all_registers(output logic [31:0] values[16]);
    for (int i = 0; i < 16; i++) begin
      reg_read(12'(4 * i), values[i]);
    end
  endtask

  // On an idle block with nonzero counters: the reads of the three registers, refused
  // writes of three values to each, the registers unchanged, and transfers back to back
  // around refused writes, pipelined into the last cycle of a response and in the next cycle.
  task automatic read_only_cases();
    logic [31:0] old_values[16];
    logic [31:0] new_values[16];
    logic [31:0] value;
    ahb_outcome_t outcome;
    read_all_registers(old_values);
    check(old_values[slot(REG_ID)] == ID_VALUE, "read_only_reads", $sformatf("ID reads %08h", old_values[slot(REG_ID)]));
    check(old_values[slot(REG_STATUS)] == status_idle(), "read_only_reads", $sformatf("STATUS reads %08h, expected %08h", old_values[slot(REG_STATUS)], status_idle()));
    check(old_values[slot(REG_CAPABILITY)] == mt_entries, "read_only_reads", $sformatf("CAPABILITY reads %08h, expected %08h", old_values[slot(REG_CAPABILITY)], mt_entries));

    // the ERROR of an unmapped address, whose timing the refused write shares
    ahb_one(12'h040, 1'b1, 32'hffff_ffff, outcome);
    check(outcome.error && outcome.shape_ok && outcome.error_cycle == 2, "read_only_error_shape",
          $sformatf("write to unmapped 0x040 gave %s, first ERROR cycle %0d", outcome.error ? string'("ERROR") : string'("OKAY"), outcome.error_cycle));

    foreach (read_only_addresses[r]) begin
      foreach (read_only_patterns[p]) begin
        ahb_one(read_only_addresses[r], 1'b1, read_only_patterns[p], outcome);
        expect_refused(outcome, read_only_addresses[r], read_only_patterns[p], "read_only_write_error", "on an idle block", 2);
        ahb_one(read_only_addresses[r], 1'b0, 32'h0, outcome);
        check(!outcome.error && outcome.read_data == old_values[slot(read_only_addresses[r])], "read_only_reads",
              $sformatf("read of %s after a refused write gave %s with %08h, expected OKAY with %08h", register_name(read_only_addresses[r]),
                        outcome.error ? string'("ERROR") : string'("OKAY"), outcome.read_data, old_values[slot(read_only_addresses[r])]));
      end
    end
    read_all_registers(new_values);
    foreach (new_values[i]) begin
      check(new_values[i] == old_values[i], "read_only_unchanged", $sformatf("register 0x%03h reads %08h after the refused writes, %08h before", 4 * i, new_values[i], old_values[i]));
    end

    // back to back, first pipelined (gap -1), then each address phase in the cycle after the response (gap 0)
    for (int gap = -1; gap <= 0; gap++) begin
      ahb_step_t steps[$];
      logic [31:0] expected[$];
      steps = '{ahb_step(REG_ID, 1'b1, 32'hffff_ffff, 0), ahb_step(REG_ID, 1'b0, 32'h0, gap),
                ahb_step(REG_STATUS, 1'b1, 32'hffff_ffff, gap), ahb_step(REG_TIMEOUT, 1'b1, 32'h0000_3210, gap),
                ahb_step(REG_CAPABILITY, 1'b1, 32'h0000_0000, gap), ahb_step(REG_ID, 1'b1, 32'h0000_0000, gap),
                ahb_step(REG_TIMEOUT, 1'b0, 32'h0, gap), ahb_step(12'h040, 1'b1, 32'hffff_ffff, gap),
                ahb_step(REG_STATUS, 1'b1, 32'h0000_0000, gap), ahb_step(REG_CAPABILITY, 1'b0, 32'h0, gap),
                ahb_step(REG_CAPABILITY, 1'b1, 32'h5a5a_a5a5, gap), ahb_step(REG_STATUS, 1'b0, 32'h0, gap),
                ahb_step(REG_TIMEOUT, 1'b1, 32'd4096, gap), ahb_step(REG_ID, 1'b1, 32'h0000_1000, gap),
                ahb_step(REG_TIMEOUT, 1'b0, 32'h0, gap)};
      expected = '{32'h0, ID_VALUE, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0000_3210, 32'h0, 32'h0, mt_entries, 32'h0, status_idle(), 32'h0, 32'h0, 32'd4096};
      read_only_sequence(steps, expected, 32'hffff_ffff, "read_only_write_error", gap < 0 ? string'("back to back, pipelined") : string'("back to back"));
    end
    read_all_registers(new_values);
    foreach (new_values[i]) begin
      check(new_values[i] == old_values[i], "read_only_unchanged", $sformatf("register 0x%03h reads %08h after the back-to-back transfers, %08h before", 4 * i, new_values[i], old_values[i]));
    end
  endtask

  // Word writes to every RW register and counter get OKAY as before: the RW registers take
  // their fields, and a write of any value clears its counter alone.
  task automatic writable_registers();
    logic [11:0] counters[$];
    logic [31:0] expected[$];
    logic [31:0] value;
    ahb_outcome_t outcome;
    int unsigned nonzero;
    logic [11:0] settings[3];
    logic [31:0] written[3];
    logic [31:0] kept[3];
    settings = '{REG_CONTROL, REG_TIMEOUT, REG_RETRY};
    written = '{32'ha5a5_5a5a, 32'hfff5_4321, 32'hffff_3c0e};
    kept = '{32'h0000_5a5a, 32'h0005_4321, 32'h0000_3c0e};
    foreach (settings[i]) begin
      ahb_one(settings[i], 1'b1, written[i], outcome);
      check(!outcome.error && outcome.shape_ok, "writable_registers", $sformatf("write to 0x%03h gave ERROR", settings[i]));
      reg_read(settings[i], value);
      check(value == kept[i], "writable_registers", $sformatf("0x%03h reads %08h after a write of %08h, expected %08h", settings[i], value, written[i], kept[i]));
    end
    reg_write(REG_CONTROL, 32'h0);
    set_timeout(4096);
    set_retry(4, 32);
    reg_expect(REG_CONTROL, 32'hffff_ffff, 32'h0, "writable_registers");
    reg_expect(REG_TIMEOUT, 32'hffff_ffff, 32'd4096, "writable_registers");
    reg_expect(REG_RETRY, 32'hffff_ffff, 32'h0000_2004, "writable_registers");

    for (logic [11:0] address = REG_HIT_COUNT; address <= REG_SHOOTDOWN_COUNT; address += 12'd4) begin
      counters.push_back(address);
    end
    counters.push_back(REG_TX_PARITY_COUNT);
    nonzero = 0;
    foreach (counters[i]) begin
      reg_read(counters[i], value);
      expected.push_back(value);
      if (value != 0) begin
        nonzero++;
      end
    end
    check(nonzero >= 6, "writable_registers", $sformatf("only %0d counters were nonzero before their clears", nonzero));
    foreach (counters[i]) begin
      ahb_one(counters[i], 1'b1, read_only_patterns[i % 3], outcome);
      check(!outcome.error && outcome.shape_ok, "writable_registers", $sformatf("write to counter 0x%03h gave ERROR", counters[i]));
      expected[i] = 32'h0;
      foreach (counters[j]) begin
        reg_read(counters[j], value);
        check(value == expected[j], "writable_registers",
              $sformatf("counter 0x%03h reads %08h after the write to 0x%03h, expected %08h", counters[j], value, counters[i], expected[j]));
      end
    end
  endtask

  // Refused writes while translations flow, single and back to back with the settings
  // written in the traffic. Translations must leave in the meantime.
  task automatic read_only_in_traffic(logic [31:0] control, logic [31:0] timeout);
    ahb_outcome_t outcome;
    ahb_step_t steps[$];
    logic [31:0] expected[$];
    int unsigned delivered;
    delivered = u_scoreboard.delivered_total;
    foreach (read_only_addresses[r]) begin
      foreach (read_only_patterns[p]) begin
        ahb_one(read_only_addresses[r], 1'b1, read_only_patterns[p], outcome);
        expect_refused(outcome, read_only_addresses[r], read_only_patterns[p], "read_only_in_traffic", "while translations flow", 2);
        core_cycles(20);
      end
    end
    steps = '{ahb_step(REG_ID, 1'b1, 32'h0000_0000, 0), ahb_step(REG_CONTROL, 1'b0, 32'h0, -1),
              ahb_step(REG_CAPABILITY, 1'b1, 32'hffff_ffff, -1), ahb_step(REG_TIMEOUT, 1'b0, 32'h0, -1),
              ahb_step(REG_STATUS, 1'b1, 32'hffff_ffff, 0), ahb_step(REG_ID, 1'b0, 32'h0, 0),
              ahb_step(REG_CAPABILITY, 1'b0, 32'h0, -1), ahb_step(REG_STATUS, 1'b1, 32'h5a5a_a5a5, -1),
              ahb_step(REG_CONTROL, 1'b0, 32'h0, 0)};
    expected = '{32'h0, control, 32'h0, timeout, 32'h0, ID_VALUE, mt_entries, 32'h0, control};
    read_only_sequence(steps, expected, 32'hffff_ffff, "read_only_in_traffic", "while translations flow");
    core_cycles(20);
    check(u_scoreboard.delivered_total > delivered + 20, "read_only_in_traffic",
          $sformatf("only %0d translations left during the refused writes", u_scoreboard.delivered_total - delivered));
  endtask

  // reads of TIMEOUT until the slave answers OKAY after a reset
  task automatic wait_okay(string name, output logic [31:0] value);
    bit error;
    error = 1'b1;
    for (int attempt = 0; attempt < 200 && error; attempt++) begin
      u_ahb.read(REG_TIMEOUT, value, error);
    end
    check(!error, name, "no OKAY within 200 reads of TIMEOUT after the reset");
  endtask

  // clk_fab edges, and the last address phase on the AHB port with fab_rx_ready at its edge
  int unsigned fab_edges = 0;
  int unsigned address_edge = 0;
  bit address_rx_ready = 1'b0;
  always @(posedge clk_fab) begin
    fab_edges++;
    if (ahb_hsel && ahb_htrans[1] && ahb_hreadyout) begin
      address_edge = fab_edges;
      address_rx_ready = fab_rx_ready;
    end
  end

  // Reads of TIMEOUT after a fabric reset, back to back, until the address phase of one is
  // taken with fab_rx_ready high. The reads before it can find the core domain still held,
  // and any ERROR among them must start in the second cycle after the address phase. That
  // read must get OKAY and the kept value.
  task automatic reads_after_fabric_reset(int unsigned released);
    ahb_outcome_t outcome;
    int unsigned edges;
    bit ready;
    ready = 1'b0;
    for (int attempt = 0; attempt < 200 && !ready; attempt++) begin
      ahb_one(REG_TIMEOUT, 1'b0, 32'h0, outcome);
      edges = address_edge - released;
      ready = address_rx_ready;
      if (ready) begin
        check(!outcome.error && outcome.read_data == 32'd4096, "read_only_after_fabric_reset",
              $sformatf("read of TIMEOUT at clk_fab edge %0d after rst_fab_n, the first with fab_rx_ready high, gave %s", edges,
                        outcome.error ? string'("ERROR") : $sformatf("OKAY with %08h", outcome.read_data)));
      end
      else if (outcome.error) begin
        check(outcome.error_cycle == 2, "read_only_after_fabric_reset",
              $sformatf("ERROR of the read of TIMEOUT at clk_fab edge %0d after rst_fab_n, before fab_rx_ready rose, began in data-phase cycle %0d (2 expected)",
                        edges, outcome.error_cycle));
      end
    end
    check(ready, "read_only_after_fabric_reset", "fab_rx_ready still low at the address phase of 200 reads of TIMEOUT after rst_fab_n");
  endtask

  // A refused write whose address phase is the first clk_fab edge after rst_fab_n or
  // rst_core_n ends, and refused writes during a core reset, once for each register. When
  // the core domain is seen out of reset again, that is with fab_rx_ready high after a
  // fabric reset and from the 17th clk_fab edge after a core reset, a refused write gets the
  // ERROR of an unmapped address. On an idle block with the settings at their reset values.
  // The write after rst_fab_n falls in the fabric domain's own reset, so its ERROR starts
  // in the first cycle after the address phase. Every other ERROR here starts in the
  // second, whether or not the core domain is still seen in reset.
  task automatic read_only_resets();
    ahb_outcome_t outcome;
    logic [31:0] value;
    int unsigned released;
    foreach (read_only_addresses[r]) begin
      logic [11:0] address;
      ahb_step_t steps[$];
      ahb_outcome_t outcomes[$];
      address = read_only_addresses[r];

      // rst_fab_n alone keeps the registers
      @(posedge clk_fab);
      #(0.07ns);
      rst_fab_n = 1'b0;
      fab_cycles(24);
      #(0.05ns);
      rst_fab_n = 1'b1;
      released = fab_edges;
      ahb_one(address, 1'b1, read_only_patterns[r], outcome);
      expect_refused(outcome, address, read_only_patterns[r], "read_only_after_fabric_reset", "in the first clk_fab cycle after rst_fab_n", 1);
      reads_after_fabric_reset(released);
      ahb_one(address, 1'b1, read_only_patterns[r], outcome);
      expect_refused(outcome, address, read_only_patterns[r], "read_only_after_fabric_reset", "once fab_rx_ready is high after rst_fab_n", 2);
      reg_expect(REG_ID, 32'hffff_ffff, ID_VALUE, "read_only_after_fabric_reset");
      reg_expect(REG_CAPABILITY, 32'hffff_ffff, mt_entries, "read_only_after_fabric_reset");
      wait_join(4000);
      core_cycles(20);
      reg_expect(REG_STATUS, 32'hffff_ffff, status_idle(), "read_only_after_fabric_reset");

      // rst_core_n alone: ERROR from the second cycle for every transfer, refused writes too, back to back
      #(0.13ns);
      rst_core_n = 1'b0;
      fab_cycles(20);
      steps = '{ahb_step(address, 1'b1, 32'hffff_ffff, 0), ahb_step(REG_ID, 1'b0, 32'h0, -1), ahb_step(address, 1'b1, 32'h0, -1),
                ahb_step(REG_TIMEOUT, 1'b1, 32'h0000_0100, 0)};
      u_ahb.run(steps, outcomes);
      foreach (outcomes[k]) begin
        check(outcomes[k].error && outcomes[k].shape_ok && outcomes[k].error_cycle == 2, "read_only_in_core_reset",
              $sformatf("%s %s, step %0d%s, in a core reset gave %s", steps[k].write ? string'("write to") : string'("read of"), register_name(steps[k].address), k,
                        steps[k].gap < 0 ? string'(" pipelined") : string'(""),
                        !outcomes[k].error ? string'("OKAY") : !outcomes[k].shape_ok ? string'("a malformed ERROR")
                          : $sformatf("ERROR from data-phase cycle %0d (2 expected)", outcomes[k].error_cycle)));
      end
      fab_cycles(20);
      @(posedge clk_fab);
      #(0.05ns);
      rst_core_n = 1'b1;
      released = fab_edges;
      ahb_one(address, 1'b1, read_only_patterns[r], outcome);
      expect_refused(outcome, address, read_only_patterns[r], "read_only_after_core_reset", "in the first clk_fab cycle after rst_core_n", 2);

      // started at the 16th edge after the release, so that the address phase is the 17th
      check(fab_edges < released + 16, "read_only_after_core_reset", "the first write after the core reset ended after 16 clk_fab edges");
      while (fab_edges < released + 16) begin
        @(posedge clk_fab);
        #(0.05ns);
      end
      ahb_one(address, 1'b1, read_only_patterns[r], outcome);
      expect_refused(outcome, address, read_only_patterns[r], "read_only_after_core_reset", "at the 17th clk_fab edge after rst_core_n", 2);
      wait_okay("read_only_after_core_reset", value);
      check(value == 32'd4096, "read_only_after_core_reset", $sformatf("TIMEOUT reads %08h after the core reset", value));
      reg_expect(REG_ID, 32'hffff_ffff, ID_VALUE, "read_only_after_core_reset");
      reg_expect(REG_CAPABILITY, 32'hffff_ffff, mt_entries, "read_only_after_core_reset");
      wait_join(4000);
      core_cycles(20);
      reg_expect(REG_STATUS, 32'hffff_ffff, status_idle(), "read_only_after_core_reset");
      for (logic [11:0] counter = REG_HIT_COUNT; counter <= REG_SHOOTDOWN_COUNT; counter += 12'd4) begin
        reg_expect(counter, 32'hffff_ffff, 32'h0, "read_only_after_core_reset");
      end
    end
  endtask

  task automatic run_config();
    logic [15:0] context_id;
    logic [44:0] pages[2][$];
    logic [44:0] fresh[4];
    logic [31:0] value;
    logic [11:0] holes[5];
    int unsigned errors_before;
    bit error;
    int index;
    context_id = 16'h0B00;
    holes = '{12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC};
    u_agent.round_trip = 200ns;

    // reset values
    u_ahb.read(REG_TX_PARITY_COUNT, value, error);
    check(!error && value == 32'h0, "tx_parity_register", $sformatf("TX_PARITY_COUNT read gave %s with %08h after the first reset", error ? string'("ERROR") : string'("OKAY"), value));
    reg_expect(REG_CONTROL, 32'hffff_ffff, 32'h0, "register_defaults");
    reg_expect(REG_TIMEOUT, 32'hffff_ffff, 32'd4096, "register_defaults");
    reg_expect(REG_RETRY, 32'hffff_ffff, 32'h0000_2004, "register_defaults");
    reg_expect(REG_STATUS, 32'h00ff_ff01, {8'h00, 1'b0, 7'd0, u_agent.epoch, 8'h01}, "status_register");

    // writable fields
    reg_write(REG_CONTROL, 32'hffff_ffff);
    reg_expect(REG_CONTROL, 32'hffff_ffff, 32'h0000_ffff, "register_write_mask");
    reg_write(REG_TIMEOUT, 32'hffff_ffff);
    reg_expect(REG_TIMEOUT, 32'hffff_ffff, 32'h000f_ffff, "register_write_mask");
    reg_write(REG_RETRY, 32'hffff_ffff);
    reg_expect(REG_RETRY, 32'hffff_ffff, 32'h0000_ff0f, "register_write_mask");
    reg_write(REG_CONTROL, 32'h0);
    set_timeout(4096);
    set_retry(4, 32);

    // read-only registers keep their value, and a word write to one is refused with ERROR (release 1.2)
    u_ahb.write(REG_ID, 32'h1234_5678, error);
    check(error, "read_only_registers", "write to ID gave OKAY");
    reg_expect(REG_ID, 32'hffff_ffff, ID_VALUE, "read_only_registers");
    u_ahb.write(REG_CAPABILITY, 32'h0, error);
    check(error, "read_only_registers", "write to CAPABILITY gave OKAY");
    reg_expect(REG_CAPABILITY, 32'h0000_007f, mt_entries, "read_only_registers");
    u_ahb.write(REG_STATUS, 32'h0, error);
    check(error, "read_only_registers", "write to STATUS gave OKAY");

    // sizes, alignment and holes give the two-cycle ERROR
    u_ahb.transfer(REG_CONTROL, 1'b1, 3'd0, 32'h0000_00AA, value, error);
    check(error, "ahb_errors", "byte write gave OKAY");
    u_ahb.transfer(REG_CONTROL, 1'b1, 3'd1, 32'h0000_AAAA, value, error);
    check(error, "ahb_errors", "halfword write gave OKAY");
    reg_expect(REG_CONTROL, 32'hffff_ffff, 32'h0, "ahb_errors");
    u_ahb.transfer(REG_ID, 1'b0, 3'd0, 32'h0, value, error);
    check(error, "ahb_errors", "byte read gave OKAY");
    u_ahb.transfer(12'h006, 1'b0, 3'd2, 32'h0, value, error);
    check(error, "ahb_errors", "unaligned read gave OKAY");
    u_ahb.transfer(12'h005, 1'b1, 3'd2, 32'h0000_0055, value, error);
    check(error, "ahb_errors", "unaligned write gave OKAY");
    foreach (holes[i]) begin
      logic [11:0] hole;
      hole = holes[i];
      u_ahb.read(hole, value, error);
      check(error, "ahb_errors", $sformatf("read of unmapped 0x%03h gave OKAY", hole));
      u_ahb.write(hole, 32'hffff_ffff, error);
      check(error, "ahb_errors", $sformatf("write of unmapped 0x%03h gave OKAY", hole));
    end
    u_ahb.transfer(REG_TIMEOUT, 1'b1, 3'd3, 32'h0000_0100, value, error);
    check(error, "ahb_errors", "doubleword write gave OKAY");
    reg_expect(REG_TIMEOUT, 32'hffff_ffff, 32'd4096, "ahb_errors");

    // a put to a read-only page ends with status 3, first by replay and then as a hit
    begin
      logic [44:0] read_only;
      logic [31:0] errors_then;
      logic [31:0] errors_now;
      read_only = fresh_page(16'h40C0, 0);
      while (page_perm(16'h40C0, read_only, 0) != 2'b01) begin
        read_only = fresh_page(16'h40C0, 0);
      end
      reg_read(REG_ERROR_COUNT, errors_then);
      u_req0.push(request_word(next_tag(0), 1'b1, 16'h40C0, read_only, 12'h0));
      wait_idle("no_loss", 4000);
      u_req0.push(request_word(next_tag(0), 1'b1, 16'h40C0, read_only, 12'h0));
      wait_idle("no_loss", 4000);
      reg_read(REG_ERROR_COUNT, errors_now);
      check(errors_now - errors_then == 32'd2, "error_counter_hit",
            $sformatf("ERROR_COUNT rose by %0d for a refused put by replay and a refused put as a hit", errors_now - errors_then));
    end


    // event counters from a known sequence
    clear_counters();
    errors_before = u_scoreboard.status_count[1] + u_scoreboard.status_count[2] + u_scoreboard.status_count[3];
    for (int i = 0; i < 4; i++) begin
      fresh[i] = fresh_page(context_id, i % 2);
      void'(send(i % 2, context_id, fresh[i]));
      void'(send(i % 2, context_id, fresh[i]));
    end
    wait_idle("no_loss", 4000);
    core_cycles(20);
    for (int i = 0; i < 4; i++) begin
      void'(send(i % 2, context_id, fresh[i]));
    end
    wait_idle("no_loss", 4000);
    core_cycles(20);
    reg_expect(REG_HIT_COUNT, 32'hffff_ffff, 32'd4, "event_counters");
    reg_expect(REG_MISS_COUNT, 32'hffff_ffff, 32'd4, "event_counters");
    reg_expect(REG_MERGE_COUNT, 32'hffff_ffff, 32'd4, "event_counters");
    reg_expect(REG_FILL_COUNT, 32'hffff_ffff, 32'd4, "event_counters");

    // unknown opcodes are dropped and counted
    u_agent.send_word({4'h4, 124'h5A5A});
    u_agent.send_word({4'h7, 124'h0});
    u_agent.send_word({4'hF, 124'hFFFF_0000});
    core_cycles(100);
    reg_expect(REG_DROP_COUNT, 32'hffff_ffff, 32'd3, "drop_counter");

    // one NACKed page at a limit of 1
    set_retry(1, 8);
    void'(send(0, 16'hE0B0, fresh_page(16'hE0B0, 0)));
    wait_idle("no_loss", 4000);
    reg_expect(REG_NACK_COUNT, 32'hffff_ffff, 32'd2, "nack_counter");

    // one silent page at a short timeout
    set_timeout(300);
    void'(send(1, 16'hD0B0, fresh_page(16'hD0B0, 1)));
    wait_idle("no_loss", 4000);
    reg_expect(REG_TIMEOUT_COUNT, 32'hffff_ffff, 32'd2, "timeout_counter");
    set_timeout(4096);
    set_retry(4, 32);

    reg_expect(REG_ERROR_COUNT, 32'hffff_ffff,
               u_scoreboard.status_count[1] + u_scoreboard.status_count[2] + u_scoreboard.status_count[3] - errors_before, "error_counter");

    // shootdowns are counted and move the epoch
    index = u_agent.shootdown(SCOPE_PAGE, context_id, fresh[0]);
    wait_acknowledged(index, 3000, "shootdown_acknowledged");
    reg_expect(REG_SHOOTDOWN_COUNT, 32'hffff_ffff, 32'd1, "shootdown_counter");
    reg_expect(REG_STATUS, 32'h0000_ff01, {16'h0, u_agent.epoch, 8'h01}, "status_register");

    // refused writes to the read-only registers, alone and back to back, change no register
    read_only_cases();

    // a write clears only its own counter
    reg_write(REG_HIT_COUNT, 32'h0);
    reg_expect(REG_HIT_COUNT, 32'hffff_ffff, 32'd0, "counter_clear");
    reg_expect(REG_MISS_COUNT, 32'hffff_ffff, 32'd6, "counter_clear");

    // writes to every RW register and counter still get OKAY and take effect
    writable_registers();

    // every entry used once and freed, then each taken again by a page whose second request merges
    clear_counters();
    for (int round = 0; round < 2; round++) begin
      logic [44:0] reuse_pages[$];
      for (int i = 0; i < int'(mt_entries) - 2; i++) begin
        reuse_pages.push_back(fresh_page(context_id, i % 2));
        void'(send(i % 2, context_id, reuse_pages[i]));
        if (round == 1) begin
          void'(send(i % 2, context_id, reuse_pages[i]));
        end
      end
      wait_idle("no_loss", 6000);
    end
    core_cycles(20);
    reg_expect(REG_MISS_COUNT, 32'hffff_ffff, 2 * (mt_entries - 2), "merge_into_reused_entry");
    reg_expect(REG_MERGE_COUNT, 32'hffff_ffff, mt_entries - 2, "merge_into_reused_entry");
    reg_expect(REG_HIT_COUNT, 32'hffff_ffff, 32'd0, "merge_into_reused_entry");

    // refused writes just after each reset and in a core reset
    read_only_resets();

    // node id in the messages, and configuration writes during traffic
    reg_write(REG_CONTROL, 32'h5A3C);
    u_agent.change_node(16'h5A3C);
    make_hot_set(context_id, 45'hE000, 16, pages);
    feeding = 1'b1;
    fork
      feed_hot(context_id, pages, 20);
    join_none
    core_cycles(800);
    reg_write(REG_TIMEOUT, 3000);
    u_agent.timeout_cycles = 3000;
    reg_write(REG_RETRY, 32'h0000_1003);
    u_agent.backoff_cycles = 16;
    reg_write(REG_CONTROL, 32'h0101);
    u_agent.change_node(16'h0101);
    read_only_in_traffic(32'h0101, 32'd3000);
    core_cycles(800);
    reg_expect(REG_CONTROL, 32'hffff_ffff, 32'h0101, "config_write_in_traffic");
    reg_expect(REG_TIMEOUT, 32'hffff_ffff, 32'd3000, "config_write_in_traffic");
    feeding = 1'b0;
    wait_idle("no_loss", 4000);

    // none of this traffic was stored with a fault
    reg_expect(REG_TX_PARITY_COUNT, 32'hffff_ffff, 32'h0, "tx_parity_no_faults");
    u_ahb.write(REG_TX_PARITY_COUNT, 32'hffff_ffff, error);
    check(!error, "tx_parity_register", "write of TX_PARITY_COUNT gave ERROR");
    exercised = '{"register_id", "register_defaults", "register_write_mask", "read_only_registers", "ahb_errors", "ahb_error_response",
                  "event_counters", "error_counter", "error_counter_hit", "drop_counter", "nack_counter", "timeout_counter", "shootdown_counter", "counter_clear",
                  "node_id_in_messages", "config_write_in_traffic", "status_register", "merge_into_reused_entry", "tx_parity_register", "tx_parity_no_faults",
                  "read_only_reads", "read_only_write_error", "read_only_error_shape", "read_only_unchanged", "read_only_next_transfer", "read_only_after_transfer",
                  "writable_registers", "read_only_in_traffic", "read_only_in_core_reset", "read_only_after_core_reset", "read_only_after_fabric_reset"};
    if (parity_faults) begin
      parity_counts();
      parity_access_edges();
      exercised = {exercised, "tx_parity_count_exact", "tx_parity_read_window", "tx_parity_traffic", "tx_parity_clear", "tx_parity_clear_own",
                   "tx_parity_access_edge", "tx_parity_access_timing"};
    end
    else begin
      $display("NOTE the TX_PARITY_COUNT cases with parity faults need +tx_parity_context");
    end
  endtask

  // transmit parity faults

  function automatic logic [15:0] parity_context_id(logic [7:0] low);
    return {parity_context, low};
  endfunction

  function automatic int unsigned parity_words_since(realtime since);
    return u_agent.parity_words_by($realtime) - u_agent.parity_words_by(since);
  endfunction

  // misses of a faulty and a clean context on both lanes
  task automatic feed_parity_mix(int unsigned fault_percent);
    while (feeding) begin
      for (int lane = 0; lane < 2; lane++) begin
        if ((lane == 0 ? u_req0.queued() : u_req1.queued()) < 3) begin
          logic [15:0] context_id;
          context_id = $urandom_range(99) < fault_percent ? parity_context_id(8'(lane)) : 16'(16'h0B40 + lane);
          void'(send(lane, context_id, fresh_page(context_id, lane)));
        end
      end
      @(posedge clk_core);
    end
  endtask

  // the count must equal the faults taken since it was last known to be 0
  task automatic expect_parity_count(realtime since, string name);
    logic [31:0] value;
    int unsigned expected;
    wait_idle("no_loss", 8000);
    core_cycles(20);
    expected = parity_words_since(since);
    reg_read(REG_TX_PARITY_COUNT, value);
    check(value == expected, name, $sformatf("TX_PARITY_COUNT reads %0d, expected %0d", value, expected));
  endtask

  // the last fault taken, seen just after its clk_fab edge
  task automatic wait_parity_word();
    int unsigned taken;
    taken = u_agent.parity_times.size();
    while (u_agent.parity_times.size() == taken) begin
      @(posedge clk_fab);
      #(0.05ns);
    end
  endtask

  // Exact count over mixed traffic with back-pressure and a shootdown, read during the
  // traffic, then a clear of any value that leaves the other counters alone.
  task automatic parity_counts();
    logic [31:0] value;
    logic [31:0] misses_before;
    bit error;
    realtime since;
    int unsigned low;
    int unsigned high;
    int unsigned misses;
    reg_write(REG_TX_PARITY_COUNT, 32'h8000_0001);
    since = $realtime;
    misses = u_agent.misses;
    u_agent.tx_ready_percent = 60;
    feeding = 1'b1;
    fork
      feed_parity_mix(50);
    join_none
    for (int i = 0; i < 24; i++) begin
      core_cycles($urandom_range(150, 20));
      if (i == 8) begin
        void'(u_agent.shootdown(SCOPE_CONTEXT, parity_context_id(8'h00), '0));
      end
      u_ahb.read(REG_TX_PARITY_COUNT, value, error);
      low = u_agent.parity_words_by(u_ahb.address_time - 4 * fab_period + 1ps) - u_agent.parity_words_by(since);
      high = u_agent.parity_words_by(u_ahb.response_time - 1ps) - u_agent.parity_words_by(since);
      check(!error && value >= low && value <= high, "tx_parity_read_window",
            $sformatf("TX_PARITY_COUNT reads %0d in traffic, %0d to %0d faults taken around the read", value, low, high));
    end
    feeding = 1'b0;
    u_agent.tx_ready_percent = 100;
    expect_parity_count(since, "tx_parity_count_exact");
    check(parity_words_since(since) >= 24 && u_agent.misses - misses > parity_words_since(since), "tx_parity_traffic",
          $sformatf("%0d faults among %0d MISS messages", parity_words_since(since), u_agent.misses - misses));

    reg_read(REG_TX_PARITY_COUNT, value);
    reg_read(REG_MISS_COUNT, misses_before);
    clear_counters();
    reg_expect(REG_TX_PARITY_COUNT, 32'hffff_ffff, value, "tx_parity_clear_own");
    reg_write(REG_MISS_COUNT, 32'h0);
    reg_write(REG_TX_PARITY_COUNT, 32'h0000_5a5a);
    reg_expect(REG_TX_PARITY_COUNT, 32'hffff_ffff, 32'h0, "tx_parity_clear");
    reg_write(REG_MISS_COUNT, 32'h0);
    check(misses_before != 0, "tx_parity_clear_own", "MISS_COUNT was 0 before the clears");
    void'(send(0, parity_context_id(8'h00), fresh_page(parity_context_id(8'h00), 0)));
    wait_idle("no_loss", 4000);
    core_cycles(20);
    reg_expect(REG_MISS_COUNT, 32'hffff_ffff, 32'h1, "tx_parity_clear_own");
    reg_expect(REG_TX_PARITY_COUNT, 32'hffff_ffff, 32'h1, "tx_parity_clear");
  endtask

  // One fault is taken at a chosen clk_fab edge, from 5 before the address phase of a read
  // or a clear of the count to 12 after it. A fault is either before the access, so the
  // read includes it and the clear removes it, or after it, so the read leaves it out and
  // the clear keeps it. Some offset puts the fault in the cycle of the clear.
  task automatic parity_access_edges();
    int included[int];
    int kept[int];
    int response_offset[int];
    int first_kept;
    realtime answer;
    u_agent.round_trip = 100ns;
    for (int offset = -5; offset <= 12; offset++) begin
      for (int clear = 0; clear < 2; clear++) begin
        logic [31:0] start_value;
        logic [31:0] value;
        logic [31:0] end_value;
        bit error;
        int unsigned taken;
        int address_wait;
        int grant_wait;
        int measured;
        logic [15:0] context_id;
        context_id = parity_context_id(8'h10);
        reg_read(REG_TX_PARITY_COUNT, start_value);
        u_agent.tx_hold = 1'b1;
        void'(send(0, context_id, fresh_page(context_id, 0)));
        while (!fab_tx_valid) begin
          @(posedge clk_fab);
        end
        fab_cycles(4);
        taken = u_agent.parity_times.size();

        // the master's address phase is the edge after its start, the grant's word is taken two edges after it
        address_wait = offset > 0 ? 0 : 1 - offset;
        grant_wait = offset > 0 ? offset - 1 : 0;
        @(posedge clk_fab);
        #(0.1ns);
        fork
          begin
            if (address_wait > 0) begin
              fab_cycles(address_wait);
              #(0.1ns);
            end
            u_ahb.transfer(REG_TX_PARITY_COUNT, clear[0], 3'd2, 32'h0000_0100 + offset, value, error);
          end
          begin
            if (grant_wait > 0) begin
              fab_cycles(grant_wait);
              #(0.1ns);
            end
            u_agent.tx_grant = 1;
          end
        join
        for (int waited = 0; waited < 40 && u_agent.parity_times.size() == taken; waited++) begin
          @(posedge clk_fab);
        end
        u_agent.tx_hold = 1'b0;
        measured = u_agent.parity_times.size() == taken + 1 ? int'((u_agent.parity_times[taken] - u_ahb.address_time) / fab_period) : 99;
        answer = u_ahb.response_time - u_ahb.address_time;
        check(!error && measured == offset, "tx_parity_access_timing",
              $sformatf("fault meant for edge %0d of the %s was taken at edge %0d (%0d taken)", offset, clear != 0 ? string'("clear") : string'("read"), measured,
                        u_agent.parity_times.size() - taken));
        wait_idle("no_loss", 4000);
        core_cycles(20);
        reg_read(REG_TX_PARITY_COUNT, end_value);
        if (clear) begin
          kept[offset] = end_value;
          response_offset[offset] = int'(answer / fab_period);
        end
        else begin
          included[offset] = value - start_value;
          check(end_value == start_value + 1, "tx_parity_count_exact", $sformatf("TX_PARITY_COUNT moved from %0d to %0d for one fault", start_value, end_value));
        end
      end
    end

    first_kept = 99;
    foreach (kept[offset]) begin
      check(included[offset] + kept[offset] == 1, "tx_parity_access_edge",
            $sformatf("a fault at edge %0d is %0d times in a read and %0d times kept by a clear", offset, included[offset], kept[offset]));
      if (kept[offset] == 1 && first_kept == 99) begin
        first_kept = offset;
      end
      check(kept[offset] == (offset >= first_kept), "tx_parity_access_edge", $sformatf("a clear removes a fault at edge %0d after keeping one before", offset));
      if (offset <= -4) begin
        check(included[offset] == 1, "tx_parity_read_window", $sformatf("a read leaves out a fault taken %0d edges before its address phase", -offset));
      end
      if (offset >= response_offset[offset]) begin
        check(kept[offset] == 1, "tx_parity_read_window", $sformatf("a clear removes a fault taken at edge %0d, after its response at %0d", offset, response_offset[offset]));
      end
    end
    $display("NOTE TX_PARITY_COUNT: a clear keeps a fault taken from edge %0d after its address phase on", first_kept);
    u_agent.round_trip = 200ns;
  endtask

  // rst_core_n alone, 0 to 3 clk_fab cycles after a fault was taken, for 8 to 32 core
  // cycles: the count restarts from 0. Words that leave after such a reset but before its
  // JOIN reach the core while it holds, so only the faults after the JOIN count. A reset
  // shorter than the specified 8 cycles can lose a request taken at the edge where the
  // block first sees it, so none is used.
  task automatic parity_core_resets();
    logic [31:0] value;
    bit error;
    int lengths[6];
    int unsigned residues;
    int unsigned held;
    realtime last_reset;
    realtime asserted;
    lengths = '{32, 8, 9, 10, 11, 13};
    u_agent.round_trip = 200ns;
    u_agent.tx_ready_percent = 70;
    residues = 0;
    held = 0;
    last_reset = $realtime;
    foreach (lengths[round]) begin
      feeding = 1'b1;
      fork
        feed_parity_mix(70);
      join_none
      core_cycles(600 + 40 * round);
      wait_parity_word();
      if (round % 4 > 0) begin
        fab_cycles(round % 4);
        #(0.05ns);
      end
      rst_core_n = 1'b0;
      asserted = $realtime;
      if (parity_words_since(last_reset) % 8 != 0) begin
        residues++;
      end
      core_cycles(lengths[round]);
      #(0.05ns);
      rst_core_n = 1'b1;
      u_ahb.read(REG_TX_PARITY_COUNT, value, error);
      check(error || value == 0, "tx_parity_first_read_after_reset", $sformatf("first read after a core reset gave %0d", value));
      wait_join(4000);
      last_reset = u_agent.join_time;
      held += u_agent.parity_words_by(u_agent.join_time) - u_agent.parity_words_by(asserted);
      core_cycles(800);
      feeding = 1'b0;
      expect_parity_count(u_agent.join_time, "tx_parity_core_reset");
    end
    $display("NOTE TX_PARITY_COUNT: %0d faults taken between a core reset and its JOIN, none counted", held);
    check(residues >= 3, "tx_parity_reset_cases", $sformatf("the Gray count was a multiple of 8 at %0d of 6 resets", 6 - residues));
    u_agent.tx_ready_percent = 100;
  endtask

  // rst_fab_n alone, with the last faults taken 1 to 4 clk_fab cycles before it: the count goes on
  task automatic parity_fabric_resets();
    logic [31:0] value;
    bit error;
    realtime since;
    int unsigned residues;
    realtime last_reset;
    u_agent.round_trip = 200ns;
    u_agent.tx_ready_percent = 70;
    reg_write(REG_TX_PARITY_COUNT, 32'h0);
    since = $realtime;
    residues = 0;
    last_reset = $realtime;
    for (int lag = 0; lag < 4; lag++) begin
      feeding = 1'b1;
      fork
        feed_parity_mix(70);
      join_none
      core_cycles(600 + 40 * lag);
      wait_parity_word();
      fab_cycles(lag);

      // the fabric takes no word in its own reset, so the last one comes at most one edge before it
      u_agent.tx_hold = 1'b1;
      @(posedge clk_fab);
      #(0.07ns);
      rst_fab_n = 1'b0;
      if (parity_words_since(last_reset) % 8 != 0) begin
        residues++;
      end
      fab_cycles(24);
      #(0.05ns);
      rst_fab_n = 1'b1;
      last_reset = $realtime;
      u_ahb.read(REG_TX_PARITY_COUNT, value, error);
      check(error || value == parity_words_since(since), "tx_parity_first_read_after_reset",
            $sformatf("first read after a fabric reset gave %0d for %0d faults", value, parity_words_since(since)));
      u_agent.tx_hold = 1'b0;
      wait_join(4000);
      core_cycles(800);
      feeding = 1'b0;
      expect_parity_count(since, "tx_parity_fabric_reset");
    end
    check(residues >= 2, "tx_parity_reset_cases", $sformatf("the Gray count was a multiple of 8 at %0d of 4 resets", 4 - residues));
    u_agent.tx_ready_percent = 100;
  endtask

  task automatic run_random();
    logic [15:0] contexts[4];
    logic [44:0] pools[4][$];
    int scope;
    contexts = '{16'h0C00, 16'h0C01, 16'h0D12, 16'hF0C0};
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 24; i++) begin
        pools[c].push_back(45'h2_0000 + 45'(c * 64 + i));
      end
    end
    u_agent.failure_budget = 2;
    scan_clock_running = 1'b1;

    feeding = 1'b1;
    fork
      begin
        while (feeding) begin
          for (int lane = 0; lane < 2; lane++) begin
            if ((lane == 0 ? u_req0.queued() : u_req1.queued()) < 4) begin
              int c;
              c = $urandom_range(99) < 4 ? 3 : $urandom_range(2);
              if ($urandom_range(99) < 10) begin
                void'(send(lane, contexts[c], fresh_page(contexts[c], $urandom_range(1))));
              end
              else begin
                void'(send(lane, contexts[c], pools[c][$urandom_range(pools[c].size() - 1)]));
              end
            end
          end
          @(posedge clk_core);
        end
      end
    join_none

    for (int phase = 0; phase < 12; phase++) begin
      u_agent.round_trip = $urandom_range(400, 80) * 1ns;
      u_agent.nack_percent = $urandom_range(15);
      u_agent.stale_percent = $urandom_range(15);
      u_agent.old_tag_percent = $urandom_range(30);
      u_agent.rx_valid_percent = $urandom_range(100, 50);
      u_agent.tx_ready_percent = $urandom_range(100, 50);
      u_req0.valid_percent = $urandom_range(100, 40);
      u_req1.valid_percent = $urandom_range(100, 40);
      u_sink0.mode = $urandom_range(1) != 0 ? u_sink0.READY_RANDOM : u_sink0.READY_ALWAYS;
      u_sink0.ready_percent = $urandom_range(100, 30);
      u_sink1.mode = $urandom_range(1) != 0 ? u_sink1.READY_RANDOM : u_sink1.READY_ALWAYS;
      u_sink1.ready_percent = $urandom_range(100, 30);
      core_cycles($urandom_range(600, 300));
      scope = $urandom_range(2);
      void'(u_agent.shootdown(scope[1:0], contexts[$urandom_range(2)], pools[0][$urandom_range(23)]));
      core_cycles($urandom_range(600, 300));
      if (phase == 5) begin
        reg_write(REG_TIMEOUT, 2500);
        u_agent.timeout_cycles = 2500;
      end
    end
    feeding = 1'b0;
    u_req0.valid_percent = 100;
    u_req1.valid_percent = 100;
    u_sink0.mode = u_sink0.READY_ALWAYS;
    u_sink1.mode = u_sink1.READY_ALWAYS;
    u_agent.rx_valid_percent = 100;
    u_agent.tx_ready_percent = 100;
    wait_idle("no_loss", 20000);
    wait_all_acknowledged(6000);
    exercised = '{"translated_mapping", "shootdown_respected", "page_order"};
  endtask

  // the page-table function must agree with the reference model's table
  task automatic check_page_table();
    logic [127:0] table_lines[64];
    $readmemh("tests/cases/page_table.hex", table_lines);
    foreach (table_lines[i]) begin
      logic [15:0] context_id;
      logic [44:0] vpn;
      int unsigned version;
      context_id = table_lines[i][127:112];
      vpn = table_lines[i][108:64];
      version = {16'd0, table_lines[i][63:48]};
      check(page_ppn(context_id, vpn, version) == table_lines[i][41:2] && page_perm(context_id, vpn, version) == table_lines[i][1:0],
            "page_table_agrees", $sformatf("page %04h:%011h version %0d differs from the reference table", context_id, vpn, version));
    end
  endtask

  // so must the message builders
  task automatic check_messages();
    logic [127:0] words[32];
    logic [127:0] built[32];
    $readmemh("tests/cases/messages.hex", words);
    for (int i = 0; i < 8; i++) begin
      built[i] = fill_word(6'((i * 7) % 64), 4'(i), 8'(8'h40 + i), 2'(i % 4), page_ppn(16'(16'h0100 + i), 45'(45'h1000 + i), i), 2'(i % 4));
      built[8 + i] = nack_word(6'((i * 5) % 64), 4'(15 - i), 8'(8'h80 + i));
      built[16 + i] = shootdown_word(8'(8'h10 + i), 2'(i % 4), 8'(8'h41 + i), 16'(16'h0200 + i), 45'(45'h2000 + 3 * i));
      built[24 + i] = join_ack_word(8'(i + 1), 8'(8'h40 + 2 * i));
    end
    foreach (words[i]) begin
      check(words[i] == built[i], "message_builders_agree", $sformatf("message %0d is %032h, the reference model has %032h", i, built[i], words[i]));
    end
  endtask

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    foreach (exercised[i]) begin
      expect_exercised(exercised[i]);
    end
    $display("RESULT test=%s seed=%0d accepted=%0d/%0d delivered=%0d/%0d misses=%0d shootdowns=%0d joins=%0d",
             test_name, seed, u_scoreboard.accepted[0], u_scoreboard.accepted[1], u_scoreboard.delivered[0], u_scoreboard.delivered[1],
             u_agent.misses, shootdowns.size(), u_agent.joins);
    foreach (pass_counts[name]) begin
      $display("CHECK %s passed %0d failed %0d", name, pass_counts[name], fail_counts.exists(name) ? fail_counts[name] : 0);
    end
    foreach (fail_counts[name]) begin
      if (!pass_counts.exists(name)) begin
        $display("CHECK %s passed 0 failed %0d", name, fail_counts[name]);
      end
    end
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d failed checks", fail_count);
    end
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    parity_faults = $value$plusargs("tx_parity_context=%h", parity_context);
    u_agent.parity_faults = parity_faults;
    u_agent.parity_context = parity_context;
    u_agent.trace = $test$plusargs("trace");
    u_scoreboard.trace = $test$plusargs("trace");
    void'($urandom(seed));
    case (test_name)
      "missrate", "random": run_limit = 200us;
      default: run_limit = 120us;
    endcase

    check_page_table();
    check_messages();
    start_up();

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "missrate": run_missrate();
      "idle": run_idle();
      "merge": run_merge();
      "backpressure": run_backpressure();
      "shootdown": run_shootdown();
      "retry": run_retry();
      "reset_core": run_reset_core();
      "reset_fab": run_reset_fab();
      "config": run_config();
      "random": run_random();
      default: fail("bench_usage", $sformatf("unknown test %s", test_name));
    endcase

    wait_idle("no_loss", 20000);
    wait_all_acknowledged(6000);
    check(u_agent.join_state == u_agent.JOINED, "join_after_reset", "the run ended between JOIN and JOIN_ACK");
    core_cycles(50);
    finish_run();
  end

endmodule
