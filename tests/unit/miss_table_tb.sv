`timescale 1ps/1ps

module miss_table_tb;
  import rtu_pkg::*;

  localparam int N = 16;

  logic                   clk = 1'b0;
  logic                   reset;
  logic [1:0]             lookup_valid;
  logic [1:0][KEY_W-1:0]  lookup_key;
  logic [1:0]             lookup_hit;
  logic [1:0]             hit_delay;
  logic [1:0]             tc_hit;
  logic [1:0]             dc_valid;
  dc_action_t [1:0]       dc_action;
  logic [1:0][ENTRY_W-1:0] dc_entry;
  logic [1:0]             dc_new;
  logic [6:0]             free_entries;
  logic [N-1:0]           entry_busy;
  logic [N-1:0]           entry_drain;
  logic                   miss_valid;
  logic                   miss_ready;
  logic                   miss_sent;
  logic [ENTRY_W-1:0]     miss_entry;
  logic [ATTEMPT_W-1:0]   miss_attempt;
  logic [KEY_W-1:0]       miss_key;
  logic                   answer_valid;
  logic                   answer_ready;
  logic [ENTRY_W-1:0]     answer_entry;
  logic [ATTEMPT_W-1:0]   answer_attempt;
  logic                   answer_nack;
  logic                   answer_stale;
  logic [1:0]             answer_status;
  logic [PPN_W-1:0]       answer_ppn;
  logic [1:0]             answer_perm;
  logic                   sd_mark;
  logic [1:0]             sd_scope;
  logic [KEY_W-1:0]       sd_key;
  logic                   fab_reset_seen;
  logic                   mark_busy;
  logic                   fill_valid;
  logic                   fill_ready;
  logic                   fill_busy;
  logic [KEY_W-1:0]       fill_key;
  logic [127:0]           fill_word;
  logic                   drain_valid;
  logic                   drain_ready;
  logic [ENTRY_W-1:0]     drain_entry;
  logic                   drain_live;
  logic [1:0]             drain_status;
  logic [PPN_W-1:0]       drain_ppn;
  logic [1:0]             drain_perm;
  logic [N-1:0]           list_unread;
  logic                   free_valid;
  logic [ENTRY_W-1:0]     free_entry;
  logic [6:0]             mt_occupancy;
  logic [1:0]             count_miss;
  logic [1:0]             count_merge;
  logic                   count_timeout;
  logic                   mt_wake;
  logic                   mt_pend_wake;
  logic                   mt_replay_wake;
  logic [19:0]            timeout_limit;
  logic [3:0]             retry_limit;
  logic [7:0]             backoff_cycles;
  int                     errors = 0;
  int                     timeouts = 0;

  always #320 clk = ~clk;

  rtu_miss_table #(.MT_ENTRIES(N)) u_miss_table (
    .mt_clk         (clk),
    .reset          (reset),
    .lookup_valid   (lookup_valid),
    .lookup_key     (lookup_key),
    .tc_hit         (tc_hit),
    .dc_valid       (dc_valid),
    .dc_action      (dc_action),
    .dc_entry       (dc_entry),
    .dc_new         (dc_new),
    .free_entries   (free_entries),
    .entry_busy     (entry_busy),
    .entry_drain    (entry_drain),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_sent      (miss_sent),
    .miss_entry     (miss_entry),
    .miss_attempt   (miss_attempt),
    .miss_key       (miss_key),
    .answer_valid   (answer_valid),
    .answer_ready   (answer_ready),
    .answer_entry   (answer_entry),
    .answer_attempt (answer_attempt),
    .answer_nack    (answer_nack),
    .answer_stale   (answer_stale),
    .answer_status  (answer_status),
    .answer_ppn     (answer_ppn),
    .answer_perm    (answer_perm),
    .timer_hold     (1'b0),
    .sd_mark        (sd_mark),
    .sd_scope       (sd_scope),
    .sd_key         (sd_key),
    .fab_reset_seen (fab_reset_seen),
    .mark_busy      (mark_busy),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_busy      (fill_busy),
    .fill_key       (fill_key),
    .fill_word      (fill_word),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_entry    (drain_entry),
    .drain_live     (drain_live),
    .drain_status   (drain_status),
    .drain_ppn      (drain_ppn),
    .drain_perm     (drain_perm),
    .list_unread    (list_unread),
    .free_valid     (free_valid),
    .free_entry     (free_entry),
    .timeout_limit  (timeout_limit),
    .retry_limit    (retry_limit),
    .backoff_cycles (backoff_cycles),
    .mt_occupancy   (mt_occupancy),
    .count_miss     (count_miss),
    .count_merge    (count_merge),
    .count_timeout  (count_timeout),
    .mt_wake        (mt_wake),
    .mt_pend_wake   (mt_pend_wake),
    .mt_replay_wake (mt_replay_wake)
  );

  // the bank's hit bit arrives two cycles after the lookup
  always @(posedge clk) begin
    hit_delay <= lookup_hit;
    tc_hit <= hit_delay;
    if (count_timeout) begin
      timeouts++;
    end
  end

  // fabric engine: a MISS taken at one edge is written at the next, unless held for the
  // JOIN_ACK, and miss_sent follows the write
  logic                   miss_held;
  logic                   hold_misses;

  always @(posedge clk) begin
    if (reset) begin
      miss_held <= 1'b0;
      miss_sent <= 1'b0;
    end else begin
      miss_sent <= miss_held && !hold_misses;
      if (miss_valid && miss_ready) begin
        miss_held <= 1'b1;
      end else if (!hold_misses || fab_reset_seen) begin
        miss_held <= 1'b0;
      end
    end
  end

  function automatic logic [KEY_W-1:0] page(input int number);
    return {16'h00c5, 45'(number)};
  endfunction

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      errors++;
      $display("FAIL %s: seen %0h, expected %0h", what, seen, expected);
    end
  endtask

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic idle_inputs();
    lookup_valid = '0;
    lookup_hit = '0;
    miss_ready = 1'b0;
    answer_valid = 1'b0;
    sd_mark = 1'b0;
    fab_reset_seen = 1'b0;
    free_valid = 1'b0;
    fill_ready = 1'b1;
    fill_busy = 1'b0;
    hold_misses = 1'b0;
  endtask

  task automatic restart();
    reset = 1'b1;
    idle_inputs();
    drain_ready = 1'b0;
    list_unread = '0;
    step(3);
    reset = 1'b0;
    step();
  endtask

  // waits for the MISS of an entry and returns its tag, without taking it
  task automatic miss_tag(input int entry, output int tag);
    while (!(miss_valid && miss_entry == ENTRY_W'(entry))) begin
      step();
    end
    tag = int'(miss_attempt);
  endtask

  task automatic mark(input logic [1:0] scope, input logic [KEY_W-1:0] key);
    sd_scope = scope;
    sd_key = key;
    sd_mark = 1'b1;
    step();
    sd_mark = 1'b0;
    step(4);
  endtask

  // one lookup, returning its decision three cycles later
  task automatic lookup(input int bank, input logic [KEY_W-1:0] key, input logic hit);
    lookup_valid[bank] = 1'b1;
    lookup_key[bank] = key;
    lookup_hit[bank] = hit;
    step();
    lookup_valid = '0;
    lookup_hit = '0;
    step(2);
  endtask

  // hands the MISS over and returns once it is written and the entry is in WAIT
  task automatic send_miss(input int entry);
    while (!(miss_valid && miss_entry == ENTRY_W'(entry))) begin
      step();
    end
    miss_ready = 1'b1;
    step();
    miss_ready = 1'b0;
    while (miss_held) begin
      step();
    end
    step();
  endtask

  task automatic answer(input int entry, input int attempt, input logic nack, input logic stale, input logic [1:0] status);
    while (!answer_ready) begin
      step();
    end
    answer_valid = 1'b1;
    answer_entry = ENTRY_W'(entry);
    answer_attempt = ATTEMPT_W'(attempt);
    answer_nack = nack;
    answer_stale = stale;
    answer_status = status;
    answer_ppn = 40'h12345;
    answer_perm = 2'b11;
    step();
    answer_valid = 1'b0;
    step();
  endtask

  task automatic free(input int entry);
    free_valid = 1'b1;
    free_entry = ENTRY_W'(entry);
    step();
    free_valid = 1'b0;
    step();
  endtask

  task automatic take_job();
    while (!drain_valid) begin
      step();
    end
    drain_ready = 1'b1;
    step();
    drain_ready = 1'b0;
  endtask

  // a check that waits for an event that never comes fails instead of hanging
  initial begin
    #5us;
    $fatal(1, "FAIL miss_table_tb: timed out");
  end

  // TIMEOUT and the backoff changed at the ports around a MISS write or an attempt end

  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  function automatic int taken_timeout(input int value);
    return (value == 0) ? 1 : value;
  endfunction

  function automatic int longer(input int first, input int second);
    return (first > second) ? first : second;
  endfunction

  function automatic string edges_from(input int offset, input string event_name);
    if (offset == 0) begin
      return {"at ", event_name};
    end
    return $sformatf("%0d edge%s %s %s", (offset < 0) ? -offset : offset, (offset == 1 || offset == -1) ? string'("") : string'("s"),
                     (offset < 0) ? string'("after") : string'("before"), event_name);
  endfunction

  // A change after the MISS write or the attempt end must not apply, and one made four or
  // more edges before it must. Either value is right in between.
  task automatic judge(input string what, input int offset, input int seen, input int old_value, input int new_value);
    if (offset < 0 && seen != old_value) begin
      errors++;
      $display("FAIL %s: %0d cycles, expected the old %0d", what, seen, old_value);
    end else if (offset >= 4 && seen != new_value) begin
      errors++;
      $display("FAIL %s: %0d cycles, expected the new %0d", what, seen, new_value);
    end else if (seen != old_value && seen != new_value) begin
      errors++;
      $display("FAIL %s: %0d cycles, neither the old %0d nor the new %0d", what, seen, old_value, new_value);
    end
  endtask

  // The MISS is written at edge write_edge and TIMEOUT changes at write_edge - offset. With
  // a timeout of n the entry times out n + 1 edges after the write.
  task automatic timeout_change(input int old_value, input int new_value, input int offset);
    string what;
    int write_edge;
    int change_edge;
    int limit_edge;
    int seen;
    what = $sformatf("TIMEOUT %0d to %0d %s", old_value, new_value, edges_from(offset, "the MISS write"));
    restart();
    timeout_limit = 20'(old_value);
    retry_limit = 4'd15;
    backoff_cycles = '0;
    hold_misses = 1'b1;
    lookup(0, page(1000), 1'b0);
    while (!miss_valid) begin
      step();
    end
    miss_ready = 1'b1;
    step();
    miss_ready = 1'b0;

    write_edge = cycle + 8;
    change_edge = write_edge - offset;
    limit_edge = write_edge + 1 + longer(taken_timeout(old_value), taken_timeout(new_value)) + 4;
    seen = -1;
    while (seen < 0 && cycle < limit_edge) begin
      if (cycle == change_edge) begin
        timeout_limit = 20'(new_value);
      end
      if (cycle == write_edge - 1) begin
        hold_misses = 1'b0;
      end
      step();
      if (cycle == write_edge && !miss_sent) begin
        errors++;
        $display("FAIL %s: MISS not written", what);
      end
      if (count_timeout) begin
        seen = cycle - write_edge - 1;
      end
    end

    if (seen < 0) begin
      errors++;
      $display("FAIL %s: no timeout by %0d cycles after the write", what, limit_edge - write_edge - 1);
    end else begin
      judge(what, offset, seen, taken_timeout(old_value), taken_timeout(new_value));
    end
  endtask

  // The attempt ends in cycle end_edge, by a NACK taken then or by a timeout of 3 picked
  // then, and the backoff changes at end_edge - offset. With a backoff of b the MISS is
  // offered again b + 2 edges after that cycle begins.
  task automatic backoff_change(input int old_value, input int new_value, input int offset, input logic by_timeout);
    string what;
    int write_edge;
    int end_edge;
    int change_edge;
    int limit_edge;
    int attempt_tag;
    int seen;
    what = $sformatf("backoff %0d to %0d %s", old_value, new_value, edges_from(offset, by_timeout ? string'("a timeout") : string'("a NACK")));
    restart();
    timeout_limit = by_timeout ? 20'd3 : 20'd1000;
    retry_limit = 4'd15;
    backoff_cycles = 8'(old_value);
    hold_misses = 1'b1;
    lookup(0, page(1100), 1'b0);
    while (!miss_valid) begin
      step();
    end
    attempt_tag = int'(miss_attempt);
    miss_ready = 1'b1;
    step();
    miss_ready = 1'b0;

    write_edge = cycle + 4;
    end_edge = write_edge + (by_timeout ? 3 : 6);
    change_edge = end_edge - offset;
    limit_edge = end_edge + 2 + longer(old_value, new_value) + 4;
    seen = -1;
    while (seen < 0 && cycle < limit_edge) begin
      if (cycle == change_edge) begin
        backoff_cycles = 8'(new_value);
      end
      if (cycle == write_edge - 1) begin
        hold_misses = 1'b0;
      end
      if (!by_timeout && cycle == end_edge) begin
        if (!answer_ready) begin
          errors++;
          $display("FAIL %s: answer not ready", what);
        end
        answer_valid = 1'b1;
        answer_entry = '0;
        answer_attempt = ATTEMPT_W'(attempt_tag);
        answer_nack = 1'b1;
        answer_stale = 1'b0;
        answer_status = XL_OK;
      end
      step();
      answer_valid = 1'b0;
      if (count_timeout != (by_timeout && cycle == end_edge + 1)) begin
        errors++;
        $display("FAIL %s: timeout seen at write + %0d", what, cycle - write_edge);
      end
      if (miss_valid && cycle > end_edge) begin
        seen = cycle - end_edge - 2;
      end
    end

    if (seen < 0) begin
      errors++;
      $display("FAIL %s: no resend by %0d cycles after the attempt end", what, limit_edge - end_edge - 2);
    end else begin
      judge(what, offset, seen, old_value, new_value);
    end
  endtask

  int attempt;
  int tag;
  int previous;
  logic [15:0] tags_seen;

  initial begin
    timeout_limit = 20'd40;
    retry_limit = 4'd1;
    backoff_cycles = 8'd5;
    sd_scope = SCOPE_ALL;
    sd_key = '0;
    lookup_key = '0;
    restart();

    // miss allocates the lowest free entry
    lookup(0, page(100), 1'b0);
    check("alloc valid", dc_valid[0], 1'b1);
    check("alloc action", dc_action[0], DC_PARK);
    check("alloc new", dc_new[0], 1'b1);
    check("alloc entry", dc_entry[0], 0);
    step();
    check("free count", free_entries, N - 1);

    // hit with no entry
    lookup(1, page(201), 1'b1);
    check("hit action", dc_action[1], DC_HIT);
    check("hit new", dc_new[1], 1'b0);

    // merge through the registered match
    lookup(0, page(100), 1'b1);
    check("merge action", dc_action[0], DC_PARK);
    check("merge new", dc_new[0], 1'b0);
    check("merge entry", dc_entry[0], 0);

    // consecutive same page: the second decision comes from the bypass
    lookup_valid = 2'b01;
    lookup_key[0] = page(300);
    step();
    lookup_key[0] = page(300);
    step();
    lookup_valid = '0;
    step();
    check("bypass first new", dc_new[0], 1'b1);
    check("bypass first entry", dc_entry[0], 1);
    step();
    check("bypass second valid", dc_valid[0], 1'b1);
    check("bypass second action", dc_action[0], DC_PARK);
    check("bypass second new", dc_new[0], 1'b0);
    check("bypass second entry", dc_entry[0], 1);

    // two allocations in one cycle take different entries
    lookup_valid = 2'b11;
    lookup_key[0] = page(400);
    lookup_key[1] = page(401);
    step();
    lookup_valid = '0;
    step(2);
    check("pair new", dc_new, 2'b11);
    check("pair entry 0", dc_entry[0], 2);
    check("pair entry 1", dc_entry[1], 3);

    // entry 0: MISS, FILL OK, DRAIN, then a same-page lookup cancels; the first MISS after
    // a reset carries tag 0
    miss_tag(0, tag);
    check("first tag", tag, 0);
    send_miss(0);
    check("wait after miss", u_miss_table.state_wait[0], 1'b1);
    answer(0, 0, 1'b0, 1'b0, XL_OK);
    check("drain after fill", entry_drain[0], 1'b1);
    check("fill key", fill_key, page(100));
    check("fill valid bit", fill_word[CW_VALID_BIT], 1'b1);
    check("fill ppn", fill_word[CW_PPN_LSB +: PPN_W], 40'h12345);
    take_job();
    lookup(0, page(100), 1'b1);
    check("cancel action", dc_action[0], DC_CANCEL);
    check("cancel entry", dc_entry[0], 0);

    // stale key: entry 0 drains page 100 and is freed at E3 of a same-page lookup, while
    // page 500 allocates in the cycle ahead; page 100 must get an entry of its own
    lookup_valid[0] = 1'b1;
    lookup_key[0] = page(500);
    step();
    lookup_key[0] = page(100);
    step();
    lookup_valid = '0;
    free_valid = 1'b1;
    free_entry = 0;
    step();
    free_valid = 1'b0;
    check("stale first new", dc_new[0], 1'b1);
    check("stale first entry", dc_entry[0], 4);
    step();
    check("stale second action", dc_action[0], DC_PARK);
    check("stale second new", dc_new[0], 1'b1);
    check("stale second entry", dc_entry[0], 0);
    step();

    // timeout, then an answer to the old attempt is dropped
    send_miss(1);
    attempt = int'(u_miss_table.entry_attempt[1]);
    step(52);
    check("timeout count", timeouts, 1);
    check("timeout back to send", u_miss_table.state_send[1], 1'b1);
    answer(1, attempt, 1'b0, 1'b0, XL_OK);
    check("old tag no change", u_miss_table.state_send[1], 1'b1);
    check("old tag no fill", fill_valid, 1'b0);

    // the new page 100 entry completes before its timer runs out
    send_miss(0);
    answer(0, int'(u_miss_table.entry_attempt[0]), 1'b0, 1'b0, XL_OK);
    check("second fill drain", entry_drain[0], 1'b1);
    take_job();

    // stale epoch on the current attempt is the second failure, so the limit is reached
    send_miss(1);
    attempt = int'(u_miss_table.entry_attempt[1]);
    answer(1, attempt, 1'b0, 1'b1, XL_OK);
    check("stale epoch drain", entry_drain[1], 1'b1);
    check("stale epoch limit status", drain_status, XL_RETRY_LIMIT);
    check("stale epoch no fill", fill_valid, 1'b0);
    take_job();

    // NACK retries with a new attempt
    send_miss(2);
    attempt = int'(u_miss_table.entry_attempt[2]);
    answer(2, attempt, 1'b1, 1'b0, XL_OK);
    check("nack retry", u_miss_table.state_retry[2], 1'b1);
    check("nack attempt", u_miss_table.entry_attempt[2], ATTEMPT_W'(attempt + 1));
    send_miss(3);
    answer(3, int'(u_miss_table.entry_attempt[3]), 1'b0, 1'b0, XL_OK);
    check("page 401 drain", entry_drain[3], 1'b1);
    take_job();

    // page scope recalls only the named page
    list_unread = '1;
    sd_scope = SCOPE_PAGE;
    sd_key = page(401);
    step();
    sd_mark = 1'b1;
    step();
    sd_mark = 1'b0;
    step(4);
    check("page scope hit", u_miss_table.state_retry[3], 1'b1);
    check("page scope miss", entry_drain[0], 1'b1);

    // all scope: a drain with an empty list stays, and an error drain is never recalled
    list_unread = '0;
    sd_scope = SCOPE_ALL;
    sd_mark = 1'b1;
    step();
    sd_mark = 1'b0;
    step(4);
    check("empty drain kept", entry_drain[0], 1'b1);
    check("error drain kept", entry_drain[1], 1'b1);
    check("send untouched", u_miss_table.state_send[4], 1'b1);
    free(0);
    free(1);
    check("freed", entry_busy[1:0], 2'b00);

    // A MISS held in the fabric engine is not sent yet: no WAIT, no timeout, and a mark
    // leaves it alone. It enters WAIT at the edge after its write, and with a timeout of
    // 3 it expires three edges after the write and times out at the next.
    restart();
    timeout_limit = 20'd3;
    retry_limit = 4'd15;
    hold_misses = 1'b1;
    lookup(0, page(600), 1'b0);
    miss_tag(0, tag);
    check("held first tag", tag, 0);
    miss_ready = 1'b1;
    step();
    miss_ready = 1'b0;
    step(20);
    check("held not waiting", u_miss_table.state_wait[0], 1'b0);
    check("held no timeout", u_miss_table.expired[0], 1'b0);
    mark(SCOPE_ALL, '0);
    check("held not recalled", u_miss_table.state_held[0], 1'b1);
    check("held tag kept", u_miss_table.entry_attempt[0], 0);
    check("held no second MISS", miss_valid, 1'b0);
    hold_misses = 1'b0;
    step();
    check("written", miss_sent, 1'b1);
    step();
    check("wait after write", u_miss_table.state_wait[0], 1'b1);
    step();
    check("not expired at write + 2", u_miss_table.expired[0], 1'b0);
    step();
    check("expired at write + 3", u_miss_table.expired[0], 1'b1);
    check("still waiting at write + 3", u_miss_table.state_wait[0], 1'b1);
    step();
    check("timed out at write + 4", u_miss_table.state_retry[0], 1'b1);
    check("tag after timeout", u_miss_table.entry_attempt[0], 1);

    // a timeout of 0 is taken as 1, and a backoff of 0 resends at once
    timeout_limit = '0;
    backoff_cycles = '0;
    step(6);
    send_miss(0);
    check("zero timeout expired", u_miss_table.expired[0], 1'b1);
    step();
    check("zero backoff straight to send", u_miss_table.state_send[0], 1'b1);
    check("zero backoff no retry", u_miss_table.state_retry[0], 1'b0);
    check("tag after second timeout", u_miss_table.entry_attempt[0], 2);

    // a fabric reset sends a held MISS back to SEND with its tag, and a written one to
    // SEND with the next tag
    timeout_limit = 20'd100;
    hold_misses = 1'b1;
    miss_tag(0, tag);
    check("tag of third MISS", tag, 2);
    miss_ready = 1'b1;
    step();
    miss_ready = 1'b0;
    step(2);
    fab_reset_seen = 1'b1;
    step();
    fab_reset_seen = 1'b0;
    check("reset returns held to send", u_miss_table.state_send[0], 1'b1);
    check("reset keeps held tag", u_miss_table.entry_attempt[0], 2);
    hold_misses = 1'b0;
    send_miss(0);
    fab_reset_seen = 1'b1;
    step();
    fab_reset_seen = 1'b0;
    check("reset recalls a written MISS", u_miss_table.state_send[0], 1'b1);
    check("reset moves a written tag on", u_miss_table.entry_attempt[0], 3);
    check("reset not counted", u_miss_table.entry_retries[0], 2);

    // Sixteen MISSes of one entry carry sixteen tags, each one above the last, whether a
    // miss ends at its first timeout, NACK or FILL.
    restart();
    retry_limit = '0;
    timeout_limit = 20'd4;
    backoff_cycles = '0;
    tags_seen = '0;
    previous = -1;
    for (int k = 0; k < 16; k++) begin
      lookup(0, page(700 + k), 1'b0);
      miss_tag(0, tag);
      if (previous >= 0) begin
        check($sformatf("tag of MISS %0d", k), tag, (previous + 1) % 16);
      end
      tags_seen[tag] = 1'b1;
      previous = tag;
      send_miss(0);
      if (k % 3 == 1) begin
        answer(0, tag, 1'b1, 1'b0, XL_OK);
      end else if (k % 3 == 2) begin
        answer(0, tag, 1'b0, 1'b0, XL_OK);
      end
      while (!drain_valid) begin
        step();
      end
      check($sformatf("miss %0d status", k), drain_status, (k % 3 == 2) ? XL_OK : XL_RETRY_LIMIT);
      take_job();
      step(2);
      free(0);
      check($sformatf("miss %0d freed", k), entry_busy[0], 1'b0);
    end
    check("sixteen tags", 32'($countones(tags_seen)), 16);

    // a retry limit lowered below the count ends the miss at the next counted event
    restart();
    retry_limit = 4'd3;
    timeout_limit = 20'd1000;
    backoff_cycles = 8'd2;
    lookup(0, page(800), 1'b0);
    for (int k = 0; k < 2; k++) begin
      send_miss(0);
      answer(0, int'(u_miss_table.entry_attempt[0]), 1'b1, 1'b0, XL_OK);
    end
    check("two NACKs counted", u_miss_table.entry_retries[0], 2);
    send_miss(0);
    retry_limit = 4'd1;
    answer(0, int'(u_miss_table.entry_attempt[0]), 1'b1, 1'b0, XL_OK);
    check("lowered limit drains", entry_drain[0], 1'b1);
    check("lowered limit status", drain_status, XL_RETRY_LIMIT);
    take_job();
    free(0);

    // A fill not yet taken by the intake survives a mark. The entry is freed only two
    // edges after fill_busy falls, even when its last replay is taken earlier.
    retry_limit = 4'd1;
    lookup(0, page(900), 1'b0);
    lookup(1, page(901), 1'b0);
    send_miss(0);
    send_miss(1);
    fill_ready = 1'b0;
    answer(0, int'(u_miss_table.entry_attempt[0]), 1'b0, 1'b0, XL_OK);
    mark(SCOPE_PAGE, page(901));
    step(4);
    check("fill kept through a mark", fill_valid, 1'b1);
    check("fill kept key", fill_key, page(900));
    check("mark still recalls", u_miss_table.state_retry[1] | u_miss_table.state_send[1], 1'b1);
    fill_ready = 1'b1;
    step();
    fill_ready = 1'b0;
    fill_busy = 1'b1;
    check("fill taken", fill_valid, 1'b0);
    take_job();
    free(0);
    step(3);
    check("kept while the fill is written", entry_busy[0], 1'b1);
    check("kept in drain", entry_drain[0], 1'b1);
    fill_busy = 1'b0;
    step();
    check("kept at write + 1", entry_busy[0], 1'b1);
    step();
    check("freed at write + 2", entry_busy[0], 1'b0);
    check("free count after a late free", free_entries, N - 1);
    fill_ready = 1'b1;

    // TIMEOUT 0 and 4 and the backoff 32 and 0, each changed from two edges after to five
    // edges before the MISS write or the attempt end
    for (int offset = -2; offset <= 5; offset++) begin
      timeout_change(0, 4, offset);
      timeout_change(4, 0, offset);
      for (int by_timeout = 0; by_timeout < 2; by_timeout++) begin
        backoff_change(32, 0, offset, 1'(by_timeout));
        backoff_change(0, 32, offset, 1'(by_timeout));
      end
    end

    if (errors == 0) begin
      $display("PASS miss_table_tb");
    end else begin
      $fatal(1, "FAIL miss_table_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
