module rtu_fabric
  import rtu_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           reset,

  input  logic                           rx_valid,
  output logic                           rx_ready,
  input  logic [127:0]                   rx_data,
  input  logic                           rx_parity_error,
  input  logic                           rx_nonempty,
  output logic                           tx_valid,
  input  logic                           tx_ready,
  output logic [127:0]                   tx_data,

  input  logic                           fab_reset_seen,
  input  logic                           fab_resetting,
  input  logic                           quiet,

  output logic                           sd_valid,
  input  logic                           sd_ready,
  output logic [7:0]                     sd_id,
  output logic [EPOCH_W-1:0]             sd_epoch,
  output logic [1:0]                     sd_scope,
  output logic [KEY_W-1:0]               sd_key,
  input  logic                           sd_ack_valid,
  output logic                           sd_ack_ready,
  input  logic [7:0]                     sd_ack_id,
  input  logic [EPOCH_W-1:0]             sd_ack_epoch,

  input  logic                           miss_valid,
  output logic                           miss_ready,
  output logic                           miss_sent,
  input  logic [ENTRY_W-1:0]             miss_entry,
  input  logic [ATTEMPT_W-1:0]           miss_attempt,
  input  logic [KEY_W-1:0]               miss_key,

  output logic                           answer_valid,
  input  logic                           answer_ready,
  output logic [ENTRY_W-1:0]             answer_entry,
  output logic [ATTEMPT_W-1:0]           answer_attempt,
  output logic                           answer_nack,
  output logic                           answer_stale,
  output logic [1:0]                     answer_status,
  output logic [PPN_W-1:0]               answer_ppn,
  output logic [1:0]                     answer_perm,
  output logic                           timer_hold,

  input  logic [15:0]                    node_id,
  output logic                           joined,
  output logic [EPOCH_W-1:0]             epoch,
  output logic                           count_drop,
  output logic                           count_shootdown
);

  typedef enum logic [1:0] {
    JOIN_SEND,
    JOIN_WAIT,
    JOIN_DONE
  } join_state_t;

  join_state_t                  join_state;
  logic [JOIN_ID_W-1:0]         join_id;

  // receive word
  logic                         word_valid;
  logic [127:MSG_VPN_LSB]       word;
  logic                         word_bad;
  logic                         word_done;
  logic                         shootdown_busy;
  fabric_op_t                   word_op;
  logic                         answer_free;

  assign word_op = fabric_op_t'(word[MSG_OP_LSB +: 4]);
  assign answer_free = !answer_valid || answer_ready;

  // a shootdown holds every later word until its acknowledge is sent
  always_comb begin
    word_done = 1'b0;
    if (word_valid && !shootdown_busy) begin
      if (word_bad) begin
        word_done = 1'b1;
      end else begin
        case (word_op)
          OP_FILL,
          OP_NACK: word_done = (join_state != JOIN_DONE) || answer_free;
          OP_SHOOTDOWN: word_done = !answer_valid;
          default: word_done = 1'b1;
        endcase
      end
    end
  end

  assign rx_ready = !word_valid || word_done;

  always_ff @(posedge core_clk) begin
    if (reset || fab_reset_seen) begin
      word_valid <= 1'b0;
    end else if (rx_ready) begin
      word_valid <= rx_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rx_ready && rx_valid) begin
      word <= rx_data[127:MSG_VPN_LSB];
      word_bad <= rx_parity_error;
    end
  end

  // decode
  logic                         take_answer;
  logic                         take_shootdown;
  logic                         take_join_ack;
  logic                         drop;

  always_comb begin
    take_answer = 1'b0;
    take_shootdown = 1'b0;
    take_join_ack = 1'b0;
    drop = 1'b0;
    if (word_done) begin
      if (word_bad) begin
        drop = 1'b1;
      end else begin
        case (word_op)
          OP_FILL,
          OP_NACK: begin
            take_answer = (join_state == JOIN_DONE);
            drop = (join_state != JOIN_DONE);
          end
          OP_SHOOTDOWN: take_shootdown = 1'b1;
          OP_JOIN_ACK: begin
            take_join_ack = (join_state == JOIN_WAIT) && (word[MSG_JOIN_ID_LSB +: JOIN_ID_W] == join_id);
            drop = !take_join_ack;
          end
          default: drop = 1'b1;
        endcase
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      answer_valid <= 1'b0;
    end else if (take_answer) begin
      answer_valid <= 1'b1;
    end else if (answer_ready) begin
      answer_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_answer) begin
      answer_entry <= word[MSG_ENTRY_LSB +: ENTRY_W];
      answer_attempt <= word[MSG_ATTEMPT_LSB +: ATTEMPT_W];
      answer_nack <= (word_op == OP_NACK);
      answer_stale <= (word[MSG_EPOCH_LSB +: EPOCH_W] != epoch);
      answer_status <= word[MSG_STATUS_LSB +: 2];
      answer_ppn <= word[MSG_PPN_LSB +: PPN_W];
      answer_perm <= word[MSG_PERM_LSB +: 2];
    end
  end

  // shootdown hand-off; scope and key stay put until the next shootdown
  // Scope 3 is passed on as all, so the sweep and the miss table never see it.
  always_ff @(posedge core_clk) begin
    if (reset || fab_reset_seen) begin
      sd_valid <= 1'b0;
    end else if (take_shootdown) begin
      sd_valid <= 1'b1;
    end else if (sd_ready) begin
      sd_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_shootdown) begin
      sd_id <= word[MSG_SD_ID_LSB +: 8];
      sd_epoch <= word[MSG_EPOCH_LSB +: EPOCH_W];
      sd_scope <= (word[MSG_SCOPE_LSB +: 2] == 2'd3) ? SCOPE_ALL : word[MSG_SCOPE_LSB +: 2];
      sd_key <= {word[MSG_CONTEXT_LSB +: CONTEXT_W], word[MSG_VPN_LSB +: VPN_W]};
    end
  end

  // transmit: JOIN, then acknowledges, then misses
  logic                         tx_free;
  logic                         join_load;
  logic                         ack_load;
  logic                         miss_load;

  // join number
  // The number survives a reset of either domain alone, so that a JOIN_ACK of a JOIN
  // sent before the reset is never taken for the new one. Only a reset of both domains
  // together starts it again.
  always_ff @(posedge core_clk) begin
    if (reset && fab_resetting) begin
      join_id <= '0;
    end else if (join_load) begin
      join_id <= join_id + 1'b1;
    end
  end

  // join and epoch
  always_ff @(posedge core_clk) begin
    if (reset) begin
      join_state <= JOIN_SEND;
      epoch <= '0;
    end else begin
      if (fab_reset_seen) begin
        join_state <= JOIN_SEND;
      end else if (join_state == JOIN_SEND && join_load) begin
        join_state <= JOIN_WAIT;
      end else if (take_join_ack) begin
        join_state <= JOIN_DONE;
      end
      if (take_join_ack) begin
        epoch <= word[MSG_EPOCH_LSB +: EPOCH_W];
      end else if (take_shootdown) begin
        epoch <= word[MSG_EPOCH_LSB +: EPOCH_W];
      end
    end
  end

  assign joined = (join_state == JOIN_DONE);

  // one MISS waits here, so that miss_ready comes from a register
  logic                         miss_held;
  logic [ENTRY_W-1:0]           miss_held_entry;
  logic [ATTEMPT_W-1:0]         miss_held_attempt;
  logic [KEY_W-1:0]             miss_held_key;
  logic                         miss_take;
  logic                         miss_held_next;
  logic                         tx_miss;
  logic                         miss_write;

  assign miss_take = miss_valid && miss_ready;

  assign tx_free = !tx_valid || tx_ready;
  assign join_load = tx_free && (join_state == JOIN_SEND) && quiet && !fab_reset_seen;
  assign ack_load = tx_free && !join_load && sd_ack_valid;
  assign miss_write = tx_valid && tx_ready && tx_miss;
  assign miss_load = tx_free && !join_load && !ack_load && miss_held && !(tx_valid && tx_miss) && joined && !fab_reset_seen;
  assign sd_ack_ready = ack_load;

  // The MISS stays held until the transmit FIFO takes it, so that a full FIFO or the
  // reset handshake never starts its timer. miss_sent follows that write.
  always_comb begin
    miss_held_next = miss_held;
    if (miss_write || fab_reset_seen) begin
      miss_held_next = 1'b0;
    end
    if (miss_take) begin
      miss_held_next = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      miss_held <= 1'b0;
      miss_ready <= 1'b0;
      miss_sent <= 1'b0;
    end else begin
      miss_held <= miss_held_next;
      miss_ready <= !miss_held_next && !miss_take;
      miss_sent <= miss_write;
    end
  end

  always_ff @(posedge core_clk) begin
    if (miss_take) begin
      miss_held_entry <= miss_entry;
      miss_held_attempt <= miss_attempt;
      miss_held_key <= miss_key;
    end
  end

  // a fabric reset flushes the transmit FIFO, so a word still held here is dropped too
  always_ff @(posedge core_clk) begin
    if (reset) begin
      tx_valid <= 1'b0;
      tx_miss <= 1'b0;
    end else if (fab_reset_seen) begin
      tx_valid <= 1'b0;
      tx_miss <= 1'b0;
    end else if (tx_free) begin
      tx_valid <= join_load || ack_load || miss_load;
      tx_miss <= miss_load;
    end
  end

  always_ff @(posedge core_clk) begin
    if (tx_free && (join_load || ack_load || miss_load)) begin
      tx_data <= '0;
      tx_data[MSG_NODE_LSB +: 16] <= node_id;
      if (join_load) begin
        tx_data[MSG_OP_LSB +: 4] <= OP_JOIN;
        tx_data[MSG_JOIN_ID_LSB +: JOIN_ID_W] <= join_id + 1'b1;
      end else if (ack_load) begin
        tx_data[MSG_OP_LSB +: 4] <= OP_SHOOTDOWN_ACK;
        tx_data[MSG_SD_ID_LSB +: 8] <= sd_ack_id;
        tx_data[MSG_EPOCH_LSB +: EPOCH_W] <= sd_ack_epoch;
      end else begin
        tx_data[MSG_OP_LSB +: 4] <= OP_MISS;
        tx_data[MSG_ENTRY_LSB +: ENTRY_W] <= miss_held_entry;
        tx_data[MSG_ATTEMPT_LSB +: ATTEMPT_W] <= miss_held_attempt;
        tx_data[MSG_CONTEXT_LSB +: CONTEXT_W] <= miss_held_key[KEY_W-1 -: CONTEXT_W];
        tx_data[MSG_VPN_LSB +: VPN_W] <= miss_held_key[VPN_W-1:0];
      end
    end
  end

  // shootdown in progress until its acknowledge is loaded
  // A fabric reset ends it without an acknowledge, because the JOIN that follows the
  // reset sweep acknowledges every earlier shootdown.
  always_ff @(posedge core_clk) begin
    if (reset || fab_reset_seen) begin
      shootdown_busy <= 1'b0;
    end else if (take_shootdown) begin
      shootdown_busy <= 1'b1;
    end else if (ack_load) begin
      shootdown_busy <= 1'b0;
    end
  end

  // timers stop while an answer is held anywhere before the miss table
  always_ff @(posedge core_clk) begin
    if (reset) begin
      timer_hold <= 1'b0;
    end else begin
      timer_hold <= rx_nonempty || word_valid || answer_valid;
    end
  end

  // counts
  always_ff @(posedge core_clk) begin
    if (reset) begin
      count_drop <= 1'b0;
      count_shootdown <= 1'b0;
    end else begin
      count_drop <= drop;
      count_shootdown <= take_shootdown;
    end
  end

endmodule
