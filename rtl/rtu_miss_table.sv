module rtu_miss_table
  import rtu_pkg::*;
#(
  parameter int MT_ENTRIES = 48
) (
  input  logic                           mt_clk,
  input  logic                           reset,

  input  logic [1:0]                     lookup_valid,
  input  logic [1:0]                     lookup_lane,
  input  logic [1:0][KEY_W-1:0]          lookup_key,
  input  logic [1:0]                     lane_cancel,
  input  logic [1:0]                     tc_hit,
  output logic [1:0]                     dc_valid,
  output dc_action_t [1:0]               dc_action,
  output logic [1:0][ENTRY_W-1:0]        dc_entry,
  output logic [1:0]                     dc_new,
  output logic [6:0]                     free_entries,
  output logic [MT_ENTRIES-1:0]          entry_busy,
  output logic [MT_ENTRIES-1:0]          entry_drain,

  output logic                           miss_valid,
  input  logic                           miss_ready,
  input  logic                           miss_sent,
  output logic [ENTRY_W-1:0]             miss_entry,
  output logic [ATTEMPT_W-1:0]           miss_attempt,
  output logic [KEY_W-1:0]               miss_key,

  input  logic                           answer_valid,
  output logic                           answer_ready,
  input  logic [ENTRY_W-1:0]             answer_entry,
  input  logic [ATTEMPT_W-1:0]           answer_attempt,
  input  logic                           answer_nack,
  input  logic                           answer_stale,
  input  logic [1:0]                     answer_status,
  input  logic [PPN_W-1:0]               answer_ppn,
  input  logic [1:0]                     answer_perm,
  input  logic                           timer_hold,

  input  logic                           sd_mark,
  input  logic [1:0]                     sd_scope,
  input  logic [KEY_W-1:0]               sd_key,
  input  logic                           fab_reset_seen,
  output logic                           mark_busy,

  output logic                           fill_valid,
  input  logic                           fill_ready,
  input  logic                           fill_busy,
  output logic [KEY_W-1:0]               fill_key,
  output logic [127:0]                   fill_word,

  output logic                           drain_valid,
  input  logic                           drain_ready,
  output logic [ENTRY_W-1:0]             drain_entry,
  output logic                           drain_live,
  output logic [1:0]                     drain_status,
  output logic [PPN_W-1:0]               drain_ppn,
  output logic [1:0]                     drain_perm,
  input  logic [MT_ENTRIES-1:0]          list_unread,
  input  logic                           free_valid,
  input  logic [ENTRY_W-1:0]             free_entry,

  input  logic [19:0]                    timeout_limit,
  input  logic [3:0]                     retry_limit,
  input  logic [7:0]                     backoff_cycles,

  output logic [6:0]                     mt_occupancy,
  output logic [1:0]                     count_miss,
  output logic [1:0]                     count_merge,
  output logic                           count_timeout,
  output logic                           count_fill,
  output logic                           count_nack,

  output logic                           mt_wake,
  output logic                           mt_pend_wake,
  output logic                           mt_replay_wake
);

  localparam int N = MT_ENTRIES;
  localparam int JOBS = 4;
  localparam int JOB_W = 2;

  function automatic logic [ENTRY_W-1:0] encode(input logic [N-1:0] onehot);
    logic [ENTRY_W-1:0] index;
    index = '0;
    for (int i = 0; i < N; i++) begin
      if (onehot[i]) begin
        index = index | ENTRY_W'(i);
      end
    end
    return index;
  endfunction

  // a prefix OR in log steps, so the pick is six gate levels deep rather than a chain
  function automatic logic [N-1:0] lowest(input logic [N-1:0] request);
    logic [N-1:0] seen;
    seen = request;
    for (int step = 1; step < N; step = step * 2) begin
      seen = seen | (seen << step);
    end
    return request & ~(seen << 1);
  endfunction

  function automatic logic [N-1:0] decode(input logic [ENTRY_W-1:0] index);
    logic [N-1:0] onehot;
    for (int i = 0; i < N; i++) begin
      onehot[i] = (index == ENTRY_W'(i));
    end
    return onehot;
  endfunction

  // entry registers
  logic [N-1:0]                 busy;
  logic [N-1:0]                 state_send;
  logic [N-1:0]                 state_held;
  logic [N-1:0]                 state_wait;
  logic [N-1:0]                 state_retry;
  logic [N-1:0]                 state_drain;
  logic [N-1:0]                 drain_ok;
  logic [N-1:0]                 expired;
  logic [N-1:0]                 fill_owed;
  logic [N-1:0]                 replayed;
  logic [KEY_W-1:0]             entry_key [N];
  logic [ATTEMPT_W-1:0]         entry_attempt [N];
  logic [3:0]                   entry_retries [N];
  logic [19:0]                  entry_deadline [N];

  assign entry_busy = busy;
  assign entry_drain = state_drain;

  // lookup stages
  logic [1:0]                   e2_valid;
  logic [1:0]                   e2_lane;
  logic [1:0][KEY_W-1:0]        e2_key;
  logic [1:0]                   e3_valid;
  logic [1:0]                   e3_lane;
  logic [1:0]                   e3_live;
  logic [1:0][KEY_W-1:0]        e3_key;
  logic [1:0][N-1:0]            e3_match;
  logic [1:0]                   e3_same;
  logic [1:0][N-1:0]            allocated;

  // a shootdown mark borrows the bank 0 compare in a cycle without a bank 0 lookup
  logic                         mark_wait;
  logic                         mark_compare;
  logic                         mark_select;
  logic                         mark_apply;
  logic [1:0]                   mark_scope;
  logic [N-1:0]                 mark_vector;
  logic                         mark_load;
  logic [N-1:0]                 e3_context;

  assign mark_load = (sd_mark || mark_wait) && !lookup_valid[0];
  assign mark_busy = mark_wait || mark_compare || mark_select || mark_apply;

  always_ff @(posedge mt_clk) begin
    if (reset) begin
      e2_valid <= '0;
      e3_valid <= '0;
      mark_wait <= 1'b0;
      mark_compare <= 1'b0;
      mark_select <= 1'b0;
      mark_apply <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        e2_valid[b] <= lookup_valid[b] && !lane_cancel[lookup_lane[b]];
        e3_valid[b] <= e2_valid[b] && !lane_cancel[e2_lane[b]];
      end
      mark_wait <= (sd_mark || mark_wait) && !mark_load;
      mark_compare <= mark_load;
      mark_select <= mark_compare;
      mark_apply <= mark_select;
    end
  end

  always_ff @(posedge mt_clk) begin
    e2_key[0] <= mark_load ? sd_key : lookup_key[0];
    e2_key[1] <= lookup_key[1];
    e3_key <= e2_key;
    e2_lane <= lookup_lane;
    e3_lane <= e2_lane;
  end

  // a cancel at DC also takes the younger lookups of its lane, as in the banks
  for (genvar b = 0; b < 2; b++) begin : g_live
    assign e3_live[b] = e3_valid[b] && !lane_cancel[e3_lane[b]];
  end

  // match against the table as it stands at E2
  always_ff @(posedge mt_clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < N; i++) begin
        e3_match[b][i] <= busy[i] && (entry_key[i] == e2_key[b]);
      end
      e3_same[b] <= (e2_key[b] == e3_key[b]);
    end
    for (int i = 0; i < N; i++) begin
      e3_context[i] <= (entry_key[i][KEY_W-1 -: CONTEXT_W] == e2_key[0][KEY_W-1 -: CONTEXT_W]);
    end
  end

  // decision
  logic [N-1:0]                 free_vector;
  logic [N-1:0]                 first_free;
  logic [N-1:0]                 second_free;
  logic [1:0][N-1:0]            hit_vector;
  logic [1:0]                   matched;
  logic [1:0]                   cancel;
  logic [1:0]                   allocate;
  logic [1:0][N-1:0]            pick;
  logic [1:0][N-1:0]            alloc_vector;
  logic [N-1:0]                 alloc_any;

  assign free_vector = ~busy;
  assign first_free = lowest(free_vector);
  assign second_free = lowest(free_vector & ~first_free);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      hit_vector[b] = e3_match[b] & busy & ~allocated[0] & ~allocated[1];
      if (e3_same[b] && dc_valid[b] && dc_new[b]) begin
        hit_vector[b] = hit_vector[b] | allocated[b];
      end
      matched[b] = |hit_vector[b];
      cancel[b] = |(hit_vector[b] & state_drain);
      allocate[b] = e3_live[b] && !matched[b] && !tc_hit[b];
    end
    pick[0] = first_free;
    pick[1] = allocate[0] ? second_free : first_free;
    for (int b = 0; b < 2; b++) begin
      alloc_vector[b] = allocate[b] ? pick[b] : '0;
    end
    alloc_any = alloc_vector[0] | alloc_vector[1];
  end

  always_ff @(posedge mt_clk) begin
    if (reset) begin
      dc_valid <= '0;
      dc_new <= '0;
      allocated <= '0;
      count_miss <= '0;
      count_merge <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        dc_valid[b] <= e3_live[b];
        dc_new[b] <= allocate[b];
        allocated[b] <= alloc_vector[b];
      end
      count_miss <= 2'(allocate[0]) + 2'(allocate[1]);
      count_merge <= 2'(e3_live[0] && matched[0] && !cancel[0]) + 2'(e3_live[1] && matched[1] && !cancel[1]);
    end
  end

  always_ff @(posedge mt_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!matched[b]) begin
        dc_action[b] <= tc_hit[b] ? DC_HIT : DC_PARK;
        dc_entry[b] <= encode(pick[b]);
      end else begin
        dc_action[b] <= cancel[b] ? DC_CANCEL : DC_PARK;
        dc_entry[b] <= encode(hit_vector[b]);
      end
    end
  end

  // timer, stopped while an answer is held in the block
  logic [19:0]                  timer;
  logic [19:0]                  timeout_deadline;
  logic [19:0]                  backoff_deadline;
  logic [N-1:0]                 due;
  logic [19:0]                  timeout_value;
  logic [7:0]                   backoff_value;
  logic                         backoff_zero;

  always_ff @(posedge mt_clk) begin
    if (reset) begin
      timer <= '0;
    end else if (!timer_hold) begin
      timer <= timer + 20'd1;
    end
  end

  // A deadline equal to the timer would only come round again when the timer wraps, so
  // a timeout of 0 is taken as 1 and a backoff of 0 skips RETRY. The limits are
  // registered together with the zero flag, so that every deadline uses one value.
  always_ff @(posedge mt_clk) begin
    timeout_value <= {timeout_limit[19:1], timeout_limit[0] | (timeout_limit == '0)};
    backoff_value <= backoff_cycles;
    backoff_zero <= (backoff_cycles == '0);
  end

  assign timeout_deadline = timer + timeout_value;
  assign backoff_deadline = timer + 20'(backoff_value);

  always_comb begin
    for (int i = 0; i < N; i++) begin
      due[i] = (entry_deadline[i] == timer);
    end
  end

  // shootdown scope
  // A fabric reset marks every entry. It is kept out of mark_now and applied last on the
  // answer, timeout and recall paths, because it arrives late from the reset link.
  logic [N-1:0]                 mark_now;
  logic [N-1:0]                 marked;
  logic [N-1:0]                 unread;
  logic [1:0][N-1:0]            parked_now;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      parked_now[b] = (dc_valid[b] && dc_action[b] == DC_PARK) ? decode(dc_entry[b]) : '0;
    end
    unread = list_unread | parked_now[0] | parked_now[1];
    for (int i = 0; i < N; i++) begin
      mark_now[i] = mark_apply && mark_vector[i];
      marked[i] = fab_reset_seen || mark_now[i];
    end
  end

  // the entries in scope are registered a cycle before the mark is applied, to keep the
  // scope decode out of the state update
  always_ff @(posedge mt_clk) begin
    if (mark_load) begin
      mark_scope <= sd_scope;
    end
    if (mark_select) begin
      for (int i = 0; i < N; i++) begin
        case (mark_scope)
          SCOPE_PAGE: mark_vector[i] <= e3_match[0][i];
          SCOPE_CONTEXT: mark_vector[i] <= e3_context[i];
          default: mark_vector[i] <= 1'b1;
        endcase
      end
    end
  end

  // answers
  logic                         answer_take;
  logic                         answer_known;
  logic [N-1:0]                 answer_select;
  logic                         answer_current;
  logic                         answer_fail;
  logic                         answer_ok;
  logic                         answer_limit;
  logic [N-1:0]                 limit_reached;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      limit_reached[i] = (entry_retries[i] >= retry_limit);
    end
  end

  assign answer_take = answer_valid && answer_ready;
  assign answer_known = (32'(answer_entry) < N);
  assign answer_select = decode(answer_entry);
  assign answer_current = answer_known && state_wait[answer_entry] && (entry_attempt[answer_entry] == answer_attempt) && !mark_now[answer_entry] && !fab_reset_seen;
  assign answer_fail = answer_nack || answer_stale;
  assign answer_ok = !answer_fail && (answer_status == XL_OK);
  assign answer_limit = limit_reached[answer_entry];

  // timeouts, one a cycle
  logic [N-1:0]                 timeout_request;
  logic [N-1:0]                 timeout_select;
  logic                         timeout_take;
  logic [ENTRY_W-1:0]           timeout_entry;
  logic                         timeout_limit_reached;
  logic [JOB_W:0]               job_count;

  assign timeout_request = expired & state_wait & ~mark_now;
  assign timeout_select = lowest(timeout_request);
  assign timeout_entry = encode(timeout_select);
  assign timeout_limit_reached = |(timeout_select & limit_reached);
  assign timeout_take = (|timeout_request) && !fab_reset_seen && !answer_take && (job_count < (JOB_W+1)'(JOBS));

  // events for each entry
  logic [N-1:0]                 answer_event;
  logic [N-1:0]                 timeout_event;
  logic [N-1:0]                 free_request;
  logic [N-1:0]                 free_now;
  logic [N-1:0]                 free_late;
  logic [N-1:0]                 free_event;
  logic [N-1:0]                 recall_event;
  logic [N-1:0]                 recall_ready;
  logic [N-1:0]                 miss_event;
  logic [N-1:0]                 sent_event;
  logic [N-1:0]                 settle_event;

  assign answer_event = (answer_take && answer_current) ? answer_select : '0;
  assign timeout_event = timeout_take ? timeout_select : '0;
  assign recall_ready = state_drain & drain_ok & unread & ~free_event;
  assign recall_event = marked & recall_ready;
  assign miss_event = (miss_valid && miss_ready) ? decode(miss_entry) : '0;
  assign sent_event = miss_sent ? state_held : '0;

  // An entry whose last replay is taken while its fill is owed stays in DRAIN, marked
  // replayed, and is freed at the edge after the fill settles.
  assign free_request = free_valid ? (decode(free_entry) & state_drain) : '0;
  assign free_now = free_request & ~fill_owed;
  assign free_late = replayed & ~fill_owed;
  assign free_event = free_now | free_late;

  // drain jobs
  logic                         job_push;
  logic [ENTRY_W-1:0]           job_push_entry;
  logic [1:0]                   job_push_status;
  logic [ENTRY_W-1:0]           job_entry [JOBS];
  logic [1:0]                   job_status [JOBS];
  logic [PPN_W-1:0]             job_ppn [JOBS];
  logic [1:0]                   job_perm [JOBS];
  logic [JOBS-1:0]              job_live;
  logic [JOB_W-1:0]             job_head;
  logic [JOB_W-1:0]             job_tail;
  logic                         job_pop;

  always_comb begin
    job_push = 1'b0;
    job_push_entry = answer_entry;
    job_push_status = XL_OK;
    if (answer_take && answer_current) begin
      if (answer_fail) begin
        job_push = answer_limit;
        job_push_status = XL_RETRY_LIMIT;
      end else begin
        job_push = 1'b1;
        job_push_status = answer_ok ? XL_OK : XL_FAULT;
      end
    end else if (timeout_take && timeout_limit_reached) begin
      job_push = 1'b1;
      job_push_entry = timeout_entry;
      job_push_status = XL_RETRY_LIMIT;
    end
  end

  assign job_pop = drain_valid && drain_ready;

  always_ff @(posedge mt_clk) begin
    if (reset) begin
      job_head <= '0;
      job_tail <= '0;
      job_count <= '0;
      job_live <= '0;
    end else begin
      if (job_push) begin
        job_tail <= job_tail + JOB_W'(1);
      end
      if (job_pop) begin
        job_head <= job_head + JOB_W'(1);
      end
      job_count <= job_count + (JOB_W+1)'(job_push) - (JOB_W+1)'(job_pop);
      for (int j = 0; j < JOBS; j++) begin
        if (job_push && job_tail == JOB_W'(j)) begin
          job_live[j] <= 1'b1;
        end else if (recall_ready[job_entry[j]] && (fab_reset_seen || mark_now[job_entry[j]])) begin
          job_live[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge mt_clk) begin
    for (int j = 0; j < JOBS; j++) begin
      if (job_push && job_tail == JOB_W'(j)) begin
        job_entry[j] <= job_push_entry;
        job_status[j] <= job_push_status;
        job_ppn[j] <= answer_ppn;
        job_perm[j] <= answer_perm;
      end
    end
  end

  assign drain_valid = (job_count != '0);
  assign drain_entry = job_entry[job_head];
  assign drain_live = job_live[job_head];
  assign drain_status = job_status[job_head];
  assign drain_ppn = job_ppn[job_head];
  assign drain_perm = job_perm[job_head];

  // entry state
  always_ff @(posedge mt_clk) begin
    if (reset) begin
      busy <= '0;
      state_send <= '0;
      state_held <= '0;
      state_wait <= '0;
      state_retry <= '0;
      state_drain <= '0;
      drain_ok <= '0;
      expired <= '0;
      fill_owed <= '0;
      replayed <= '0;
      for (int i = 0; i < N; i++) begin
        entry_attempt[i] <= '0;
      end
    end else begin
      for (int i = 0; i < N; i++) begin
        logic waiting;
        logic failed;
        logic limit;
        waiting = state_wait[i] || sent_event[i];
        failed = (answer_event[i] && answer_fail) || timeout_event[i];
        limit = (entry_retries[i] >= retry_limit);
        if (waiting && due[i]) begin
          expired[i] <= 1'b1;
        end
        if (free_event[i]) begin
          busy[i] <= 1'b0;
          state_drain[i] <= 1'b0;
        end else if (alloc_any[i]) begin
          busy[i] <= 1'b1;
          state_send[i] <= 1'b1;
        end else if ((marked[i] && waiting) || recall_event[i]) begin
          state_held[i] <= 1'b0;
          state_wait[i] <= 1'b0;
          state_drain[i] <= 1'b0;
          state_retry[i] <= !backoff_zero;
          state_send[i] <= backoff_zero;
          expired[i] <= 1'b0;
        end else if (failed) begin
          state_wait[i] <= 1'b0;
          expired[i] <= 1'b0;
          if (limit) begin
            state_drain[i] <= 1'b1;
            drain_ok[i] <= 1'b0;
          end else begin
            state_retry[i] <= !backoff_zero;
            state_send[i] <= backoff_zero;
          end
        end else if (answer_event[i]) begin
          state_wait[i] <= 1'b0;
          state_drain[i] <= 1'b1;
          drain_ok[i] <= answer_ok;
          expired[i] <= 1'b0;
        end else if (state_retry[i] && due[i]) begin
          state_retry[i] <= 1'b0;
          state_send[i] <= 1'b1;
        end else if (sent_event[i]) begin
          state_held[i] <= 1'b0;
          state_wait[i] <= 1'b1;
        end else if (state_held[i] && fab_reset_seen) begin
          state_held[i] <= 1'b0;
          state_send[i] <= 1'b1;
        end else if (miss_event[i]) begin
          state_send[i] <= 1'b0;
          state_held[i] <= 1'b1;
        end

        // one tag a MISS, moved on as the entry leaves WAIT
        if ((marked[i] && waiting) || failed || answer_event[i]) begin
          entry_attempt[i] <= entry_attempt[i] + ATTEMPT_W'(1);
        end

        // fill settle and deferred free
        if (answer_event[i] && answer_ok) begin
          fill_owed[i] <= 1'b1;
        end else if (settle_event[i]) begin
          fill_owed[i] <= 1'b0;
        end
        if (free_request[i] && fill_owed[i]) begin
          replayed[i] <= 1'b1;
        end else if (free_event[i]) begin
          replayed[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge mt_clk) begin
    for (int i = 0; i < N; i++) begin
      logic failed;
      failed = (answer_event[i] && answer_fail) || timeout_event[i];
      if (alloc_any[i]) begin
        entry_key[i] <= alloc_vector[1][i] ? e3_key[1] : e3_key[0];
        entry_retries[i] <= '0;
      end else if (failed && entry_retries[i] < retry_limit) begin
        entry_retries[i] <= entry_retries[i] + 4'd1;
      end
      if ((marked[i] && (state_wait[i] || sent_event[i])) || recall_event[i] || failed) begin
        entry_deadline[i] <= backoff_deadline;
      end else if (miss_event[i] || (state_held[i] && !sent_event[i])) begin
        entry_deadline[i] <= timeout_deadline;
      end
    end
  end

  // entry key read: the answer takes it for a fill, otherwise the next MISS
  logic [N-1:0]                 send_pick;
  logic [ENTRY_W-1:0]           read_entry;
  logic [KEY_W-1:0]             read_key;

  assign send_pick = lowest(state_send);
  assign read_entry = answer_take ? answer_entry : encode(send_pick);
  assign read_key = entry_key[read_entry];

  always_ff @(posedge mt_clk) begin
    if (reset) begin
      miss_valid <= 1'b0;
    end else if (miss_valid) begin
      miss_valid <= !miss_ready;
    end else begin
      miss_valid <= !answer_take && (|send_pick);
    end
  end

  always_ff @(posedge mt_clk) begin
    if (!miss_valid && !answer_take) begin
      miss_entry <= read_entry;
      miss_attempt <= entry_attempt[read_entry];
      miss_key <= read_key;
    end
  end

  // cache fill
  logic                         fill_next;
  logic                         fill_take;
  logic [ENTRY_W-1:0]           fill_entry;
  logic                         write_pending;
  logic [ENTRY_W-1:0]           write_entry;

  assign fill_next = (fill_valid && !fill_ready) || (answer_take && answer_current && answer_ok);
  assign fill_take = fill_valid && fill_ready;

  always_ff @(posedge mt_clk) begin
    if (reset) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_next;
    end
  end

  // The write of a taken fill has its I1 slot at the edge where fill_busy falls. A lookup
  // of the page issued before that has read the set without the fill and reaches DC up
  // to two edges later. The fill settles one edge after fill_busy falls and the entry
  // is freed no earlier than the next, so that lookup still meets it and is cancelled
  // instead of allocating the page again.
  assign settle_event = (write_pending && !fill_busy) ? decode(write_entry) : '0;

  always_ff @(posedge mt_clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= fill_take || (write_pending && fill_busy);
    end
  end

  always_ff @(posedge mt_clk) begin
    if (fill_take) begin
      write_entry <= fill_entry;
    end
  end

  always_ff @(posedge mt_clk) begin
    if (answer_take && answer_current && answer_ok) begin
      fill_entry <= answer_entry;
      fill_key <= read_key;
      fill_word <= '0;
      fill_word[CW_VALID_BIT] <= 1'b1;
      fill_word[CW_CONTEXT_LSB +: CONTEXT_W] <= read_key[KEY_W-1 -: CONTEXT_W];
      fill_word[CW_VPN_LSB +: VPN_W] <= read_key[VPN_W-1:0];
      fill_word[CW_PPN_LSB +: PPN_W] <= answer_ppn;
      fill_word[CW_PERM_LSB +: 2] <= answer_perm;
    end
  end

  // an answer is taken only with room for its fill and its drain job
  // The push is the late term, so it only chooses between two bounds on the popped count.
  logic [JOB_W:0]               job_count_next;
  logic [JOB_W:0]               job_count_popped;

  assign job_count_popped = job_count - (JOB_W+1)'(job_pop);
  assign job_count_next = job_count_popped + (JOB_W+1)'(job_push);

  always_ff @(posedge mt_clk) begin
    if (reset) begin
      answer_ready <= 1'b0;
    end else begin
      answer_ready <= !fill_next && (job_push ? (job_count_popped < (JOB_W+1)'(JOBS - 1)) : (job_count_popped < (JOB_W+1)'(JOBS)));
    end
  end

  // counts and occupancy
  logic [1:0]                   alloc_count;

  assign alloc_count = 2'(dc_valid[0] && dc_new[0]) + 2'(dc_valid[1] && dc_new[1]);

  always_ff @(posedge mt_clk) begin
    if (reset) begin
      free_entries <= 7'(N);
      mt_occupancy <= '0;
      count_timeout <= 1'b0;
      count_fill <= 1'b0;
      count_nack <= 1'b0;
    end else begin
      free_entries <= free_entries - 7'(alloc_count) + 7'(|free_now) + 7'(|free_late);
      mt_occupancy <= mt_occupancy + 7'(alloc_count) - 7'(|free_now) - 7'(|free_late);
      count_timeout <= timeout_take;
      count_fill <= answer_take && answer_current && !answer_fail;
      count_nack <= answer_take && answer_current && answer_fail;
    end
  end

  // clock requests
  logic                         active;

  always_ff @(posedge mt_clk) begin
    if (reset) begin
      active <= 1'b1;
    end else begin
      active <= (|(busy & ~free_event)) || (|alloc_any) || fill_next || (job_count_next != '0);
    end
  end

  assign mt_wake = (|lookup_valid) || (|e2_valid) || (|e3_valid) || mark_busy || active;
  assign mt_pend_wake = (|e3_valid) || (|dc_valid) || active;
  assign mt_replay_wake = active;

endmodule
