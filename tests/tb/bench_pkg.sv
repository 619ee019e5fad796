package bench_pkg;

  import rtu_pkg::*;

  // page classes, chosen by the top nibble of the context
  localparam logic [3:0] CLASS_FAULT = 4'hF;
  localparam logic [3:0] CLASS_NACK = 4'hE;
  localparam logic [3:0] CLASS_SILENT = 4'hD;

  // a physical page that no page-table version produces, carried by answers the block must drop
  localparam logic [39:0] POISON_PPN = 40'hBAD_0DD_BAD;

  localparam int FAIL_LINES = 40;

  // page table

  function automatic longint unsigned mix(longint unsigned value);
    longint unsigned x;
    x = value;
    x = x ^ (x >> 31);
    x = x * 64'h7fb5d329728ea185;
    x = x ^ (x >> 27);
    x = x * 64'h81dadef4bc2dd44d;
    x = x ^ (x >> 33);
    return x;
  endfunction

  function automatic longint unsigned page_hash(logic [15:0] context_id, logic [44:0] vpn, int unsigned version);
    longint unsigned key;
    key = {19'd0, vpn} ^ ({48'd0, context_id} << 45);
    return mix(key ^ mix(64'h9e3779b97f4a7c15 + longint'(version)));
  endfunction

  function automatic logic [39:0] page_ppn(logic [15:0] context_id, logic [44:0] vpn, int unsigned version);
    longint unsigned hash;
    logic [39:0] ppn;
    hash = page_hash(context_id, vpn, version);
    ppn = hash[39:0];
    if (ppn == '0 || ppn == POISON_PPN) begin
      ppn = 40'd1;
    end
    return ppn;
  endfunction

  function automatic logic [1:0] page_perm(logic [15:0] context_id, logic [44:0] vpn, int unsigned version);
    longint unsigned hash;
    logic [7:0] draw;
    hash = page_hash(context_id, vpn, version);
    draw = hash[63:56];
    if (draw < 8'd224) begin
      return 2'b11;
    end
    if (draw < 8'd240) begin
      return 2'b01;
    end
    if (draw < 8'd252) begin
      return 2'b10;
    end
    return 2'b00;
  endfunction

  function automatic logic [3:0] page_class(logic [15:0] context_id);
    return context_id[15:12];
  endfunction

  function automatic logic [60:0] page_key(logic [15:0] context_id, logic [44:0] vpn);
    return {context_id, vpn};
  endfunction

  // request and message words

  function automatic logic [127:0] request_word(logic [53:0] tag, bit write, logic [15:0] context_id, logic [44:0] vpn, logic [11:0] offset);
    return {tag, write, context_id, vpn, offset};
  endfunction

  function automatic logic [127:0] fill_word(logic [5:0] entry, logic [3:0] attempt, logic [7:0] epoch, logic [1:0] status, logic [39:0] ppn, logic [1:0] perm);
    return {OP_FILL, entry, attempt, epoch, status, ppn, perm, 62'd0};
  endfunction

  function automatic logic [127:0] nack_word(logic [5:0] entry, logic [3:0] attempt, logic [7:0] epoch);
    return {OP_NACK, entry, attempt, epoch, 106'd0};
  endfunction

  function automatic logic [127:0] shootdown_word(logic [7:0] id, logic [1:0] scope, logic [7:0] epoch, logic [15:0] context_id, logic [44:0] vpn);
    return {OP_SHOOTDOWN, id, scope, epoch, context_id, vpn, 45'd0};
  endfunction

  function automatic logic [127:0] join_ack_word(logic [7:0] join_number, logic [7:0] epoch);
    return {OP_JOIN_ACK, join_number, 2'd0, epoch, 106'd0};
  endfunction

  // checks

  int unsigned fail_count = 0;
  int unsigned pass_counts[string];
  int unsigned fail_counts[string];

  function automatic void pass(string name);
    if (pass_counts.exists(name)) begin
      pass_counts[name] = pass_counts[name] + 1;
    end
    else begin
      pass_counts[name] = 1;
    end
  endfunction

  function automatic void fail(string name, string message);
    fail_count = fail_count + 1;
    if (fail_counts.exists(name)) begin
      fail_counts[name] = fail_counts[name] + 1;
    end
    else begin
      fail_counts[name] = 1;
    end
    if (fail_count <= FAIL_LINES) begin
      $display("BENCH FAIL %s at %0.3f ns: %s", name, $realtime / 1ns, message);
    end
  endfunction

  function automatic void check(bit condition, string name, string message);
    if (condition) begin
      pass(name);
    end
    else begin
      fail(name, message);
    end
  endfunction

  // a check that a run names must have been evaluated at least once
  function automatic void expect_exercised(string name);
    if (!pass_counts.exists(name) && !fail_counts.exists(name)) begin
      fail(name, "check never exercised in this run");
    end
  endfunction

  // AHB-Lite transfers given to the master as one sequence. A step with gap -1 presents its
  // address phase during the data phase of the step before (pipelined), so it is taken at the
  // edge that ends that response. A gap of n >= 0 leaves n idle cycles between that edge and
  // its address phase. error_cycle counts the data-phase edges to the first ERROR cycle.

  typedef struct {
    logic [11:0] address;
    bit write;
    logic [2:0] size;
    logic [31:0] data;
    int gap;
  } ahb_step_t;

  typedef struct {
    bit error;
    logic [31:0] read_data;
    int error_cycle;
    int cycles;
    bit shape_ok;
  } ahb_outcome_t;

  function automatic ahb_step_t ahb_step(logic [11:0] address, bit write, logic [31:0] data, int gap);
    ahb_step_t step;
    step.address = address;
    step.write = write;
    step.size = 3'd2;
    step.data = data;
    step.gap = gap;
    return step;
  endfunction

  // shootdown log

  typedef struct {
    logic [7:0] id;
    logic [7:0] epoch;
    logic [1:0] scope;
    logic [15:0] context_id;
    logic [44:0] vpn;
    bit acked;
    bit by_join;
    realtime sent_time;
    realtime ack_time;
  } shootdown_record_t;

  shootdown_record_t shootdowns[$];

  function automatic bit covers(int index, logic [15:0] context_id, logic [44:0] vpn);
    case (shootdowns[index].scope)
      SCOPE_PAGE: return shootdowns[index].context_id == context_id && shootdowns[index].vpn == vpn;
      SCOPE_CONTEXT: return shootdowns[index].context_id == context_id;
      default: return 1'b1;
    endcase
  endfunction

  // the version of a page counts the shootdowns that covered it
  function automatic int unsigned version_now(logic [15:0] context_id, logic [44:0] vpn);
    int unsigned count;
    count = 0;
    foreach (shootdowns[i]) begin
      if (covers(i, context_id, vpn)) begin
        count++;
      end
    end
    return count;
  endfunction

  // the oldest version still allowed out of the block at time now
  function automatic int unsigned version_floor(logic [15:0] context_id, logic [44:0] vpn, realtime now);
    int unsigned count;
    count = 0;
    foreach (shootdowns[i]) begin
      if (shootdowns[i].acked && shootdowns[i].ack_time < now && covers(i, context_id, vpn)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int unacked_shootdowns();
    int count;
    count = 0;
    foreach (shootdowns[i]) begin
      if (!shootdowns[i].acked) begin
        count++;
      end
    end
    return count;
  endfunction

  // clock activity, counted by the probes bound into the clock gate and flip-flop cells

  string gate_names[$];
  longint unsigned gate_edges[$];
  int unsigned registers_seen = 0;
  int unsigned registers_clocked = 0;
  int unsigned activity_window = 0;
  bit activity_counting = 1'b0;

  function automatic bit text_has(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int enrol_gate(string name);
    gate_names.push_back(name);
    gate_edges.push_back(0);
    return gate_names.size() - 1;
  endfunction

  function automatic void start_activity_window();
    foreach (gate_edges[i]) begin
      gate_edges[i] = 0;
    end
    registers_clocked = 0;
    activity_window++;
    activity_counting = 1'b1;
  endfunction

endpackage
