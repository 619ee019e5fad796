module rtu_cache_bank
  import rtu_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  logic                lookup_valid,
  input  logic                lookup_lane,
  input  logic [127:0]        lookup_word,
  input  logic                access_valid,
  input  logic                access_write,
  input  logic                access_sweep,
  input  logic [INDEX_W-1:0]  access_set,
  input  logic [WAYS-1:0]     access_ways,
  input  logic [KEY_W-1:0]    fill_held_key,
  input  logic [127:0]        fill_held_word,
  input  logic [KEY_W-1:0]    sweep_key,
  input  logic                sweep_context_only,
  input  logic [1:0]          lane_cancel,

  output logic                tc_hit,

  output logic                st_valid,
  output logic                st_lane,
  output logic [127:0]        st_word,
  output logic [PPN_W-1:0]    st_ppn,
  output logic [1:0]          st_perm,

  output logic                fill_way_valid,
  output logic [WAYS-1:0]     fill_way,

  output logic                sweep_result_valid,
  output logic [INDEX_W-1:0]  sweep_result_set,
  output logic [WAYS-1:0]     sweep_result_ways,

  output logic                busy_wake
);

  localparam int SETS = 1 << INDEX_W;

  logic [WAYS-1:0]    way_enable;
  logic [WAYS-1:0]    way_write;
  logic [127:0]       write_word;
  logic [127:0]       read_word [WAYS];
  logic [KEY_W-1:0]   lookup_key;

  logic               ra_lookup;
  logic               ra_fill;
  logic               ra_sweep;
  logic               ra_clear;
  logic               ra_busy;
  logic [INDEX_W-1:0] ra_set;
  logic [KEY_W-1:0]   ra_key;
  logic               ra_context_only;
  logic               ra_lane;
  logic [127:0]       ra_word;

  logic [WAYS-1:0]    way_valid;
  logic [WAYS-1:0]    way_context;
  logic [WAYS-1:0]    way_page;
  logic               ra_kill;

  logic               tc_lookup;
  logic               tc_fill;
  logic               tc_sweep;
  logic               tc_clear;
  logic               tc_busy;
  logic [INDEX_W-1:0] tc_set;
  logic               tc_context_only;
  logic               tc_lane;
  logic [127:0]       tc_word;
  logic [WAYS-1:0]    tc_way_valid;
  logic [WAYS-1:0]    tc_way_context;
  logic [WAYS-1:0]    tc_way_hit;
  logic [PPN_W-1:0]   tc_ppn [WAYS];
  logic [1:0]         tc_perm [WAYS];
  logic [2:0]         tc_replacement;

  logic [2:0]         replacement [SETS];
  logic               replacement_write;
  logic [2:0]         replacement_next;
  logic [2:0]         replacement_read;
  logic [WAYS-1:0]    touched_way;
  logic [WAYS-1:0]    first_hit;
  logic [WAYS-1:0]    first_invalid;
  logic [WAYS-1:0]    victim;
  logic [WAYS-1:0]    chosen_way;
  logic [PPN_W-1:0]   selected_ppn;
  logic [1:0]         selected_perm;

  // way macros
  // A write enables only the ways that it changes, and an invalidate writes a zero word.
  assign write_word = access_sweep ? '0 : fill_held_word;

  for (genvar w = 0; w < WAYS; w++) begin : g_enable
    assign way_write[w] = access_valid & access_write & access_ways[w];
    assign way_enable[w] = lookup_valid | (access_valid & ~access_write) | way_write[w];
  end

  rtu_sram_256x128 u_way0 (
    .clk   (clk),
    .ce    (way_enable[0]),
    .we    (way_write[0]),
    .addr  (access_set),
    .wdata (write_word),
    .rdata (read_word[0])
  );

  rtu_sram_256x128 u_way1 (
    .clk   (clk),
    .ce    (way_enable[1]),
    .we    (way_write[1]),
    .addr  (access_set),
    .wdata (write_word),
    .rdata (read_word[1])
  );

  rtu_sram_256x128 u_way2 (
    .clk   (clk),
    .ce    (way_enable[2]),
    .we    (way_write[2]),
    .addr  (access_set),
    .wdata (write_word),
    .rdata (read_word[2])
  );

  rtu_sram_256x128 u_way3 (
    .clk   (clk),
    .ce    (way_enable[3]),
    .we    (way_write[3]),
    .addr  (access_set),
    .wdata (write_word),
    .rdata (read_word[3])
  );

  // read address stage
  assign lookup_key = {lookup_word[REQ_CONTEXT_LSB +: CONTEXT_W], lookup_word[REQ_VPN_LSB +: VPN_W]};

  always_ff @(posedge clk) begin
    if (reset) begin
      ra_lookup <= 1'b0;
      ra_fill <= 1'b0;
      ra_sweep <= 1'b0;
      ra_clear <= 1'b0;
      ra_busy <= 1'b0;
    end else begin
      ra_lookup <= lookup_valid & ~lane_cancel[lookup_lane];
      ra_fill <= access_valid & ~access_write & ~access_sweep;
      ra_sweep <= access_valid & ~access_write & access_sweep;
      ra_clear <= access_valid & access_write & access_sweep & (&access_ways);
      ra_busy <= (lookup_valid & ~lane_cancel[lookup_lane]) | (access_valid & ~access_write) | (access_valid & access_sweep & (&access_ways));
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid | access_valid) begin
      ra_set <= access_set;
      ra_lane <= lookup_lane;
      ra_word <= lookup_word;
      ra_context_only <= access_sweep & sweep_context_only;
      if (lookup_valid) begin
        ra_key <= lookup_key;
      end else if (access_sweep) begin
        ra_key <= sweep_key;
      end else begin
        ra_key <= fill_held_key;
      end
    end
  end

  // tag compare
  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    assign way_valid[w] = read_word[w][CW_VALID_BIT];
    assign way_context[w] = way_valid[w] & (read_word[w][CW_CONTEXT_LSB +: CONTEXT_W] == ra_key[VPN_W +: CONTEXT_W]);
    assign way_page[w] = read_word[w][CW_VPN_LSB +: VPN_W] == ra_key[VPN_W-1:0];
  end

  assign ra_kill = lane_cancel[ra_lane];

  // The set read in this cycle may be the one whose replacement state is written at
  // this edge, so the new value is taken straight from the decision stage.
  assign replacement_read = (replacement_write && tc_set == ra_set) ? replacement_next : replacement[ra_set];

  always_ff @(posedge clk) begin
    if (reset) begin
      tc_lookup <= 1'b0;
      tc_fill <= 1'b0;
      tc_sweep <= 1'b0;
      tc_clear <= 1'b0;
      tc_busy <= 1'b0;
      tc_hit <= 1'b0;
    end else begin
      tc_lookup <= ra_lookup & ~ra_kill;
      tc_fill <= ra_fill;
      tc_sweep <= ra_sweep;
      tc_clear <= ra_clear;
      tc_busy <= ra_busy;
      tc_hit <= ra_lookup & ~ra_kill & (|(way_context & way_page));
    end
  end

  always_ff @(posedge clk) begin
    if (ra_busy) begin
      tc_set <= ra_set;
      tc_context_only <= ra_context_only;
      tc_lane <= ra_lane;
      tc_word <= ra_word;
      tc_way_valid <= way_valid;
      tc_way_context <= way_context;
      tc_way_hit <= way_context & way_page;
      tc_replacement <= replacement_read;
      for (int w = 0; w < WAYS; w++) begin
        tc_ppn[w] <= read_word[w][CW_PPN_LSB +: PPN_W];
        tc_perm[w] <= read_word[w][CW_PERM_LSB +: 2];
      end
    end
  end

  // way select
  always_comb begin
    selected_ppn = '0;
    selected_perm = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (tc_way_hit[w]) begin
        selected_ppn = selected_ppn | tc_ppn[w];
        selected_perm = selected_perm | tc_perm[w];
      end
    end
  end

  // fill way: the way already holding the page, else an invalid way, else the victim
  always_comb begin
    first_hit = '0;
    first_invalid = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (tc_way_hit[w]) begin
        first_hit = WAYS'(1) << w;
      end
      if (!tc_way_valid[w]) begin
        first_invalid = WAYS'(1) << w;
      end
    end
  end

  // Tree pseudo-LRU: bit 0 points at the pair to replace (1 is ways 2 and 3), bit 1
  // at the way to replace in ways 0 and 1, bit 2 in ways 2 and 3.
  always_comb begin
    if (tc_replacement[0]) begin
      victim = tc_replacement[2] ? 4'b1000 : 4'b0100;
    end else begin
      victim = tc_replacement[1] ? 4'b0010 : 4'b0001;
    end
  end

  always_comb begin
    if (|tc_way_hit) begin
      chosen_way = first_hit;
    end else if (|first_invalid) begin
      chosen_way = first_invalid;
    end else begin
      chosen_way = victim;
    end
  end

  // replacement update
  assign touched_way = tc_fill ? chosen_way : first_hit;
  assign replacement_write = (tc_lookup & (|tc_way_hit)) | tc_fill | tc_clear;

  always_comb begin
    replacement_next = tc_replacement;
    if (touched_way[0] | touched_way[1]) begin
      replacement_next[0] = 1'b1;
      replacement_next[1] = touched_way[0];
    end
    if (touched_way[2] | touched_way[3]) begin
      replacement_next[0] = 1'b0;
      replacement_next[2] = touched_way[2];
    end
    if (tc_clear) begin
      replacement_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (replacement_write) begin
      replacement[tc_set] <= replacement_next;
    end
  end

  // decision stage
  always_ff @(posedge clk) begin
    if (reset) begin
      st_valid <= 1'b0;
      fill_way_valid <= 1'b0;
      sweep_result_valid <= 1'b0;
    end else begin
      st_valid <= tc_lookup & ~lane_cancel[tc_lane];
      fill_way_valid <= tc_fill;
      sweep_result_valid <= tc_sweep;
    end
  end

  always_ff @(posedge clk) begin
    if (tc_lookup) begin
      st_lane <= tc_lane;
      st_word <= tc_word;
      st_ppn <= selected_ppn;
      st_perm <= selected_perm;
    end
    if (tc_fill) begin
      fill_way <= chosen_way;
    end
    if (tc_sweep) begin
      sweep_result_set <= tc_set;
      sweep_result_ways <= tc_context_only ? tc_way_context : tc_way_hit;
    end
  end

  assign busy_wake = ra_busy | tc_busy;

endmodule
