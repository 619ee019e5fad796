module rtu_output
  import rtu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_mode,

  input  logic [1:0]             st_valid,
  input  logic [1:0]             st_lane,
  input  logic [1:0][127:0]      st_word,
  input  logic [1:0][PPN_W-1:0]  st_ppn,
  input  logic [1:0][1:0]        st_perm,
  input  logic [1:0]             dc_valid,
  input  logic [1:0][1:0]        dc_action,

  input  logic                   replay_valid,
  input  logic                   replay_lane,
  input  logic [127:0]           replay_word,
  output logic                   replay_ready,

  input  logic [1:0][2:0]        out_reserved,
  output logic [1:0][3:0]        out_space,

  input  logic                   drain_mark,
  output logic                   drain_pending,
  output logic [1:0]             count_hit,
  output logic [1:0]             count_hit_error,

  output logic                   xlate0_valid,
  input  logic                   xlate0_ready,
  output logic [127:0]           xlate0_data,
  output logic                   xlate1_valid,
  input  logic                   xlate1_ready,
  output logic [127:0]           xlate1_data
);

  // At one word a cycle a lane holds five places between I1 and the head of its
  // buffer. The next issue and the place kept for replays make seven.
  localparam int DEPTH = 8;
  localparam int POINTER_W = 4;

  logic [1:0]             bank_hit;
  logic [1:0]             hit_valid;
  logic [1:0]             hit_bank;
  logic [127:0]           hit_word [2];
  logic [1:0]             replay_room;
  logic [1:0]             replay_take;

  logic [127:0]           buffer [2][DEPTH];
  logic [POINTER_W-1:0]   write_ptr [2];
  logic [POINTER_W-1:0]   read_ptr [2];
  logic [POINTER_W-1:0]   occupancy [2];
  logic [POINTER_W-1:0]   occupancy_next [2];
  logic [1:0]             pop;
  logic [POINTER_W-1:0]   older [2];
  logic [1:0]             pop_older;

  logic [1:0]             port_ready;
  logic [1:0]             port_valid;
  // packed: each lane is written under its own gated clock, which an unpacked
  // array would turn into one memory with two incompatible write clocks
  logic [1:0][127:0]      port_word;
  logic [1:0]             port_older;
  logic [1:0]             skid_valid;
  logic [1:0][127:0]      skid_word;
  logic [1:0]             skid_older;
  logic [1:0]             taken;
  logic [1:0]             port_load;
  logic [1:0]             skid_load;
  logic [1:0]             port_clk;
  logic [1:0]             skid_clk;

  // hits at the decision stage
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_hit[b] = st_valid[b] & dc_valid[b] & (dc_action[b] == DC_HIT);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_hit <= '0;
      count_hit_error <= '0;
    end else begin
      count_hit <= 2'(bank_hit[0]) + 2'(bank_hit[1]);
      count_hit_error <= 2'(hit_valid[0] && hit_word[0][XL_STATUS_LSB +: 2] != XL_OK) + 2'(hit_valid[1] && hit_word[1][XL_STATUS_LSB +: 2] != XL_OK);
    end
  end

  // A lane has at most one lookup at the decision stage, because it issues at most
  // one a cycle and both banks have the same depth.
  for (genvar l = 0; l < 2; l++) begin : g_steer
    assign hit_bank[l] = bank_hit[1] && st_lane[1] == l;
    assign hit_valid[l] = (bank_hit[0] && st_lane[0] == l) || (bank_hit[1] && st_lane[1] == l);
    assign hit_word[l] = make_translated(st_word[hit_bank[l]], st_ppn[hit_bank[l]], st_perm[hit_bank[l]], XL_OK);
  end

  // replays
  // A replay is taken only into a place that no lookup holds, and the intake leaves one
  // place free for it, so a lookup that reaches this stage always finds room.
  for (genvar l = 0; l < 2; l++) begin : g_room
    assign replay_room[l] = {1'b0, occupancy[l]} + 5'(out_reserved[l]) < 5'(DEPTH);
    assign replay_take[l] = replay_valid && replay_lane == l && replay_room[l];
  end

  assign replay_ready = replay_room[replay_lane];

  // per-lane buffer, replay ahead of a hit in the same cycle
  assign port_ready = {xlate1_ready, xlate0_ready};

  for (genvar l = 0; l < 2; l++) begin : g_buffer
    assign occupancy[l] = write_ptr[l] - read_ptr[l];
    assign pop[l] = occupancy[l] != '0 && !skid_valid[l];
    assign occupancy_next[l] = occupancy[l] + POINTER_W'(replay_take[l]) + POINTER_W'(hit_valid[l]) - POINTER_W'(pop[l]);
    assign pop_older[l] = older[l] != '0;

    always_ff @(posedge clk) begin
      if (replay_take[l]) begin
        buffer[l][write_ptr[l][2:0]] <= replay_word;
      end
      if (hit_valid[l]) begin
        buffer[l][3'(write_ptr[l] + POINTER_W'(replay_take[l]))] <= hit_word[l];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        write_ptr[l] <= '0;
        read_ptr[l] <= '0;
        out_space[l] <= '0;
      end else begin
        write_ptr[l] <= write_ptr[l] + POINTER_W'(replay_take[l]) + POINTER_W'(hit_valid[l]);
        read_ptr[l] <= read_ptr[l] + POINTER_W'(pop[l]);
        out_space[l] <= (occupancy_next[l] < POINTER_W'(DEPTH - 1)) ? 4'(DEPTH - 1) - occupancy_next[l] : '0;
      end
    end

    // east port skid buffer
    // The ready input reaches only these registers, and the buffer pops on the skid
    // register alone.
    assign taken[l] = port_valid[l] & port_ready[l];

    always_ff @(posedge clk) begin
      if (reset) begin
        port_valid[l] <= 1'b0;
        skid_valid[l] <= 1'b0;
      end else begin
        if (!port_valid[l] || taken[l]) begin
          port_valid[l] <= skid_valid[l] | pop[l];
          skid_valid[l] <= 1'b0;
        end else if (pop[l]) begin
          skid_valid[l] <= 1'b1;
        end
      end
    end

    assign port_load[l] = (!port_valid[l] || taken[l]) && (skid_valid[l] || pop[l]);
    assign skid_load[l] = port_valid[l] && !taken[l] && pop[l];

    // the port and skid words are clocked only when they load
    rtu_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (port_load[l]),
      .test_enable (test_mode),
      .gated_clk   (port_clk[l])
    );

    rtu_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load[l]),
      .test_enable (test_mode),
      .gated_clk   (skid_clk[l])
    );

    always_ff @(posedge port_clk[l]) begin
      port_word[l] <= skid_valid[l] ? skid_word[l] : buffer[l][read_ptr[l][2:0]];
    end

    always_ff @(posedge skid_clk[l]) begin
      skid_word[l] <= buffer[l][read_ptr[l][2:0]];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        port_older[l] <= 1'b0;
        skid_older[l] <= 1'b0;
      end else begin
        if (port_load[l]) begin
          port_older[l] <= (skid_valid[l] ? skid_older[l] : pop_older[l]) | drain_mark;
        end else begin
          port_older[l] <= port_older[l] | drain_mark;
        end
        if (skid_load[l]) begin
          skid_older[l] <= pop_older[l] | drain_mark;
        end else begin
          skid_older[l] <= skid_older[l] | drain_mark;
        end
      end
    end

    // words ahead of a shootdown's mark
    always_ff @(posedge clk) begin
      if (reset) begin
        older[l] <= '0;
      end else if (drain_mark) begin
        older[l] <= occupancy_next[l];
      end else if (pop[l] && pop_older[l]) begin
        older[l] <= older[l] - POINTER_W'(1);
      end
    end
  end

  assign drain_pending = (|older[0]) | (|older[1]) | (|(port_valid & port_older)) | (|(skid_valid & skid_older));

  assign xlate0_valid = port_valid[0];
  assign xlate0_data = port_word[0];
  assign xlate1_valid = port_valid[1];
  assign xlate1_data = port_word[1];

endmodule
