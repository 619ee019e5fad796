module rtu_fabric_fifo #(
  // 0: the parity check sits on the macro output, and its result moves with the word
  // (release 1.0, both FIFOs). 1: the parity and pad bits move with the word, and the check
  // sits on the output register, so that it starts at a register and not at the macro's late
  // output (the transmit FIFO from release 1.1, whose check is added by ECO).
  parameter bit CHECK_AT_OUTPUT = 1'b0
) (
  input  logic         test_mode,

  input  logic         wr_clk,
  input  logic         wr_hold,
  input  logic         wr_reset,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [127:0] wr_data,

  input  logic         rd_clk,
  input  logic         rd_hold,
  input  logic         rd_reset,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [127:0] rd_data,
  output logic         rd_parity_error,
  output logic         rd_nonempty
);

  localparam int DEPTH = 32;
  localparam int POINTER_W = 6;
  localparam int WORD_W = 138;

  function automatic logic [7:0] parity_of(input logic [127:0] data);
    logic [7:0] parity;
    for (int group = 0; group < 8; group++)
      parity[group] = ^data[16*group +: 16];
    return parity;
  endfunction

  function automatic logic [POINTER_W-1:0] gray_of(input logic [POINTER_W-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_W-1:0] binary_of(input logic [POINTER_W-1:0] gray);
    logic [POINTER_W-1:0] binary;
    binary[POINTER_W-1] = gray[POINTER_W-1];
    for (int bit_index = POINTER_W - 2; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    return binary;
  endfunction

  logic                 in_valid_q;
  logic [127:0]         in_data_q;
  logic                 in_clk;
  logic                 wr_ready_q;
  logic [POINTER_W-1:0] wr_pointer_q;
  logic [POINTER_W-1:0] wr_gray_q;
  logic [POINTER_W-1:0] rd_gray_synced;
  logic                 accept;
  logic [POINTER_W-1:0] wr_pointer_next;
  logic [POINTER_W-1:0] wr_committed;
  logic [WORD_W-1:0]    ram_wdata;

  logic [POINTER_W-1:0] rd_pointer_q;
  logic [POINTER_W-1:0] rd_gray_q;
  logic [POINTER_W-1:0] rd_pointer_next;
  logic [POINTER_W-1:0] wr_gray_synced;
  logic                 fetch_q;
  logic [WORD_W-1:0]    ram_rdata;
  logic                 fetch;
  logic                 pop;
  logic [127:0]         fetched_data;
  logic                 fetched_error;
  logic [1:0]           held;
  logic                 valid0_q;
  logic                 valid1_q;
  logic                 valid2_q;
  logic                 shift0;
  logic                 shift1;
  logic                 load0;
  logic                 load1;
  logic                 load2;
  logic                 stage0_clk;
  logic                 stage1_clk;
  logic                 stage2_clk;
  logic [127:0]         data0_q;
  logic [127:0]         data1_q;
  logic [127:0]         data2_q;
  logic                 error0_q;
  logic                 error1_q;
  logic                 error2_q;
  logic [9:0]           fetched_check;
  logic [9:0]           check0_q;
  logic [9:0]           check1_q;
  logic [9:0]           check2_q;

  // write side
  assign accept = wr_valid & wr_ready_q;
  assign wr_pointer_next = wr_pointer_q + POINTER_W'(in_valid_q);
  assign wr_committed = wr_pointer_next + POINTER_W'(accept) - binary_of(rd_gray_synced);

  // the wide words are clocked only when they load, to keep the idle clock power low
  rtu_clock_gate u_in_gate (
    .clk         (wr_clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data_q <= wr_data;
  end

  // A word is taken only while a place is certain for it, counted against the last
  // synchronized read pointer, so the input register is written on the next edge.
  always_ff @(posedge wr_clk) begin
    if (wr_reset) begin
      in_valid_q <= 1'b0;
      wr_ready_q <= 1'b0;
      wr_pointer_q <= '0;
      wr_gray_q <= '0;
    end else begin
      in_valid_q <= accept;
      wr_ready_q <= ~wr_hold & (wr_committed < POINTER_W'(DEPTH));
      wr_pointer_q <= wr_pointer_next;
      wr_gray_q <= gray_of(wr_pointer_next);
    end
  end

  assign wr_ready = wr_ready_q;
  assign ram_wdata = {2'b00, parity_of(in_data_q), in_data_q};

  rtu_sync #(.WIDTH(POINTER_W)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray_q),
    .q   (rd_gray_synced)
  );

  // storage
  rtu_regfile_32x46 u_ram0 (
    .wclk  (wr_clk),
    .wen   (in_valid_q),
    .waddr (wr_pointer_q[4:0]),
    .wdata (ram_wdata[45:0]),
    .rclk  (rd_clk),
    .ren   (fetch),
    .raddr (rd_pointer_q[4:0]),
    .rdata (ram_rdata[45:0])
  );

  rtu_regfile_32x46 u_ram1 (
    .wclk  (wr_clk),
    .wen   (in_valid_q),
    .waddr (wr_pointer_q[4:0]),
    .wdata (ram_wdata[91:46]),
    .rclk  (rd_clk),
    .ren   (fetch),
    .raddr (rd_pointer_q[4:0]),
    .rdata (ram_rdata[91:46])
  );

  rtu_regfile_32x46 u_ram2 (
    .wclk  (wr_clk),
    .wen   (in_valid_q),
    .waddr (wr_pointer_q[4:0]),
    .wdata (ram_wdata[137:92]),
    .rclk  (rd_clk),
    .ren   (fetch),
    .raddr (rd_pointer_q[4:0]),
    .rdata (ram_rdata[137:92])
  );

  // read side
  rtu_sync #(.WIDTH(POINTER_W)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray_q),
    .q   (wr_gray_synced)
  );

  // The macro output lasts one cycle and rd_ready may not reach the fetch decision, so
  // three output places cover the queue, the word on the macro output and the next fetch.
  assign held = 2'(valid0_q) + 2'(valid1_q) + 2'(valid2_q);
  assign fetch = ~rd_hold & (rd_gray_q != wr_gray_synced) & ((3'(held) + 3'(fetch_q)) < 3'd3);
  assign pop = valid0_q & rd_ready;
  assign rd_pointer_next = rd_pointer_q + POINTER_W'(1);

  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      rd_pointer_q <= '0;
      rd_gray_q <= '0;
    end else if (fetch) begin
      rd_pointer_q <= rd_pointer_next;
      rd_gray_q <= gray_of(rd_pointer_next);
    end
  end

  // parity check on the macro output, which also flags a set pad bit
  assign fetched_data = ram_rdata[127:0];
  assign fetched_check = ram_rdata[137:128];
  assign fetched_error = (parity_of(ram_rdata[127:0]) != ram_rdata[135:128]) | (|ram_rdata[137:136]);

  // output queue
  always_ff @(posedge rd_clk) begin
    if (rd_reset | rd_hold) begin
      fetch_q <= 1'b0;
      valid0_q <= 1'b0;
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
    end else begin
      fetch_q <= fetch;
      valid0_q <= pop ? (valid1_q | fetch_q) : (valid0_q | fetch_q);
      valid1_q <= pop ? (valid2_q | (valid1_q & fetch_q)) : (valid1_q | (valid0_q & fetch_q));
      valid2_q <= pop ? (valid2_q & fetch_q) : (valid2_q | (valid1_q & fetch_q));
    end
  end

  // output stages, each clocked only when it loads
  assign shift0 = pop & valid1_q;
  assign load0 = shift0 | ((pop | ~valid0_q) & fetch_q);
  assign shift1 = pop & valid2_q;
  assign load1 = shift1 | (fetch_q & (pop ? valid1_q : (valid0_q & ~valid1_q)));
  assign load2 = fetch_q & (pop ? valid2_q : (valid1_q & ~valid2_q));

  rtu_clock_gate u_stage0_gate (
    .clk         (rd_clk),
    .enable      (load0),
    .test_enable (test_mode),
    .gated_clk   (stage0_clk)
  );

  rtu_clock_gate u_stage1_gate (
    .clk         (rd_clk),
    .enable      (load1),
    .test_enable (test_mode),
    .gated_clk   (stage1_clk)
  );

  rtu_clock_gate u_stage2_gate (
    .clk         (rd_clk),
    .enable      (load2),
    .test_enable (test_mode),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage0_clk) begin
    data0_q <= shift0 ? data1_q : fetched_data;
    error0_q <= shift0 ? error1_q : fetched_error;
    check0_q <= shift0 ? check1_q : fetched_check;
  end

  always_ff @(posedge stage1_clk) begin
    data1_q <= shift1 ? data2_q : fetched_data;
    error1_q <= shift1 ? error2_q : fetched_error;
    check1_q <= shift1 ? check2_q : fetched_check;
  end

  always_ff @(posedge stage2_clk) begin
    data2_q <= fetched_data;
    error2_q <= fetched_error;
    check2_q <= fetched_check;
  end

  assign rd_valid = valid0_q;
  assign rd_data = data0_q;
  // Only one of the two forms is read in an instance; synthesis drops the other's registers.
  assign rd_parity_error = CHECK_AT_OUTPUT ? ((parity_of(data0_q) != check0_q[7:0]) | (|check0_q[9:8]))
                                           : error0_q;
  assign rd_nonempty = valid0_q | fetch_q | (rd_gray_q != wr_gray_synced);

endmodule
