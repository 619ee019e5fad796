module boleite_rtu
  import rtu_pkg::*;
#(
  parameter int MT_ENTRIES = 40
) (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [127:0] req0_data,
  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [127:0] req1_data,

  output logic         xlate0_valid,
  input  logic         xlate0_ready,
  output logic [127:0] xlate0_data,
  output logic         xlate1_valid,
  input  logic         xlate1_ready,
  output logic [127:0] xlate1_data,

  output logic         fab_tx_valid,
  input  logic         fab_tx_ready,
  output logic [127:0] fab_tx_data,
  input  logic         fab_rx_valid,
  output logic         fab_rx_ready,
  input  logic [127:0] fab_rx_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  // clocks and resets
  logic                        core_clk;
  logic                        fab_clk;
  logic                        bank0_clk;
  logic                        bank1_clk;
  logic                        mt_clk;
  logic                        pend_clk;
  logic                        replay_clk;
  logic                        core_reset;
  logic                        fab_reset;
  logic                        core_link_hold;
  logic                        core_link_reset;
  logic                        fab_link_hold;
  logic                        fab_link_reset;
  logic                        fab_reset_seen;
  logic                        core_reset_seen_unused;
  logic                        core_busy_fab;

  // wake terms
  logic [1:0]                  intake_bank_wake;
  logic                        intake_mt_wake;
  logic                        bank0_busy_wake;
  logic                        bank1_busy_wake;
  logic                        shootdown_bank_wake;
  logic                        shootdown_mt_wake;
  logic                        table_mt_wake;
  logic                        table_pend_wake;
  logic                        table_replay_wake;
  logic                        pending_wake;
  logic                        replay_path_wake;

  // lookup pipeline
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
  logic                        fab_resetting;
  logic [1:0]                  tc_hit;
  logic [1:0]                  st_valid;
  logic [1:0]                  st_lane;
  logic [1:0][127:0]           st_word;
  logic [1:0][PPN_W-1:0]       st_ppn;
  logic [1:0][1:0]             st_perm;
  dc_action_t [1:0]            dc_action;
  logic [1:0]                  dc_valid;
  logic [1:0][ENTRY_W-1:0]     dc_entry;
  logic [1:0]                  dc_new_unused;
  logic [1:0]                  fill_way_valid;
  logic [1:0][WAYS-1:0]        fill_way;
  logic [1:0]                  sweep_result_valid;
  logic [1:0][INDEX_W-1:0]     sweep_result_set;
  logic [1:0][WAYS-1:0]        sweep_result_ways;

  // credits
  logic [ENTRY_W:0]            free_entries;
  logic [MT_ENTRIES-1:0]       entry_busy;
  logic [MT_ENTRIES-1:0]       entry_drain;
  logic [4:0]                  pending_space;
  logic [1:0][3:0]             out_space;
  logic [1:0][2:0]             out_reserved;

  // fills
  logic                        fill_valid;
  logic [KEY_W-1:0]            fill_key;
  logic [127:0]                fill_word;
  logic                        fill_ready;
  logic                        fill_busy;

  // shootdown
  logic                        sd_valid;
  logic                        sd_ready;
  logic [7:0]                  sd_id;
  logic [EPOCH_W-1:0]          sd_epoch;
  logic [1:0]                  sd_scope;
  logic [KEY_W-1:0]            sd_key;
  logic                        sd_mark;
  logic                        mark_busy;
  logic                        sd_ack_valid;
  logic                        sd_ack_ready;
  logic [7:0]                  sd_ack_id;
  logic [EPOCH_W-1:0]          sd_ack_epoch;
  logic                        sweep_active;
  logic                        cache_ready;
  logic                        quiet;
  logic                        lookup_busy;
  logic [1:0]                  sweep_valid;
  logic [1:0]                  sweep_write;
  logic [1:0][INDEX_W-1:0]     sweep_set;
  logic [1:0][WAYS-1:0]        sweep_ways;
  logic [KEY_W-1:0]            sweep_key;
  logic                        sweep_context_only;
  logic                        drain_mark;
  logic                        drain_pending;

  // miss path
  logic                        miss_valid;
  logic                        miss_ready;
  logic                        miss_sent;
  logic [ENTRY_W-1:0]          miss_entry;
  logic [ATTEMPT_W-1:0]        miss_attempt;
  logic [KEY_W-1:0]            miss_key;
  logic                        answer_valid;
  logic                        answer_ready;
  logic [ENTRY_W-1:0]          answer_entry;
  logic [ATTEMPT_W-1:0]        answer_attempt;
  logic                        answer_nack;
  logic                        answer_stale;
  logic [1:0]                  answer_status;
  logic [PPN_W-1:0]            answer_ppn;
  logic [1:0]                  answer_perm;
  logic                        timer_hold;
  logic                        drain_valid;
  logic                        drain_ready;
  logic [ENTRY_W-1:0]          drain_entry;
  logic                        drain_live;
  logic [1:0]                  drain_status;
  logic [PPN_W-1:0]            drain_ppn;
  logic [1:0]                  drain_perm;
  logic [MT_ENTRIES-1:0]       list_unread;
  logic                        free_valid;
  logic [ENTRY_W-1:0]          free_entry;
  logic                        list_valid;
  logic [ENTRY_W-1:0]          list_entry;
  logic                        list_end;
  logic                        word_valid;
  logic [127:0]                word_data;
  logic                        word_lane;
  logic                        word_last;
  logic                        word_credit;
  logic                        replay_valid;
  logic                        replay_lane;
  logic [127:0]                replay_word;
  logic                        replay_ready;
  logic                        replay_busy;

  // fabric FIFOs, core side
  logic                        rx_valid;
  logic                        rx_ready;
  logic [127:0]                rx_data;
  logic                        rx_parity_error;
  logic                        rx_nonempty;
  logic                        tx_valid;
  logic                        tx_ready;
  logic [127:0]                tx_data;
  logic                        tx_parity_error;
  logic                        tx_parity_word;
  logic                        tx_nonempty_unused;

  // configuration
  logic                        joined;
  logic [EPOCH_W-1:0]          epoch;
  logic [6:0]                  mt_occupancy;
  logic [15:0]                 node_id;
  logic [19:0]                 timeout_limit;
  logic [3:0]                  retry_limit;
  logic [7:0]                  backoff_cycles;
  logic [1:0]                  count_hit;
  logic [1:0]                  count_miss;
  logic [1:0]                  count_merge;
  logic                        count_fill;
  logic                        count_nack;
  logic                        count_timeout;
  logic                        count_replay_error;
  logic [1:0]                  count_hit_error;
  logic [1:0]                  count_error;
  logic                        count_drop;
  logic                        count_shootdown;

  // Scan chains are stitched after synthesis, so the scan ports have no RTL path.
  logic                        scan_unused;

  assign scan_out = '0;
  assign scan_unused = ^{scan_in, scan_en};

  rtu_clock_control u_clock_control (
    .clk_core    (clk_core),
    .clk_fab     (clk_fab),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .core_reset  (core_reset),
    .bank0_wake  (intake_bank_wake[0] | bank0_busy_wake | shootdown_bank_wake),
    .bank1_wake  (intake_bank_wake[1] | bank1_busy_wake | shootdown_bank_wake),
    .mt_wake     (intake_mt_wake | table_mt_wake | shootdown_mt_wake | answer_valid),
    .pend_wake   (pending_wake | table_pend_wake),
    .replay_wake (replay_path_wake | table_replay_wake),
    .core_clk    (core_clk),
    .fab_clk     (fab_clk),
    .bank0_clk   (bank0_clk),
    .bank1_clk   (bank1_clk),
    .mt_clk      (mt_clk),
    .pend_clk    (pend_clk),
    .replay_clk  (replay_clk)
  );

  rtu_reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_n_pin (rst_core_n),
    .test_mode   (test_mode),
    .reset       (core_reset)
  );

  rtu_reset_sync u_fab_reset (
    .clk         (fab_clk),
    .reset_n_pin (rst_fab_n),
    .test_mode   (test_mode),
    .reset       (fab_reset)
  );

  rtu_reset_link u_reset_link (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .fab_clk         (fab_clk),
    .fab_reset       (fab_reset),
    .core_link_hold  (core_link_hold),
    .core_link_reset (core_link_reset),
    .fab_reset_seen  (fab_reset_seen),
    .fab_link_hold   (fab_link_hold),
    .fab_link_reset  (fab_link_reset),
    .core_reset_seen (core_reset_seen_unused),
    .core_busy_fab   (core_busy_fab),
    .fab_resetting   (fab_resetting)
  );

  rtu_intake #(
    .MT_ENTRIES (MT_ENTRIES)
  ) u_intake (
    .clk            (core_clk),
    .reset          (core_reset),
    .test_mode      (test_mode),
    .req0_valid     (req0_valid),
    .req0_ready     (req0_ready),
    .req0_data      (req0_data),
    .req1_valid     (req1_valid),
    .req1_ready     (req1_ready),
    .req1_data      (req1_data),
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
    .park_space     ({5'd0, pending_space}),
    .out_space      (out_space),
    .out_reserved   (out_reserved),
    .fill_valid     (fill_valid),
    .fill_key       (fill_key),
    .fill_word      (fill_word),
    .fill_ready     (fill_ready),
    .fill_busy      (fill_busy),
    .fill_way_valid (fill_way_valid),
    .fill_way       (fill_way),
    .sweep_valid    (sweep_valid),
    .sweep_write    (sweep_write),
    .sweep_set      (sweep_set),
    .sweep_ways     (sweep_ways),
    .sweep_active   (sweep_active),
    .cache_ready    (cache_ready),
    .lookup_busy    (lookup_busy),
    .bank_wake      (intake_bank_wake),
    .mt_wake        (intake_mt_wake)
  );

  rtu_cache_bank u_bank0 (
    .clk                (bank0_clk),
    .reset              (core_reset),
    .lookup_valid       (lookup_valid[0]),
    .lookup_lane        (lookup_lane[0]),
    .lookup_word        (lookup_word[0]),
    .access_valid       (access_valid[0]),
    .access_write       (access_write[0]),
    .access_sweep       (access_sweep[0]),
    .access_set         (access_set[0]),
    .access_ways        (access_ways[0]),
    .fill_held_key      (fill_held_key),
    .fill_held_word     (fill_held_word),
    .sweep_key          (sweep_key),
    .sweep_context_only (sweep_context_only),
    .lane_cancel        (lane_cancel),
    .tc_hit             (tc_hit[0]),
    .st_valid           (st_valid[0]),
    .st_lane            (st_lane[0]),
    .st_word            (st_word[0]),
    .st_ppn             (st_ppn[0]),
    .st_perm            (st_perm[0]),
    .fill_way_valid     (fill_way_valid[0]),
    .fill_way           (fill_way[0]),
    .sweep_result_valid (sweep_result_valid[0]),
    .sweep_result_set   (sweep_result_set[0]),
    .sweep_result_ways  (sweep_result_ways[0]),
    .busy_wake          (bank0_busy_wake)
  );

  rtu_cache_bank u_bank1 (
    .clk                (bank1_clk),
    .reset              (core_reset),
    .lookup_valid       (lookup_valid[1]),
    .lookup_lane        (lookup_lane[1]),
    .lookup_word        (lookup_word[1]),
    .access_valid       (access_valid[1]),
    .access_write       (access_write[1]),
    .access_sweep       (access_sweep[1]),
    .access_set         (access_set[1]),
    .access_ways        (access_ways[1]),
    .fill_held_key      (fill_held_key),
    .fill_held_word     (fill_held_word),
    .sweep_key          (sweep_key),
    .sweep_context_only (sweep_context_only),
    .lane_cancel        (lane_cancel),
    .tc_hit             (tc_hit[1]),
    .st_valid           (st_valid[1]),
    .st_lane            (st_lane[1]),
    .st_word            (st_word[1]),
    .st_ppn             (st_ppn[1]),
    .st_perm            (st_perm[1]),
    .fill_way_valid     (fill_way_valid[1]),
    .fill_way           (fill_way[1]),
    .sweep_result_valid (sweep_result_valid[1]),
    .sweep_result_set   (sweep_result_set[1]),
    .sweep_result_ways  (sweep_result_ways[1]),
    .busy_wake          (bank1_busy_wake)
  );

  rtu_miss_table #(
    .MT_ENTRIES (MT_ENTRIES)
  ) u_miss_table (
    .mt_clk         (mt_clk),
    .reset          (core_reset),
    .lookup_valid   (lookup_valid),
    .lookup_lane    (lookup_lane),
    .lookup_key     (lookup_key),
    .lane_cancel    (lane_cancel),
    .tc_hit         (tc_hit),
    .dc_valid       (dc_valid),
    .dc_action      (dc_action),
    .dc_entry       (dc_entry),
    .dc_new         (dc_new_unused),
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
    .timer_hold     (timer_hold),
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
    .count_fill     (count_fill),
    .count_nack     (count_nack),
    .mt_wake        (table_mt_wake),
    .mt_pend_wake   (table_pend_wake),
    .mt_replay_wake (table_replay_wake)
  );

  rtu_pending #(
    .MT_ENTRIES (MT_ENTRIES)
  ) u_pending (
    .pend_clk       (pend_clk),
    .reset          (core_reset),
    .dc_valid       (dc_valid),
    .dc_action      (dc_action),
    .dc_entry       (dc_entry),
    .st_word        (st_word),
    .st_lane        (st_lane),
    .park_space     (pending_space),
    .list_unread    (list_unread),
    .entry_drain    (entry_drain),
    .sd_mark        (sd_mark),
    .mark_busy      (mark_busy),
    .fab_reset_seen (fab_reset_seen),
    .list_valid     (list_valid),
    .list_entry     (list_entry),
    .list_end       (list_end),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_lane      (word_lane),
    .word_last      (word_last),
    .word_credit    (word_credit),
    .pend_wake      (pending_wake)
  );

  rtu_replay u_replay (
    .replay_clk   (replay_clk),
    .reset        (core_reset),
    .drain_valid  (drain_valid),
    .drain_ready  (drain_ready),
    .drain_entry  (drain_entry),
    .drain_live   (drain_live),
    .drain_status (drain_status),
    .drain_ppn    (drain_ppn),
    .drain_perm   (drain_perm),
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
    .count_error  (count_replay_error),
    .replay_wake  (replay_path_wake)
  );

  rtu_output u_output (
    .clk           (core_clk),
    .reset         (core_reset),
    .test_mode     (test_mode),
    .st_valid      (st_valid),
    .st_lane       (st_lane),
    .st_word       (st_word),
    .st_ppn        (st_ppn),
    .st_perm       (st_perm),
    .dc_valid      (dc_valid),
    .dc_action     (dc_action),
    .replay_valid  (replay_valid),
    .replay_lane   (replay_lane),
    .replay_word   (replay_word),
    .replay_ready  (replay_ready),
    .out_reserved  (out_reserved),
    .out_space     (out_space),
    .drain_mark    (drain_mark),
    .drain_pending (drain_pending),
    .count_hit     (count_hit),
    .count_hit_error (count_hit_error),
    .xlate0_valid  (xlate0_valid),
    .xlate0_ready  (xlate0_ready),
    .xlate0_data   (xlate0_data),
    .xlate1_valid  (xlate1_valid),
    .xlate1_ready  (xlate1_ready),
    .xlate1_data   (xlate1_data)
  );

  rtu_fabric u_fabric (
    .core_clk        (core_clk),
    .reset           (core_reset),
    .fab_resetting   (fab_resetting),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_data         (rx_data),
    .rx_parity_error (rx_parity_error),
    .rx_nonempty     (rx_nonempty),
    .tx_valid        (tx_valid),
    .tx_ready        (tx_ready),
    .tx_data         (tx_data),
    .fab_reset_seen  (fab_reset_seen),
    .quiet           (quiet),
    .sd_valid        (sd_valid),
    .sd_ready        (sd_ready),
    .sd_id           (sd_id),
    .sd_epoch        (sd_epoch),
    .sd_scope        (sd_scope),
    .sd_key          (sd_key),
    .sd_ack_valid    (sd_ack_valid),
    .sd_ack_ready    (sd_ack_ready),
    .sd_ack_id       (sd_ack_id),
    .sd_ack_epoch    (sd_ack_epoch),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_sent       (miss_sent),
    .miss_entry      (miss_entry),
    .miss_attempt    (miss_attempt),
    .miss_key        (miss_key),
    .answer_valid    (answer_valid),
    .answer_ready    (answer_ready),
    .answer_entry    (answer_entry),
    .answer_attempt  (answer_attempt),
    .answer_nack     (answer_nack),
    .answer_stale    (answer_stale),
    .answer_status   (answer_status),
    .answer_ppn      (answer_ppn),
    .answer_perm     (answer_perm),
    .timer_hold      (timer_hold),
    .node_id         (node_id),
    .joined          (joined),
    .epoch           (epoch),
    .count_drop      (count_drop),
    .count_shootdown (count_shootdown)
  );

  rtu_shootdown u_shootdown (
    .clk                (core_clk),
    .reset              (core_reset),
    .fab_reset_seen     (fab_reset_seen),
    .sd_valid           (sd_valid),
    .sd_ready           (sd_ready),
    .sd_id              (sd_id),
    .sd_epoch           (sd_epoch),
    .sd_scope           (sd_scope),
    .sd_key             (sd_key),
    .sd_mark            (sd_mark),
    .sd_ack_valid       (sd_ack_valid),
    .sd_ack_ready       (sd_ack_ready),
    .sd_ack_id          (sd_ack_id),
    .sd_ack_epoch       (sd_ack_epoch),
    .sweep_active       (sweep_active),
    .cache_ready        (cache_ready),
    .quiet              (quiet),
    .fill_busy          (fill_busy | fill_valid),
    .lookup_busy        (lookup_busy),
    .replay_valid       (replay_valid),
    .replay_busy        (replay_busy),
    .sweep_valid        (sweep_valid),
    .sweep_write        (sweep_write),
    .sweep_set          (sweep_set),
    .sweep_ways         (sweep_ways),
    .sweep_key          (sweep_key),
    .sweep_context_only (sweep_context_only),
    .sweep_result_valid (sweep_result_valid),
    .sweep_result_set   (sweep_result_set),
    .sweep_result_ways  (sweep_result_ways),
    .drain_mark         (drain_mark),
    .drain_pending      (drain_pending),
    .bank_wake          (shootdown_bank_wake),
    .mt_wake            (shootdown_mt_wake)
  );

  rtu_fabric_fifo #(.CHECK_AT_OUTPUT(1'b1)) u_fab_tx (
    .test_mode       (test_mode),
    .wr_clk          (core_clk),
    .wr_hold         (core_link_hold),
    .wr_reset        (core_link_reset),
    .wr_valid        (tx_valid),
    .wr_ready        (tx_ready),
    .wr_data         (tx_data),
    .rd_clk          (fab_clk),
    .rd_hold         (fab_link_hold),
    .rd_reset        (fab_link_reset),
    .rd_valid        (fab_tx_valid),
    .rd_ready        (fab_tx_ready),
    .rd_data         (fab_tx_data),
    .rd_parity_error (tx_parity_error),
    .rd_nonempty     (tx_nonempty_unused)
  );

  rtu_fabric_fifo u_fab_rx (
    .test_mode       (test_mode),
    .wr_clk          (fab_clk),
    .wr_hold         (fab_link_hold),
    .wr_reset        (fab_link_reset),
    .wr_valid        (fab_rx_valid),
    .wr_ready        (fab_rx_ready),
    .wr_data         (fab_rx_data),
    .rd_clk          (core_clk),
    .rd_hold         (core_link_hold),
    .rd_reset        (core_link_reset),
    .rd_valid        (rx_valid),
    .rd_ready        (rx_ready),
    .rd_data         (rx_data),
    .rd_parity_error (rx_parity_error),
    .rd_nonempty     (rx_nonempty)
  );

  // a word taken at the fabric port whose parity check failed in the transmit FIFO
  assign tx_parity_word = fab_tx_valid & fab_tx_ready & tx_parity_error;

  // a hit and a replay can both complete with an error status in one cycle
  assign count_error = count_hit_error + {1'b0, count_replay_error};

  rtu_config #(
    .MT_ENTRIES (MT_ENTRIES)
  ) u_config (
    .test_mode       (test_mode),
    .fab_clk         (fab_clk),
    .fab_reset       (fab_reset),
    .fab_link_reset  (fab_link_reset),
    .core_busy_fab   (core_busy_fab),
    .tx_parity_word  (tx_parity_word),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr),
    .htrans          (ahb_htrans),
    .hwrite          (ahb_hwrite),
    .hsize           (ahb_hsize),
    .hwdata          (ahb_hwdata),
    .hready          (ahb_hready),
    .hreadyout       (ahb_hreadyout),
    .hresp           (ahb_hresp),
    .hrdata          (ahb_hrdata),
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .core_link_hold  (core_link_hold),
    .joined          (joined),
    .epoch           (epoch),
    .mt_occupancy    (mt_occupancy),
    .sweep_active    (sweep_active),
    .count_hit       (count_hit),
    .count_miss      (count_miss),
    .count_merge     (count_merge),
    .count_fill      (count_fill),
    .count_nack      (count_nack),
    .count_timeout   (count_timeout),
    .count_error     (count_error),
    .count_drop      (count_drop),
    .count_shootdown (count_shootdown),
    .node_id         (node_id),
    .timeout_limit   (timeout_limit),
    .retry_limit     (retry_limit),
    .backoff_cycles  (backoff_cycles)
  );

endmodule
