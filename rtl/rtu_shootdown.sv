module rtu_shootdown
  import rtu_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     fab_reset_seen,

  input  logic                     sd_valid,
  output logic                     sd_ready,
  input  logic [7:0]               sd_id,
  input  logic [EPOCH_W-1:0]       sd_epoch,
  input  logic [1:0]               sd_scope,
  input  logic [KEY_W-1:0]         sd_key,
  output logic                     sd_mark,
  output logic                     sd_ack_valid,
  input  logic                     sd_ack_ready,
  output logic [7:0]               sd_ack_id,
  output logic [EPOCH_W-1:0]       sd_ack_epoch,

  output logic                     sweep_active,
  output logic                     cache_ready,
  output logic                     quiet,

  input  logic                     fill_busy,
  input  logic                     lookup_busy,
  input  logic                     replay_valid,
  input  logic                     replay_busy,

  output logic [1:0]               sweep_valid,
  output logic [1:0]               sweep_write,
  output logic [1:0][INDEX_W-1:0]  sweep_set,
  output logic [1:0][WAYS-1:0]     sweep_ways,
  output logic [KEY_W-1:0]         sweep_key,
  output logic                     sweep_context_only,
  input  logic [1:0]               sweep_result_valid,
  input  logic [1:0][INDEX_W-1:0]  sweep_result_set,
  input  logic [1:0][WAYS-1:0]     sweep_result_ways,

  output logic                     drain_mark,
  input  logic                     drain_pending,

  output logic                     bank_wake,
  output logic                     mt_wake
);

  localparam int SETS = 1 << INDEX_W;

  typedef enum logic [3:0] {
    SD_IDLE,
    SD_ARM,
    SD_TAKE,
    SD_FILL_WAIT,
    SD_SWEEP,
    SD_SETTLE,
    SD_REPLAY_WAIT,
    SD_MARK,
    SD_DRAIN_WAIT,
    SD_ACK
  } sd_state_t;

  sd_state_t             state;
  sd_state_t             state_next;
  logic [1:0]            scope;
  logic                  resetting;
  logic [7:0]            id_q;
  logic [EPOCH_W-1:0]    epoch_q;
  logic [SET_W-1:0]      page_set;

  logic [INDEX_W-1:0]    next_set [2];
  logic [INDEX_W:0]      sets_left [2];
  logic [2:0]            reads [2];
  logic [1:0]            result_write;
  logic [1:0]            bank_done;
  logic                  start;

  // handshake
  // sd_ready rises two cycles after sd_valid, so that the miss table's clock is
  // running at the edge that takes sd_mark.
  assign sd_mark = sd_valid & sd_ready;
  assign sd_ack_id = id_q;
  assign sd_ack_epoch = epoch_q;
  assign drain_mark = state == SD_MARK;
  assign sweep_context_only = scope == SCOPE_CONTEXT;
  assign page_set = set_hash(sweep_key[VPN_W +: CONTEXT_W], sweep_key[VPN_W-1:0]);
  assign start = state == SD_FILL_WAIT && !fill_busy;

  // bank accesses
  // An invalidate write takes the slot of the next read as soon as a read shows a
  // match, so no write ever waits and no queue is needed.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign result_write[b] = scope != SCOPE_ALL && sweep_result_valid[b] && (|sweep_result_ways[b]);
    assign sweep_valid[b] = state == SD_SWEEP && (result_write[b] || sets_left[b] != '0);
    assign sweep_write[b] = result_write[b] || scope == SCOPE_ALL;
    assign sweep_set[b] = result_write[b] ? sweep_result_set[b] : next_set[b];
    assign sweep_ways[b] = result_write[b] ? sweep_result_ways[b] : '1;
    assign bank_done[b] = sets_left[b] == '0 && (reads[b] == '0 || scope == SCOPE_ALL);

    always_ff @(posedge clk) begin
      if (reset || fab_reset_seen) begin
        next_set[b] <= '0;
        sets_left[b] <= '0;
        reads[b] <= '0;
      end else if (start) begin
        if (scope == SCOPE_PAGE) begin
          next_set[b] <= page_set[SET_W-1:1];
          sets_left[b] <= (page_set[0] == 1'(b)) ? (INDEX_W+1)'(1) : '0;
        end else begin
          next_set[b] <= '0;
          sets_left[b] <= (INDEX_W+1)'(SETS);
        end
        reads[b] <= '0;
      end else if (state == SD_SWEEP) begin
        if (sweep_valid[b] && !result_write[b]) begin
          next_set[b] <= next_set[b] + INDEX_W'(1);
          sets_left[b] <= sets_left[b] - (INDEX_W+1)'(1);
        end
        if (sweep_valid[b] && !sweep_write[b] && !(sweep_result_valid[b] && reads[b] != '0)) begin
          reads[b] <= reads[b] + 3'd1;
        end else if (!(sweep_valid[b] && !sweep_write[b]) && sweep_result_valid[b] && reads[b] != '0) begin
          reads[b] <= reads[b] - 3'd1;
        end
      end
    end
  end

  // sequence
  always_comb begin
    state_next = state;
    case (state)
      SD_IDLE: begin
        if (sd_valid) begin
          state_next = SD_ARM;
        end
      end
      SD_ARM: begin
        state_next = SD_TAKE;
      end
      SD_TAKE: begin
        state_next = sd_valid ? SD_FILL_WAIT : SD_IDLE;
      end
      SD_FILL_WAIT: begin
        if (!fill_busy) begin
          state_next = SD_SWEEP;
        end
      end
      SD_SWEEP: begin
        if (&bank_done) begin
          state_next = SD_SETTLE;
        end
      end
      SD_SETTLE: begin
        if (!lookup_busy) begin
          state_next = SD_REPLAY_WAIT;
        end
      end
      SD_REPLAY_WAIT: begin
        if (!replay_valid && !replay_busy) begin
          state_next = SD_MARK;
        end
      end
      SD_MARK: begin
        state_next = SD_DRAIN_WAIT;
      end
      SD_DRAIN_WAIT: begin
        if (!drain_pending) begin
          state_next = resetting ? SD_IDLE : SD_ACK;
        end
      end
      default: begin
        if (sd_ack_ready) begin
          state_next = SD_IDLE;
        end
      end
    endcase
    if (fab_reset_seen) begin
      state_next = SD_FILL_WAIT;
    end
  end

  // A reset of either domain sweeps every set, because a shootdown in flight across
  // the fabric reset may have been lost.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= SD_FILL_WAIT;
      scope <= SCOPE_ALL;
      resetting <= 1'b1;
      sweep_active <= 1'b1;
      cache_ready <= 1'b0;
      quiet <= 1'b0;
      sd_ready <= 1'b0;
      sd_ack_valid <= 1'b0;
      bank_wake <= 1'b1;
      mt_wake <= 1'b1;
    end else begin
      state <= state_next;
      sd_ready <= state_next == SD_TAKE;
      sd_ack_valid <= state_next == SD_ACK;
      bank_wake <= state_next == SD_TAKE || state_next == SD_FILL_WAIT || state_next == SD_SWEEP;
      mt_wake <= state_next == SD_ARM || state_next == SD_TAKE;
      if (fab_reset_seen) begin
        scope <= SCOPE_ALL;
        resetting <= 1'b1;
        sweep_active <= 1'b1;
        quiet <= 1'b0;
      end else begin
        if (sd_mark) begin
          scope <= sd_scope;
          sweep_active <= 1'b1;
        end
        if (state == SD_SWEEP && state_next == SD_SETTLE) begin
          cache_ready <= 1'b1;
        end
        if (state == SD_SETTLE && state_next == SD_REPLAY_WAIT) begin
          sweep_active <= 1'b0;
        end
        if (state == SD_DRAIN_WAIT && state_next == SD_IDLE) begin
          resetting <= 1'b0;
          quiet <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sd_mark) begin
      id_q <= sd_id;
      epoch_q <= sd_epoch;
      sweep_key <= sd_key;
    end
  end

endmodule
