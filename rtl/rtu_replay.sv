module rtu_replay
  import rtu_pkg::*;
(
  input  logic                           replay_clk,
  input  logic                           reset,

  input  logic                           drain_valid,
  output logic                           drain_ready,
  input  logic [ENTRY_W-1:0]             drain_entry,
  input  logic                           drain_live,
  input  logic [1:0]                     drain_status,
  input  logic [PPN_W-1:0]               drain_ppn,
  input  logic [1:0]                     drain_perm,

  output logic                           list_valid,
  output logic [ENTRY_W-1:0]             list_entry,
  input  logic                           list_end,
  input  logic                           word_valid,
  input  logic [127:0]                   word_data,
  input  logic                           word_lane,
  input  logic                           word_last,
  output logic                           word_credit,

  output logic                           replay_valid,
  output logic                           replay_lane,
  output logic [127:0]                   replay_word,
  input  logic                           replay_ready,
  output logic                           replay_busy,

  output logic                           free_valid,
  output logic [ENTRY_W-1:0]             free_entry,
  output logic                           count_error,

  output logic                           replay_wake
);

  localparam int DEPTH = 6;
  localparam int DEPTH_W = 3;

  // drain job
  logic                         job_valid;
  logic                         job_listed;
  logic [1:0]                   job_status;
  logic [PPN_W-1:0]             job_ppn;
  logic [1:0]                   job_perm;
  logic                         job_take;
  logic                         job_finish;

  assign job_take = drain_valid && drain_ready;

  // word buffer, sized to the credits that the pending lists start with
  // a credit comes back five cycles after the list step that spends it, so five places
  // keep one word a cycle moving and the sixth rides out a cycle of output back-pressure
  logic [127:0]                 buffer_word [DEPTH];
  logic [DEPTH-1:0]             buffer_lane;
  logic [DEPTH-1:0]             buffer_last;
  logic [DEPTH_W-1:0]           buffer_head;
  logic [DEPTH_W-1:0]           buffer_tail;
  logic [DEPTH_W-1:0]           buffer_count;
  logic                         buffer_pop;
  logic                         out_take;
  logic                         out_last;

  assign out_take = replay_valid && replay_ready;
  assign buffer_pop = (buffer_count != '0) && (!replay_valid || replay_ready);
  assign job_finish = job_valid && job_listed && !list_valid && (buffer_count == '0) && (!replay_valid || replay_ready);

  always_ff @(posedge replay_clk) begin
    if (reset) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      if (word_valid) begin
        buffer_tail <= (buffer_tail == DEPTH_W'(DEPTH - 1)) ? '0 : buffer_tail + DEPTH_W'(1);
      end
      if (buffer_pop) begin
        buffer_head <= (buffer_head == DEPTH_W'(DEPTH - 1)) ? '0 : buffer_head + DEPTH_W'(1);
      end
      buffer_count <= buffer_count + DEPTH_W'(word_valid) - DEPTH_W'(buffer_pop);
    end
  end

  always_ff @(posedge replay_clk) begin
    if (word_valid) begin
      buffer_word[buffer_tail] <= word_data;
      buffer_lane[buffer_tail] <= word_lane;
      buffer_last[buffer_tail] <= word_last;
    end
  end

  // job control
  logic                         job_valid_next;

  always_comb begin
    job_valid_next = job_valid;
    if (job_finish) begin
      job_valid_next = 1'b0;
    end
    if (job_take) begin
      job_valid_next = drain_live;
    end
  end

  always_ff @(posedge replay_clk) begin
    if (reset) begin
      job_valid <= 1'b0;
      job_listed <= 1'b0;
      list_valid <= 1'b0;
      drain_ready <= 1'b0;
    end else begin
      job_valid <= job_valid_next;
      drain_ready <= !job_valid_next && !job_take;
      if (job_take && drain_live) begin
        job_listed <= 1'b1;
        list_valid <= 1'b1;
      end else if (list_end) begin
        list_valid <= 1'b0;
      end
      if (job_finish) begin
        job_listed <= 1'b0;
      end
    end
  end

  always_ff @(posedge replay_clk) begin
    if (job_take) begin
      list_entry <= drain_entry;
      job_status <= drain_status;
      job_ppn <= drain_ppn;
      job_perm <= drain_perm;
    end
  end

  // translated word
  logic [127:0]                 translated;

  assign translated = make_translated(buffer_word[buffer_head], job_ppn, job_perm, job_status);

  always_ff @(posedge replay_clk) begin
    if (reset) begin
      replay_valid <= 1'b0;
    end else if (buffer_pop) begin
      replay_valid <= 1'b1;
    end else if (out_take) begin
      replay_valid <= 1'b0;
    end
  end

  always_ff @(posedge replay_clk) begin
    if (buffer_pop) begin
      replay_word <= translated;
      replay_lane <= buffer_lane[buffer_head];
      out_last <= buffer_last[buffer_head];
    end
  end

  // completion
  always_ff @(posedge replay_clk) begin
    if (reset) begin
      free_valid <= 1'b0;
      count_error <= 1'b0;
      word_credit <= 1'b0;
      replay_busy <= 1'b0;
    end else begin
      free_valid <= out_take && out_last;
      count_error <= out_take && (replay_word[XL_STATUS_LSB +: 2] != XL_OK);
      word_credit <= buffer_pop;
      replay_busy <= job_valid_next || (buffer_count != '0) || word_valid || (replay_valid && !out_take) || buffer_pop;
    end
  end

  always_ff @(posedge replay_clk) begin
    if (out_take) begin
      free_entry <= list_entry;
    end
  end

  assign replay_wake = job_valid || replay_valid || (buffer_count != '0) || word_valid || free_valid || count_error || word_credit;

endmodule
