`timescale 1ps/1ps

module pending_tb;
  import rtu_pkg::*;

  localparam int N = 16;

  logic                    clk = 1'b0;
  logic                    reset;
  logic [1:0]              dc_valid;
  dc_action_t [1:0]        dc_action;
  logic [1:0][ENTRY_W-1:0] dc_entry;
  logic [1:0][127:0]       st_word;
  logic [1:0]              st_lane;
  logic [4:0]              park_space;
  logic [N-1:0]            list_unread;
  logic [N-1:0]            entry_drain;
  logic                    list_valid;
  logic [ENTRY_W-1:0]      list_entry;
  logic                    list_end;
  logic                    word_valid;
  logic [127:0]            word_data;
  logic                    word_lane;
  logic                    word_last;
  logic                    word_credit;
  logic                    pend_wake;
  logic                    drain_valid;
  logic                    drain_ready;
  logic [ENTRY_W-1:0]      drain_entry;
  logic [1:0]              drain_status;
  logic                    replay_valid;
  logic                    replay_lane;
  logic [127:0]            replay_word;
  logic                    replay_ready;
  logic                    replay_busy;
  logic                    free_valid;
  logic [ENTRY_W-1:0]      free_entry;
  logic                    count_error;
  logic                    replay_wake;
  int                      errors = 0;
  int                      accepted = 0;
  int                      parks_done = 0;
  int                      both_cycles = 0;
  int                      cycle = 0;
  logic [128:0]            expected [N][$];
  logic [N-1:0]            freed;
  logic [N-1:0]            drain_given;

  always #320 clk = ~clk;

  rtu_pending #(.MT_ENTRIES(N)) u_pending (
    .pend_clk       (clk),
    .reset          (reset),
    .dc_valid       (dc_valid),
    .dc_action      (dc_action),
    .dc_entry       (dc_entry),
    .st_word        (st_word),
    .st_lane        (st_lane),
    .park_space     (park_space),
    .list_unread    (list_unread),
    .entry_drain    (entry_drain),
    .sd_mark        (1'b0),
    .mark_busy      (1'b0),
    .fab_reset_seen (1'b0),
    .list_valid     (list_valid),
    .list_entry     (list_entry),
    .list_end       (list_end),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_lane      (word_lane),
    .word_last      (word_last),
    .word_credit    (word_credit),
    .pend_wake      (pend_wake)
  );

  rtu_replay u_replay (
    .replay_clk   (clk),
    .reset        (reset),
    .drain_valid  (drain_valid),
    .drain_ready  (drain_ready),
    .drain_entry  (drain_entry),
    .drain_live   (1'b1),
    .drain_status (drain_status),
    .drain_ppn    (40'hABCDE),
    .drain_perm   (2'b01),
    .list_valid   (list_valid),
    .list_entry   (list_entry),
    .list_end     (list_end),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_lane    (word_lane),
    .word_last    (word_last),
    .word_credit  (word_credit),
    .replay_valid (replay_valid),
    .replay_lane  (replay_lane),
    .replay_word  (replay_word),
    .replay_ready (replay_ready),
    .replay_busy  (replay_busy),
    .free_valid   (free_valid),
    .free_entry   (free_entry),
    .count_error  (count_error),
    .replay_wake  (replay_wake)
  );

  function automatic logic [127:0] request(input int entry, input int index);
    logic [127:0] word;
    word = '0;
    word[127:120] = 8'(entry);
    word[119:100] = 20'(index);
    word[REQ_CONTEXT_LSB +: CONTEXT_W] = 16'h0042;
    word[REQ_VPN_LSB +: VPN_W] = 45'(entry * 1000);
    word[11:0] = 12'(index * 8);
    word[REQ_WRITE_BIT] = 1'(index % 3 == 0);
    return word;
  endfunction

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // park one request on each bank that is given an entry, and note the expected replay
  task automatic park(input int entry0, input int index0, input int entry1, input int index1);
    while (park_space < 5'(int'(entry0 >= 0) + int'(entry1 >= 0))) begin
      step();
    end
    dc_valid = '0;
    if (entry0 >= 0) begin
      dc_valid[0] = 1'b1;
      dc_action[0] = DC_PARK;
      dc_entry[0] = ENTRY_W'(entry0);
      st_word[0] = request(entry0, index0);
      st_lane[0] = 1'(index0 % 2);
      expected[entry0].push_back({st_lane[0], make_translated(st_word[0], 40'hABCDE, 2'b01, XL_OK)});
    end
    if (entry1 >= 0) begin
      dc_valid[1] = 1'b1;
      dc_action[1] = DC_PARK;
      dc_entry[1] = ENTRY_W'(entry1);
      st_word[1] = request(entry1, index1);
      st_lane[1] = 1'(index1 % 2);
      expected[entry1].push_back({st_lane[1], make_translated(st_word[1], 40'hABCDE, 2'b01, XL_OK)});
    end
    step();
    dc_valid = '0;
  endtask

  task automatic drain(input int entry);
    drain_given[entry] = 1'b1;
    freed[entry] = 1'b0;
    drain_valid = 1'b1;
    drain_entry = ENTRY_W'(entry);
    drain_status = XL_OK;
    do begin
      @(posedge clk);
    end while (!drain_ready);
    #1;
    drain_valid = 1'b0;
  endtask

  assign entry_drain = drain_given & ~freed;

  task automatic wait_free(input int entry);
    int cycles;
    cycles = 0;
    while (!freed[entry] && cycles < 3000) begin
      step();
      cycles++;
    end
    if (!freed[entry]) begin
      errors++;
      $display("FAIL entry %0d never freed, %0d words left", entry, expected[entry].size());
    end
  endtask

  // scoreboard on the replay port
  always @(posedge clk) begin
    if (reset) begin
      freed <= '0;
    end else begin
      if (replay_valid && replay_ready) begin
        accepted++;
        if (expected[list_entry].size() == 0) begin
          errors++;
          $display("FAIL entry %0d replayed a word it never parked", list_entry);
        end else if ({replay_lane, replay_word} !== expected[list_entry][0]) begin
          errors++;
          $display("FAIL entry %0d word %h, expected %h", list_entry, {replay_lane, replay_word}, expected[list_entry][0]);
          void'(expected[list_entry].pop_front());
        end else begin
          void'(expected[list_entry].pop_front());
        end
      end
      if (free_valid) begin
        freed[free_entry] <= 1'b1;
        if (expected[free_entry].size() != 0) begin
          errors++;
          $display("FAIL entry %0d freed with %0d words left", free_entry, expected[free_entry].size());
        end
      end
      cycle++;
      if (u_pending.park_go) begin
        parks_done++;
      end
      if (u_pending.park_go && u_pending.cur_go) begin
        both_cycles++;
      end
    end
  end

  // cycles that the parks and the replays given each take, from the cycle of the call
  task automatic measure(input int parks, input int replays, output int park_cycles, output int replay_cycles);
    int parks_base;
    int replays_base;
    int first;
    parks_base = parks_done;
    replays_base = accepted;
    first = cycle;
    park_cycles = 0;
    replay_cycles = 0;
    while ((parks_done - parks_base < parks || accepted - replays_base < replays) && cycle - first < 3000) begin
      @(posedge clk);
      #1;
      if (park_cycles == 0 && parks_done - parks_base >= parks) begin
        park_cycles = cycle - first;
      end
      if (replay_cycles == 0 && accepted - replays_base >= replays) begin
        replay_cycles = cycle - first;
      end
    end
  endtask

  task automatic check_rate(input string name, input int count, input int cycles);
    $display("pending_tb: %s, %0d in %0d cycles", name, count, cycles);
    if (cycles == 0 || count * 100 < cycles * 95) begin
      errors++;
      $display("FAIL %s below 0.95 a cycle", name);
    end
  endtask

  task automatic park_run(input int entry, input int count);
    for (int i = 0; i < count; i++) begin
      park(entry, i, -1, 0);
    end
  endtask

  task automatic wait_parks(input int count);
    int base;
    base = parks_done;
    while (parks_done - base < count) begin
      step();
    end
  endtask

  task automatic wait_replays(input int count);
    int base;
    base = accepted;
    while (accepted - base < count) begin
      step();
    end
  endtask

  int start;
  int parks_before;
  int park_cycles;
  int replay_cycles;

  initial begin
    reset = 1'b1;
    dc_valid = '0;
    dc_action = {DC_PARK, DC_PARK};
    dc_entry = '0;
    st_word = '0;
    st_lane = '0;
    drain_given = '0;
    drain_valid = 1'b0;
    drain_entry = '0;
    drain_status = XL_OK;
    replay_ready = 1'b1;
    step(3);
    reset = 1'b0;
    step(4);

    // park then drain, in park order, with two lists interleaved
    for (int i = 0; i < 6; i++) begin
      park(3, i, -1, 0);
      if (i % 2 == 0) begin
        park(5, i, -1, 0);
      end
    end
    step(4);
    if (list_unread[3] !== 1'b1 || list_unread[5] !== 1'b1) begin
      errors++;
      $display("FAIL unread bits %b", list_unread);
    end
    drain(3);
    wait_free(3);
    drain(5);
    wait_free(5);
    if (list_unread != '0) begin
      errors++;
      $display("FAIL unread bits left %b", list_unread);
    end

    // two parks in one cycle, four cycles running, with the output held back for a while
    replay_ready = 1'b0;
    for (int i = 0; i < 4; i++) begin
      park(1, i, 2, i);
    end
    drain(1);
    step(10);
    replay_ready = 1'b1;
    wait_free(1);
    drain(2);
    wait_free(2);

    // one park and one replay a cycle: a long list drains while another fills
    for (int i = 0; i < 40; i++) begin
      park(7, i, -1, 0);
    end
    step(2);
    drain(7);
    step(4);
    start = accepted;
    parks_before = parks_done;
    for (int i = 0; i < 30; i++) begin
      park(8, i, -1, 0);
    end
    $display("pending_tb: in 30 cycles %0d parks written, %0d replays taken, %0d cycles with a park and a replay read",
             parks_done - parks_before, accepted - start, both_cycles);
    wait_free(7);
    drain(8);
    wait_free(8);
    if (both_cycles < 10) begin
      errors++;
      $display("FAIL park and replay met in only %0d cycles", both_cycles);
    end

    // a burst to one entry after lists have been recycled through the free list
    for (int i = 0; i < 60; i++) begin
      park(9, i, 10, i);
    end
    step(2);
    drain(9);
    wait_free(9);
    drain(10);
    wait_free(10);

    // two parks to one entry in one cycle leave in bank order
    for (int i = 0; i < 10; i++) begin
      park(6, 2 * i, 6, 2 * i + 1);
    end
    step(2);
    drain(6);
    wait_free(6);

    // a long list against a randomly ready output
    for (int i = 0; i < 40; i++) begin
      park(14, i, -1, 0);
    end
    drain(14);
    while (!freed[14]) begin
      replay_ready = 1'($urandom_range(0, 2) != 0);
      step();
    end
    replay_ready = 1'b1;

    // sustained rates over 200 operations each: parks alone, parks and replays together,
    // replays alone, then parks and replays alone again on slots taken from the free lists
    fork
      park_run(11, 260);
      begin
        wait_parks(20);
        measure(200, 0, park_cycles, replay_cycles);
        check_rate("parks alone", 200, park_cycles);
      end
    join
    step(2);
    fork
      drain(11);
      begin
        step(4);
        park_run(12, 260);
      end
      begin
        wait_replays(20);
        measure(200, 200, park_cycles, replay_cycles);
        check_rate("parks with replays", 200, park_cycles);
        check_rate("replays with parks", 200, replay_cycles);
      end
    join
    wait_free(11);
    step(2);
    fork
      drain(12);
      begin
        wait_replays(20);
        measure(0, 200, park_cycles, replay_cycles);
        check_rate("replays alone", 200, replay_cycles);
      end
    join
    wait_free(12);
    fork
      park_run(13, 260);
      begin
        wait_parks(20);
        measure(200, 0, park_cycles, replay_cycles);
        check_rate("parks alone from the free lists", 200, park_cycles);
      end
    join
    step(2);
    fork
      drain(13);
      begin
        wait_replays(20);
        measure(0, 200, park_cycles, replay_cycles);
        check_rate("replays alone from the free lists", 200, replay_cycles);
      end
    join
    wait_free(13);
    if (list_unread != '0) begin
      errors++;
      $display("FAIL unread bits left %b", list_unread);
    end

    // every slot parked at once, with lists of odd length that use up the even slots first
    parks_before = parks_done;
    for (int e = 0; e < N; e++) begin
      if (e != 5) begin
        for (int i = 0; i < 33; i++) begin
          park(e, i, -1, 0);
        end
      end
    end
    for (int i = 0; i < 17; i++) begin
      park(5, i, -1, 0);
    end
    step(20);
    if (parks_done - parks_before != 512 || park_space != '0) begin
      errors++;
      $display("FAIL %0d of 512 parks written, park space %0d", parks_done - parks_before, park_space);
    end
    for (int e = 0; e < N; e++) begin
      drain(e);
      wait_free(e);
    end
    if (list_unread != '0) begin
      errors++;
      $display("FAIL unread bits left %b", list_unread);
    end

    if (errors == 0) begin
      $display("PASS pending_tb");
    end else begin
      $fatal(1, "FAIL pending_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
