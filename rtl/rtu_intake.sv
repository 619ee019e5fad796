module rtu_intake
  import rtu_pkg::*;
#(
  parameter int MT_ENTRIES = 48
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        test_mode,

  input  logic                        req0_valid,
  output logic                        req0_ready,
  input  logic [127:0]                req0_data,
  input  logic                        req1_valid,
  output logic                        req1_ready,
  input  logic [127:0]                req1_data,

  output logic [1:0]                  lookup_valid,
  output logic [1:0]                  lookup_lane,
  output logic [1:0][127:0]           lookup_word,
  output logic [1:0][KEY_W-1:0]       lookup_key,
  output logic [1:0]                  access_valid,
  output logic [1:0]                  access_write,
  output logic [1:0]                  access_sweep,
  output logic [1:0][INDEX_W-1:0]     access_set,
  output logic [1:0][WAYS-1:0]        access_ways,
  output logic [KEY_W-1:0]            fill_held_key,
  output logic [127:0]                fill_held_word,
  output logic [1:0]                  lane_cancel,

  input  logic [1:0]                  st_valid,
  input  logic [1:0]                  st_lane,
  input  logic [1:0]                  dc_valid,
  input  logic [1:0][1:0]             dc_action,
  input  logic [1:0][ENTRY_W-1:0]     dc_entry,

  input  logic [MT_ENTRIES-1:0]       entry_busy,
  input  logic [ENTRY_W:0]            free_entries,
  input  logic [SLOT_W:0]             park_space,
  input  logic [1:0][3:0]             out_space,
  output logic [1:0][2:0]             out_reserved,

  input  logic                        fill_valid,
  input  logic [KEY_W-1:0]            fill_key,
  input  logic [127:0]                fill_word,
  output logic                        fill_ready,
  output logic                        fill_busy,
  input  logic [1:0]                  fill_way_valid,
  input  logic [1:0][WAYS-1:0]        fill_way,

  input  logic [1:0]                  sweep_valid,
  input  logic [1:0]                  sweep_write,
  input  logic [1:0][INDEX_W-1:0]     sweep_set,
  input  logic [1:0][WAYS-1:0]        sweep_ways,
  input  logic                        sweep_active,
  input  logic                        cache_ready,
  output logic                        lookup_busy,

  output logic [1:0]                  bank_wake,
  output logic                        mt_wake
);

  localparam int DEPTH = 8;
  localparam int POINTER_W = 4;
  localparam int AGE_W = 5;

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_READ,
    FILL_WAIT,
    FILL_WRITE
  } fill_state_t;

  logic [1:0]                 request_valid;
  logic [127:0]               request_data [2];
  logic [1:0]                 ready_q;

  logic [1:0]                 port_valid;
  // packed: each lane is written under its own gated clock (see rtu_output)
  logic [1:0][127:0]          port_word;
  logic [1:0]                 port_clk;
  logic [SET_W-1:0]           port_set [2];

  logic [127:0]               queue_word [2][DEPTH];
  logic [SET_W-1:0]           queue_set [2][DEPTH];
  logic [AGE_W-1:0]           queue_age [2][DEPTH];
  logic [POINTER_W-1:0]       head_ptr [2];
  logic [POINTER_W-1:0]       issue_ptr [2];
  logic [POINTER_W-1:0]       tail_ptr [2];
  logic [2:0]                 in_flight [2];
  logic [1:0]                 blocked;
  logic [ENTRY_W-1:0]         block_entry [2];
  logic                       tie_lane;

  logic [1:0]                 backlog;
  logic [1:0]                 present;
  logic [127:0]               candidate_word [2];
  logic [SET_W-1:0]           candidate_set [2];
  logic [AGE_W-1:0]           candidate_age [2];
  logic [1:0]                 candidate_bank;

  logic [1:0]                 lane_retire;
  logic [ENTRY_W-1:0]         cancel_entry [2];
  logic [1:0]                 entry_held;

  fill_state_t                fill_state;
  logic                       fill_bank;
  logic [INDEX_W-1:0]         fill_index;
  logic [WAYS-1:0]            fill_ways;
  logic [SET_W-1:0]           fill_set;
  logic                       fill_take;
  logic [1:0]                 fill_slot;
  fill_state_t                fill_state_next;
  logic                       fill_bank_next;
  logic [(1<<ENTRY_W)-1:0]    busy_padded;

  logic [1:0]                 bank_taken;
  logic [1:0]                 open;
  logic [1:0]                 want;
  logic [3:0]                 reserved_total;
  logic                       one_credit;
  logic                       two_credits;
  logic                       first;
  logic                       tie;
  logic                       lane1_older;
  logic [1:0]                 grant;
  logic [1:0]                 bank_lane;
  logic [1:0]                 bank_lookup;

  logic [POINTER_W-1:0]       occupancy_next [2];
  logic [1:0]                 port_valid_next;
  logic [1:0]                 blocked_next;
  logic [1:0]                 backlog_next;
  logic [1:0]                 pending_next;
  logic [1:0]                 access_valid_next;

  assign request_valid = {req1_valid, req0_valid};
  assign request_data[0] = req0_data;
  assign request_data[1] = req1_data;
  assign req0_ready = ready_q[0];
  assign req1_ready = ready_q[1];

  // port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= '0;
    end else begin
      port_valid <= port_valid_next;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_port
    assign port_valid_next[l] = request_valid[l] & ready_q[l];
    assign port_set[l] = set_hash(port_word[l][REQ_CONTEXT_LSB +: CONTEXT_W], port_word[l][REQ_VPN_LSB +: VPN_W]);

    // The port word is clocked only when a request is taken, to keep the idle clock
    // power low. The enable comes from the request valid, well inside the period.
    rtu_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (port_valid_next[l]),
      .test_enable (test_mode),
      .gated_clk   (port_clk[l])
    );

    always_ff @(posedge port_clk[l]) begin
      port_word[l] <= request_data[l];
    end
  end

  // decisions seen at DC
  // A decision counts only with the bank's lookup beside it, because the bank drops
  // the younger lookups of a cancelled lane.
  always_comb begin
    lane_cancel = '0;
    lane_retire = '0;
    cancel_entry[0] = dc_entry[0];
    cancel_entry[1] = dc_entry[0];
    for (int b = 0; b < 2; b++) begin
      if (dc_valid[b] && st_valid[b]) begin
        if (dc_action[b] == DC_CANCEL) begin
          lane_cancel[st_lane[b]] = 1'b1;
          cancel_entry[st_lane[b]] = dc_entry[b];
        end else begin
          lane_retire[st_lane[b]] = 1'b1;
        end
      end
    end
  end

  // candidates, the oldest request of each lane not yet issued
  for (genvar l = 0; l < 2; l++) begin : g_candidate
    assign backlog[l] = issue_ptr[l] != tail_ptr[l];
    assign present[l] = backlog[l] | port_valid[l];
    assign candidate_word[l] = backlog[l] ? queue_word[l][issue_ptr[l][2:0]] : port_word[l];
    assign candidate_set[l] = backlog[l] ? queue_set[l][issue_ptr[l][2:0]] : port_set[l];
    assign candidate_age[l] = backlog[l] ? queue_age[l][issue_ptr[l][2:0]] : '0;
    assign candidate_bank[l] = candidate_set[l][0];
    assign out_reserved[l] = in_flight[l];
  end

  // bank slots: sweeps, then fills, then lookups
  assign fill_set = set_hash(fill_key[VPN_W +: CONTEXT_W], fill_key[VPN_W-1:0]);

  for (genvar b = 0; b < 2; b++) begin : g_slot
    assign fill_slot[b] = (fill_state == FILL_READ || fill_state == FILL_WRITE) && fill_bank == b && !sweep_valid[b];
    assign bank_taken[b] = sweep_valid[b] | fill_slot[b];
  end

  // arbitration and credits
  assign reserved_total = {1'b0, in_flight[0]} + {1'b0, in_flight[1]};
  assign one_credit = ({3'b0, reserved_total} < free_entries) && ({6'b0, reserved_total} < park_space);
  assign two_credits = ({3'b0, reserved_total} + 7'd1 < free_entries) && ({6'b0, reserved_total} + 10'd1 < park_space);

  for (genvar l = 0; l < 2; l++) begin : g_want
    assign open[l] = present[l] & ~blocked[l] & ~lane_cancel[l] & ~sweep_active;
    assign want[l] = open[l] && ({1'b0, in_flight[l]} < out_space[l]) && !bank_taken[candidate_bank[l]];
  end

  // Requests accepted in one cycle have equal ages, and then the lanes take turns.
  assign tie = candidate_age[0] == candidate_age[1];
  assign lane1_older = tie ? tie_lane : (candidate_age[1] > candidate_age[0]);
  assign first = want[1] & (~want[0] | lane1_older);

  always_comb begin
    grant = '0;
    grant[first] = want[first] & one_credit;
    grant[~first] = want[~first] & two_credits & (candidate_bank[0] != candidate_bank[1]);
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank_lane
    assign bank_lane[b] = grant[1] && candidate_bank[1] == b;
    assign bank_lookup[b] = (grant[0] && candidate_bank[0] == b) || (grant[1] && candidate_bank[1] == b);
    assign access_valid_next[b] = sweep_valid[b] | fill_slot[b];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tie_lane <= 1'b0;
    end else if (want[0] && want[1] && tie && candidate_bank[0] == candidate_bank[1]) begin
      tie_lane <= ~tie_lane;
    end
  end

  // lookup registers
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= '0;
      lookup_lane <= '0;
      access_valid <= '0;
    end else begin
      lookup_valid <= bank_lookup;
      lookup_lane <= bank_lane;
      access_valid <= access_valid_next;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_lookup
    always_ff @(posedge clk) begin
      if (bank_lookup[b]) begin
        lookup_word[b] <= candidate_word[bank_lane[b]];
        lookup_key[b] <= {candidate_word[bank_lane[b]][REQ_CONTEXT_LSB +: CONTEXT_W], candidate_word[bank_lane[b]][REQ_VPN_LSB +: VPN_W]};
      end
      if (sweep_valid[b]) begin
        access_write[b] <= sweep_write[b];
        access_sweep[b] <= 1'b1;
        access_ways[b] <= sweep_ways[b];
        access_set[b] <= sweep_set[b];
      end else if (fill_slot[b]) begin
        access_write[b] <= fill_state == FILL_WRITE;
        access_sweep[b] <= 1'b0;
        access_ways[b] <= fill_ways;
        access_set[b] <= fill_index;
      end else if (bank_lookup[b]) begin
        access_set[b] <= candidate_set[bank_lane[b]][SET_W-1:1];
      end
    end
  end

  // retained requests
  assign busy_padded = (1 << ENTRY_W)'(entry_busy);

  // A request stays in its lane's queue until its decision, so that a cancel can
  // issue it again. The port register enters the queue at the next edge, and ready
  // is held low early enough that the queue never overflows.
  for (genvar l = 0; l < 2; l++) begin : g_queue
    assign occupancy_next[l] = tail_ptr[l] - head_ptr[l] + POINTER_W'(port_valid[l]) - POINTER_W'(lane_retire[l]);
    assign entry_held[l] = busy_padded[block_entry[l]];
    assign blocked_next[l] = lane_cancel[l] | (blocked[l] & entry_held[l]);

    always_ff @(posedge clk) begin
      if (reset) begin
        head_ptr[l] <= '0;
        issue_ptr[l] <= '0;
        tail_ptr[l] <= '0;
        in_flight[l] <= '0;
        blocked[l] <= 1'b0;
        ready_q[l] <= 1'b0;
      end else begin
        tail_ptr[l] <= tail_ptr[l] + POINTER_W'(port_valid[l]);
        head_ptr[l] <= head_ptr[l] + POINTER_W'(lane_retire[l]);
        blocked[l] <= blocked_next[l];
        ready_q[l] <= cache_ready && ({1'b0, occupancy_next[l]} + 5'(ready_q[l]) + 5'd1 <= 5'(DEPTH));
        if (lane_cancel[l]) begin
          issue_ptr[l] <= head_ptr[l];
          in_flight[l] <= '0;
        end else begin
          issue_ptr[l] <= issue_ptr[l] + POINTER_W'(grant[l]);
          in_flight[l] <= in_flight[l] + 3'(grant[l]) - 3'(lane_retire[l]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (lane_cancel[l]) begin
        block_entry[l] <= cancel_entry[l];
      end
    end

    // ages count only while the lane holds requests, and saturate
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      always_ff @(posedge clk) begin
        if (port_valid[l] && tail_ptr[l][2:0] == i) begin
          queue_word[l][i] <= port_word[l];
          queue_set[l][i] <= port_set[l];
          queue_age[l][i] <= AGE_W'(1);
        end else if (tail_ptr[l] != head_ptr[l] && queue_age[l][i] != '1) begin
          queue_age[l][i] <= queue_age[l][i] + AGE_W'(1);
        end
      end
    end
  end

  // cache fills
  // A fill is taken even while a sweep is armed, because the shootdown engine waits for
  // it before its first invalidate. No fill is read from the fabric during a sweep.
  assign fill_ready = fill_state == FILL_IDLE;
  assign fill_busy = fill_state != FILL_IDLE;
  assign fill_take = fill_valid & fill_ready;
  assign fill_bank_next = fill_take ? fill_set[0] : fill_bank;

  always_comb begin
    fill_state_next = fill_state;
    case (fill_state)
      FILL_IDLE: begin
        if (fill_take) begin
          fill_state_next = FILL_READ;
        end
      end
      FILL_READ: begin
        if (fill_slot[fill_bank]) begin
          fill_state_next = FILL_WAIT;
        end
      end
      FILL_WAIT: begin
        if (fill_way_valid[fill_bank]) begin
          fill_state_next = FILL_WRITE;
        end
      end
      default: begin
        if (fill_slot[fill_bank]) begin
          fill_state_next = FILL_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_state <= FILL_IDLE;
    end else begin
      fill_state <= fill_state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_take) begin
      fill_held_key <= fill_key;
      fill_held_word <= fill_word;
      fill_bank <= fill_set[0];
      fill_index <= fill_set[SET_W-1:1];
    end
    if (fill_state == FILL_WAIT && fill_way_valid[fill_bank]) begin
      fill_ways <= fill_way[fill_bank];
    end
  end

  assign lookup_busy = (in_flight[0] != '0) || (in_flight[1] != '0);

  // gate wake terms
  // Registered from the next state, so each term is high in the cycle before the
  // first edge that its bank or the miss table needs.
  for (genvar l = 0; l < 2; l++) begin : g_pending
    assign backlog_next[l] = lane_cancel[l] ? (head_ptr[l] != tail_ptr[l] + POINTER_W'(port_valid[l])) : (issue_ptr[l] + POINTER_W'(grant[l]) != tail_ptr[l] + POINTER_W'(port_valid[l]));
    assign pending_next[l] = port_valid_next[l] | (backlog_next[l] & ~blocked_next[l]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_wake <= '1;
      mt_wake <= 1'b1;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_wake[b] <= (|pending_next) | bank_lookup[b] | access_valid_next[b] | (fill_state_next != FILL_IDLE && fill_bank_next == 1'(b));
      end
      mt_wake <= (|pending_next) | (|bank_lookup);
    end
  end

endmodule
