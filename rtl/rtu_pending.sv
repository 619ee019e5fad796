module rtu_pending
  import rtu_pkg::*;
#(
  parameter int MT_ENTRIES = 48
) (
  input  logic                           pend_clk,
  input  logic                           reset,

  input  logic [1:0]                     dc_valid,
  input  dc_action_t [1:0]               dc_action,
  input  logic [1:0][ENTRY_W-1:0]        dc_entry,
  input  logic [1:0][127:0]              st_word,
  input  logic [1:0]                     st_lane,
  output logic [4:0]                     park_space,
  output logic [MT_ENTRIES-1:0]          list_unread,

  input  logic [MT_ENTRIES-1:0]          entry_drain,
  input  logic                           sd_mark,
  input  logic                           mark_busy,
  input  logic                           fab_reset_seen,
  input  logic                           list_valid,
  input  logic [ENTRY_W-1:0]             list_entry,
  output logic                           list_end,
  output logic                           word_valid,
  output logic [127:0]                   word_data,
  output logic                           word_lane,
  output logic                           word_last,
  input  logic                           word_credit,

  output logic                           pend_wake
);

  localparam int N = MT_ENTRIES;
  localparam int QUEUE = 16;
  localparam int QUEUE_W = 4;
  localparam int POOL = 4;
  localparam int POOL_W = 3;
  localparam int CREDITS = 6;
  localparam int ADDRESS_W = SLOT_W - 1;

  // link word
  localparam int LINK_NEXT_LSB = 0;
  localparam int LINK_LANE_BIT = 9;
  localparam int LINK_FREE_LSB = 10;
  localparam int LINK_FREE_VALID_BIT = 19;

  // per-entry lists
  logic [SLOT_W-1:0]            head_slot [N];
  logic [N-1:0]                 head_lane;
  logic [SLOT_W-1:0]            tail_slot [N];
  logic [N-1:0]                 stored;
  logic [N-1:0]                 unread;
  logic [N-1:0]                 next_parity;

  assign list_unread = unread;

  // macros
  logic [1:0]                   payload_ce;
  logic [1:0]                   payload_we;
  logic [1:0][7:0]              payload_addr;
  logic [127:0]                 payload_wdata;
  logic [1:0][127:0]            payload_rdata;
  logic [1:0]                   link_ce;
  logic [1:0]                   link_we;
  logic [1:0][7:0]              link_addr;
  logic [1:0][31:0]             link_wdata;
  logic [1:0][31:0]             link_rdata;

  rtu_sram_256x128 u_payload0 (
    .clk   (pend_clk),
    .ce    (payload_ce[0]),
    .we    (payload_we[0]),
    .addr  (payload_addr[0]),
    .wdata (payload_wdata),
    .rdata (payload_rdata[0])
  );

  rtu_sram_256x128 u_payload1 (
    .clk   (pend_clk),
    .ce    (payload_ce[1]),
    .we    (payload_we[1]),
    .addr  (payload_addr[1]),
    .wdata (payload_wdata),
    .rdata (payload_rdata[1])
  );

  rtu_sram_256x32 u_link0 (
    .clk   (pend_clk),
    .ce    (link_ce[0]),
    .we    (link_we[0]),
    .addr  (link_addr[0]),
    .wdata (link_wdata[0]),
    .rdata (link_rdata[0])
  );

  rtu_sram_256x32 u_link1 (
    .clk   (pend_clk),
    .ce    (link_ce[1]),
    .we    (link_we[1]),
    .addr  (link_addr[1]),
    .wdata (link_wdata[1]),
    .rdata (link_rdata[1])
  );

  // park queue
  logic [ENTRY_W-1:0]           queue_entry [QUEUE];
  logic [QUEUE-1:0]             queue_lane;
  logic [QUEUE-1:0]             queue_parity;
  logic [127:0]                 queue_word [QUEUE];
  logic [QUEUE_W-1:0]           queue_head;
  logic [QUEUE_W-1:0]           queue_tail;
  logic [QUEUE_W:0]             queue_count;
  logic [QUEUE_W:0]             queue_count_next;
  logic [QUEUE-1:0]             queue_held;
  logic [1:0]                   park_in;
  logic [1:0]                   park_in_parity;
  logic                         park_go;

  // the parity of a park is fixed as it enters the queue, opposite to the previous park
  // of its entry, so that each list alternates between the two halves of the store
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      park_in[b] = dc_valid[b] && (dc_action[b] == DC_PARK);
    end
    park_in_parity[0] = next_parity[dc_entry[0]];
    park_in_parity[1] = next_parity[dc_entry[1]] ^ (park_in[0] && dc_entry[0] == dc_entry[1]);
    for (int j = 0; j < QUEUE; j++) begin
      logic [QUEUE_W-1:0] offset;
      offset = QUEUE_W'(j) - queue_head;
      queue_held[j] = ({1'b0, offset} < queue_count);
    end
  end

  assign queue_count_next = queue_count + (QUEUE_W+1)'(park_in[0]) + (QUEUE_W+1)'(park_in[1]) - (QUEUE_W+1)'(park_go);

  always_ff @(posedge pend_clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      next_parity <= '0;
    end else begin
      queue_tail <= queue_tail + QUEUE_W'(park_in[0]) + QUEUE_W'(park_in[1]);
      if (park_go) begin
        queue_head <= queue_head + QUEUE_W'(1);
      end
      queue_count <= queue_count_next;
      for (int i = 0; i < N; i++) begin
        next_parity[i] <= next_parity[i] ^ (park_in[0] && dc_entry[0] == ENTRY_W'(i)) ^ (park_in[1] && dc_entry[1] == ENTRY_W'(i));
      end
    end
  end

  always_ff @(posedge pend_clk) begin
    if (park_in[0]) begin
      queue_entry[queue_tail] <= dc_entry[0];
      queue_lane[queue_tail] <= st_lane[0];
      queue_parity[queue_tail] <= park_in_parity[0];
      queue_word[queue_tail] <= st_word[0];
    end
    if (park_in[1]) begin
      queue_entry[queue_tail + QUEUE_W'(park_in[0])] <= dc_entry[1];
      queue_lane[queue_tail + QUEUE_W'(park_in[0])] <= st_lane[1];
      queue_parity[queue_tail + QUEUE_W'(park_in[0])] <= park_in_parity[1];
      queue_word[queue_tail + QUEUE_W'(park_in[0])] <= st_word[1];
    end
  end

  // free slots of each parity: a pool in registers, never-used slots, and a free list
  logic [1:0][POOL-1:0]         pool_valid;
  logic [ADDRESS_W-1:0]         pool_address [2][POOL];
  logic [1:0][POOL_W-1:0]       pool_count;
  logic [1:0]                   pool_any;
  logic [1:0]                   pool_full;
  logic [1:0]                   pool_low;
  logic [1:0]                   pool_high;
  logic [1:0][POOL-1:0]         pool_first;
  logic [1:0][POOL-1:0]         pool_space;
  logic [ADDRESS_W-1:0]         pool_front [2];
  logic [1:0][SLOT_W-1:0]       fresh;
  logic [1:0]                   fresh_left;
  logic [ADDRESS_W-1:0]         free_head [2];
  logic [1:0]                   free_head_valid;
  logic [ADDRESS_W-1:0]         free_front [2];
  logic [1:0]                   free_front_valid;
  logic [1:0]                   pop_pending;
  logic [1:0]                   starved;
  logic [SLOT_W:0]              slots_spare;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      pool_count[q] = '0;
      for (int p = 0; p < POOL; p++) begin
        pool_count[q] = pool_count[q] + POOL_W'(pool_valid[q][p]);
      end
      pool_any[q] = |pool_valid[q];
      pool_full[q] = &pool_valid[q];
      pool_low[q] = pool_count[q] < POOL_W'(2);
      pool_high[q] = pool_count[q] > POOL_W'(2);
      pool_first[q] = '0;
      pool_space[q] = '0;
      pool_front[q] = pool_address[q][0];
      for (int p = POOL - 1; p >= 0; p--) begin
        if (pool_valid[q][p]) begin
          pool_first[q] = '0;
          pool_first[q][p] = 1'b1;
          pool_front[q] = pool_address[q][p];
        end else begin
          pool_space[q] = '0;
          pool_space[q][p] = 1'b1;
        end
      end
      fresh_left[q] = !fresh[q][SLOT_W-1];
      if (pop_pending[q]) begin
        free_front[q] = link_rdata[q][LINK_FREE_LSB + 1 +: ADDRESS_W];
        free_front_valid[q] = link_rdata[q][LINK_FREE_VALID_BIT];
      end else begin
        free_front[q] = free_head[q];
        free_front_valid[q] = free_head_valid[q];
      end
      starved[q] = !pool_any[q] && !fresh_left[q] && !free_head_valid[q] && !pop_pending[q];
    end
  end

  // drain traversal
  logic                         walk_active;
  logic                         walk_done;
  logic [ENTRY_W-1:0]           walk_entry;
  logic                         chase_valid;
  logic                         chase_parity;
  logic                         cur_valid;
  logic [SLOT_W-1:0]            cur_slot;
  logic                         cur_lane;
  logic                         cur_last;
  logic                         cur_go;
  logic [2:0]                   credits;
  logic                         word_parity;

  // a slot goes back to its pool as its payload is read
  assign cur_go = cur_valid && !pool_full[cur_slot[0]];

  // park
  logic [ENTRY_W-1:0]           park_entry;
  logic                         park_lane;
  logic                         park_linked;
  logic [SLOT_W-1:0]            park_tail;
  logic                         park_want;
  logic                         park_parity;
  logic [SLOT_W-1:0]            park_slot;

  assign park_entry = queue_entry[queue_head];
  assign park_lane = queue_lane[queue_head];
  assign park_linked = stored[park_entry];
  assign park_tail = tail_slot[park_entry];

  // the park takes the other parity only when its own has no free slot left at all, as
  // waiting for one could hold back the drain that would free it
  assign park_want = queue_parity[queue_head];
  assign park_parity = park_want ^ starved[park_want];
  assign park_slot = {pool_front[park_parity], park_parity};
  assign park_go = (queue_count != '0) && pool_any[park_parity] && !(cur_go && cur_slot[0] == park_parity);

  // front of the list being drained: the link just read, or the stored head
  logic [SLOT_W-1:0]            front_slot;
  logic                         front_lane;
  logic                         front_valid;
  logic                         front_tail;
  logic                         parks_waiting;
  logic                         walk_live;
  logic                         walk_go;
  logic                         walk_last;
  logic                         walk_read;
  logic                         walk_stop;
  logic [31:0]                  chase_word;

  assign chase_word = link_rdata[chase_parity];

  always_comb begin
    if (chase_valid) begin
      front_slot = chase_word[LINK_NEXT_LSB +: SLOT_W];
      front_lane = chase_word[LINK_LANE_BIT];
    end else begin
      front_slot = head_slot[walk_entry];
      front_lane = head_lane[walk_entry];
    end
    front_valid = chase_valid || stored[walk_entry];
    front_tail = (front_slot == tail_slot[walk_entry]);
    parks_waiting = 1'b0;
    for (int j = 0; j < QUEUE; j++) begin
      if (queue_held[j] && queue_entry[j] == walk_entry) begin
        parks_waiting = 1'b1;
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (park_in[b] && dc_entry[b] == walk_entry) begin
        parks_waiting = 1'b1;
      end
    end
  end

  assign walk_live = entry_drain[walk_entry];

  // no read is started from a shootdown mark until the miss table has applied it, so the
  // unread bits that it sees then are exact
  always_comb begin
    walk_go = 1'b0;
    walk_last = 1'b0;
    walk_read = 1'b0;
    if (walk_active && walk_live && !sd_mark && !mark_busy && !fab_reset_seen && front_valid && credits != '0) begin
      if (front_tail) begin
        walk_go = !parks_waiting;
        walk_last = !parks_waiting;
      end else begin
        walk_go = !(park_go && park_linked && park_tail[0] == front_slot[0]);
        walk_read = walk_go;
      end
    end
    if (cur_valid && !cur_go) begin
      walk_go = 1'b0;
      walk_last = 1'b0;
      walk_read = 1'b0;
    end
  end

  assign walk_stop = walk_active && (walk_last || !walk_live);

  // pool upkeep on link macros that the park and the walk leave idle
  logic [1:0]                   link_park;
  logic [1:0]                   link_walk;
  logic [1:0]                   pool_take;
  logic [1:0]                   push;
  logic [1:0]                   pop;
  logic [1:0]                   refill_fresh;
  logic [1:0]                   insert;
  logic [ADDRESS_W-1:0]         insert_address [2];

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      link_park[q] = park_go && park_linked && park_tail[0] == 1'(q);
      link_walk[q] = walk_read && front_slot[0] == 1'(q);
      push[q] = pool_high[q] && !link_park[q] && !link_walk[q] && !(park_go && park_parity == 1'(q));
      refill_fresh[q] = pool_low[q] && fresh_left[q] && !(cur_go && cur_slot[0] == 1'(q));
      pop[q] = pool_low[q] && !fresh_left[q] && free_front_valid[q] && !link_park[q] && !link_walk[q] && !(cur_go && cur_slot[0] == 1'(q));
      pool_take[q] = push[q] || (park_go && park_parity == 1'(q));
      insert[q] = (cur_go && cur_slot[0] == 1'(q)) || refill_fresh[q] || pop[q];
      if (cur_go && cur_slot[0] == 1'(q)) begin
        insert_address[q] = cur_slot[SLOT_W-1:1];
      end else if (refill_fresh[q]) begin
        insert_address[q] = fresh[q][ADDRESS_W-1:0];
      end else begin
        insert_address[q] = free_front[q];
      end
    end
  end

  // macro ports
  always_comb begin
    payload_ce = '0;
    payload_we = '0;
    payload_addr[0] = cur_slot[SLOT_W-1:1];
    payload_addr[1] = cur_slot[SLOT_W-1:1];
    payload_wdata = queue_word[queue_head];
    if (cur_go) begin
      payload_ce[cur_slot[0]] = 1'b1;
    end
    if (park_go) begin
      payload_ce[park_parity] = 1'b1;
      payload_we[park_parity] = 1'b1;
      payload_addr[park_parity] = park_slot[SLOT_W-1:1];
    end

    for (int q = 0; q < 2; q++) begin
      link_ce[q] = link_park[q] || link_walk[q] || push[q] || pop[q];
      link_we[q] = link_park[q] || push[q];
      link_addr[q] = front_slot[SLOT_W-1:1];
      link_wdata[q] = '0;
      if (link_park[q]) begin
        link_addr[q] = park_tail[SLOT_W-1:1];
        link_wdata[q][LINK_NEXT_LSB +: SLOT_W] = park_slot;
        link_wdata[q][LINK_LANE_BIT] = park_lane;
      end else if (push[q]) begin
        link_addr[q] = pool_front[q];
        link_wdata[q][LINK_FREE_LSB +: SLOT_W] = {free_front[q], 1'(q)};
        link_wdata[q][LINK_FREE_VALID_BIT] = free_front_valid[q];
      end else if (pop[q]) begin
        link_addr[q] = free_front[q];
      end
    end
  end

  // list state
  always_ff @(posedge pend_clk) begin
    if (reset) begin
      stored <= '0;
      unread <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        if ((park_in[0] && dc_entry[0] == ENTRY_W'(i)) || (park_in[1] && dc_entry[1] == ENTRY_W'(i))) begin
          unread[i] <= 1'b1;
        end else if (walk_last && walk_entry == ENTRY_W'(i)) begin
          unread[i] <= 1'b0;
        end
        if (park_go && park_entry == ENTRY_W'(i)) begin
          stored[i] <= 1'b1;
        end else if (walk_last && walk_entry == ENTRY_W'(i)) begin
          stored[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge pend_clk) begin
    for (int i = 0; i < N; i++) begin
      if (park_go && park_entry == ENTRY_W'(i)) begin
        tail_slot[i] <= park_slot;
      end
      if (park_go && !park_linked && park_entry == ENTRY_W'(i)) begin
        head_slot[i] <= park_slot;
        head_lane[i] <= park_lane;
      end else if (walk_active && chase_valid && walk_entry == ENTRY_W'(i)) begin
        head_slot[i] <= front_slot;
        head_lane[i] <= front_lane;
      end
    end
  end

  // traversal
  always_ff @(posedge pend_clk) begin
    if (reset) begin
      walk_active <= 1'b0;
      walk_done <= 1'b0;
      chase_valid <= 1'b0;
      cur_valid <= 1'b0;
      word_valid <= 1'b0;
      list_end <= 1'b0;
      credits <= 3'(CREDITS);
    end else begin
      if (!walk_active && !walk_done && list_valid && !list_end) begin
        walk_active <= 1'b1;
      end else if (walk_stop) begin
        walk_active <= 1'b0;
        walk_done <= 1'b1;
      end
      list_end <= 1'b0;
      if (walk_done && !cur_valid && !word_valid) begin
        walk_done <= 1'b0;
        list_end <= 1'b1;
      end
      chase_valid <= walk_read;
      if (walk_go) begin
        cur_valid <= 1'b1;
      end else if (cur_go) begin
        cur_valid <= 1'b0;
      end
      word_valid <= cur_go;
      credits <= credits - 3'(walk_go) + 3'(word_credit);
    end
  end

  always_ff @(posedge pend_clk) begin
    if (!walk_active) begin
      walk_entry <= list_entry;
    end
    if (walk_read) begin
      chase_parity <= front_slot[0];
    end
    if (walk_go) begin
      cur_slot <= front_slot;
      cur_lane <= front_lane;
      cur_last <= walk_last;
    end
    if (cur_go) begin
      word_parity <= cur_slot[0];
      word_lane <= cur_lane;
      word_last <= cur_last;
    end
  end

  assign word_data = payload_rdata[word_parity];

  // free slots
  always_ff @(posedge pend_clk) begin
    if (reset) begin
      pool_valid <= '0;
      fresh <= '0;
      free_head_valid <= '0;
      pop_pending <= '0;
      slots_spare <= (SLOT_W+1)'(SLOTS);
    end else begin
      for (int q = 0; q < 2; q++) begin
        pool_valid[q] <= (pool_valid[q] & ~(pool_take[q] ? pool_first[q] : '0)) | (insert[q] ? pool_space[q] : '0);
        if (refill_fresh[q]) begin
          fresh[q] <= fresh[q] + SLOT_W'(1);
        end
        free_head_valid[q] <= push[q] || free_front_valid[q];
      end
      pop_pending <= pop;
      slots_spare <= slots_spare - (SLOT_W+1)'(park_in[0]) - (SLOT_W+1)'(park_in[1]) + (SLOT_W+1)'(cur_go);
    end
  end

  always_ff @(posedge pend_clk) begin
    for (int q = 0; q < 2; q++) begin
      for (int p = 0; p < POOL; p++) begin
        if (insert[q] && pool_space[q][p]) begin
          pool_address[q][p] <= insert_address[q];
        end
      end
      if (push[q]) begin
        free_head[q] <= pool_front[q];
      end else begin
        free_head[q] <= free_front[q];
      end
    end
  end

  // park space
  logic [SLOT_W:0]              spare_next;
  logic [QUEUE_W:0]             places_next;

  assign spare_next = slots_spare - (SLOT_W+1)'(park_in[0]) - (SLOT_W+1)'(park_in[1]) + (SLOT_W+1)'(cur_go);
  assign places_next = (QUEUE_W+1)'(QUEUE) - queue_count_next;

  always_ff @(posedge pend_clk) begin
    if (reset) begin
      park_space <= 5'(QUEUE);
    end else if (spare_next < (SLOT_W+1)'(places_next)) begin
      park_space <= 5'(spare_next);
    end else begin
      park_space <= 5'(places_next);
    end
  end

  assign pend_wake = (queue_count != '0) || walk_active || walk_done || cur_valid || word_valid || list_end || (|pop_pending);

endmodule
