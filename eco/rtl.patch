diff -ruN a/rtl/boleite_rtu.sv b/rtl/boleite_rtu.sv
--- a/rtl/boleite_rtu.sv	2026-12-22 22:15:32.673894851 +0000
+++ b/rtl/boleite_rtu.sv	2026-12-22 22:15:46.955490942 +0000
@@ -197,7 +197,8 @@
   logic                        tx_valid;
   logic                        tx_ready;
   logic [127:0]                tx_data;
-  logic                        tx_parity_unused;
+  logic                        tx_parity_error;
+  logic                        tx_parity_word;
   logic                        tx_nonempty_unused;
 
   // configuration
@@ -620,7 +621,7 @@
     .mt_wake            (shootdown_mt_wake)
   );
 
-  rtu_fabric_fifo u_fab_tx (
+  rtu_fabric_fifo #(.CHECK_AT_OUTPUT(1'b1)) u_fab_tx (
     .test_mode       (test_mode),
     .wr_clk          (core_clk),
     .wr_hold         (core_link_hold),
@@ -634,7 +635,7 @@
     .rd_valid        (fab_tx_valid),
     .rd_ready        (fab_tx_ready),
     .rd_data         (fab_tx_data),
-    .rd_parity_error (tx_parity_unused),
+    .rd_parity_error (tx_parity_error),
     .rd_nonempty     (tx_nonempty_unused)
   );
 
@@ -656,6 +657,9 @@
     .rd_nonempty     (rx_nonempty)
   );
 
+  // a word taken at the fabric port whose parity check failed in the transmit FIFO
+  assign tx_parity_word = fab_tx_valid & fab_tx_ready & tx_parity_error;
+
   // a hit and a replay can both complete with an error status in one cycle
   assign count_error = count_hit_error + {1'b0, count_replay_error};
 
@@ -665,7 +669,9 @@
     .test_mode       (test_mode),
     .fab_clk         (fab_clk),
     .fab_reset       (fab_reset),
+    .fab_link_reset  (fab_link_reset),
     .core_busy_fab   (core_busy_fab),
+    .tx_parity_word  (tx_parity_word),
     .hsel            (ahb_hsel),
     .haddr           (ahb_haddr),
     .htrans          (ahb_htrans),
diff -ruN a/rtl/rtu_config.sv b/rtl/rtu_config.sv
--- a/rtl/rtu_config.sv	2026-12-22 22:15:32.674173965 +0000
+++ b/rtl/rtu_config.sv	2026-12-22 22:26:58.023182069 +0000
@@ -7,7 +7,9 @@
   input  logic        test_mode,
   input  logic        fab_clk,
   input  logic        fab_reset,
+  input  logic        fab_link_reset,
   input  logic        core_busy_fab,
+  input  logic        tx_parity_word,
   input  logic        hsel,
   input  logic [11:0] haddr,
   input  logic [1:0]  htrans,
@@ -79,9 +81,48 @@
   logic [31:0] counter_q [COUNTERS];
   logic [1:0]  increment [COUNTERS];
 
+  logic [2:0]  tx_parity_gray_q;
+  logic [2:0]  tx_parity_gray_synced;
+  logic [2:0]  tx_parity_arrived;
+  logic [2:0]  tx_parity_seen_q;
+  logic [2:0]  tx_parity_delta;
+  logic [2:0]  tx_parity_delta_q;
+  logic [31:0] tx_parity_count_q;
+  logic [4:0]  tx_parity_low;
+  logic [6:0]  tx_parity_ones_q;
+  logic [31:0] tx_parity_sum;
+
+  function automatic logic [2:0] gray_of(input logic [2:0] binary);
+    return binary ^ (binary >> 1);
+  endfunction
+
+  function automatic logic [2:0] binary_of(input logic [2:0] gray);
+    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
+  endfunction
+
+  // the count's bits from 4 up in blocks of four: block k holds bits 4k + 4 to 4k + 7
+  function automatic logic [6:0] blocks_all_one(input logic [31:0] count);
+    logic [6:0] ones;
+    for (int block = 0; block < 7; block++)
+      ones[block] = &count[4*block + 4 +: 4];
+    return ones;
+  endfunction
+
+  // the blocks wholly below a bit, and the bits of its own block below it
+  function automatic logic [6:0] blocks_below(input int bit_index);
+    logic [6:0] blocks;
+    for (int block = 0; block < 7; block++)
+      blocks[block] = 4*block + 8 <= bit_index;
+    return blocks;
+  endfunction
+
+  function automatic logic [31:0] block_bits_below(input int bit_index);
+    return ((32'd1 << bit_index) - 32'd1) & ~((32'd1 << (4 + 4*((bit_index - 4) / 4))) - 32'd1);
+  endfunction
+
   // bus side
   assign address_phase = hsel & htrans[1] & hready;
-  assign legal = (size_q == 3'b010) && (address_q[1:0] == 2'b00) && (address_q <= REG_CAPABILITY);
+  assign legal = (size_q == 3'b010) && (address_q[1:0] == 2'b00) && (address_q <= REG_TX_PARITY_COUNT);
 
   always_ff @(posedge fab_clk) begin
     if (address_phase & hreadyout_q) begin
@@ -203,6 +244,7 @@
       REG_RETRY: read_value = {16'd0, backoff_q, 4'd0, retry_q};
       REG_STATUS: read_value = {8'd0, sweep_active, mt_occupancy, epoch, 7'd0, joined};
       REG_CAPABILITY: read_value[6:0] = 7'(MT_ENTRIES);
+      REG_TX_PARITY_COUNT: read_value = tx_parity_count_q;
       default: begin
         if (register_index >= 4'd5 && register_index <= 4'd13)
           read_value = counter_q[register_index - 4'd5];
@@ -263,4 +305,62 @@
     end
   end
 
+  // transmit parity failures
+  // The fabric side counts them in Gray code. Its count returns to zero only on the link
+  // reset, which comes while the core side holds, and the core side takes no events while
+  // it holds, so the jump to zero is never counted.
+  always_ff @(posedge fab_clk) begin
+    if (fab_link_reset)
+      tx_parity_gray_q <= '0;
+    else if (tx_parity_word)
+      tx_parity_gray_q <= gray_of(binary_of(tx_parity_gray_q) + 3'd1);
+  end
+
+  rtu_sync #(.WIDTH(3)) u_tx_parity_sync (
+    .clk (core_clk),
+    .d   (tx_parity_gray_q),
+    .q   (tx_parity_gray_synced)
+  );
+
+  assign tx_parity_arrived = binary_of(tx_parity_gray_synced);
+  assign tx_parity_delta = core_link_hold ? 3'd0 : tx_parity_arrived - tx_parity_seen_q;
+
+  // the new events are registered before the add, so that the subtract and the add take a cycle each
+  always_ff @(posedge core_clk) begin
+    tx_parity_seen_q <= tx_parity_arrived;
+    tx_parity_delta_q <= tx_parity_delta;
+  end
+
+  // The count plus at most seven events. The low four bits take the add; a bit above flips
+  // when the low add carries out and every bit between is one. Whether whole blocks of four
+  // are all one is registered (tx_parity_ones_q), so that the long carry is ready when the low
+  // add ends; a 21-level ripple add of the same function missed the clk_core cycle at SS.
+  // The registered blocks lag the count by a cycle, which never matters: bits 4 and up change
+  // only on a carry, a write or a reset, each of which leaves the low bits at 7 or less (at
+  // most 15 + 7 - 16 after a carry, the events of the cycle after a write, 0 after a reset),
+  // and a carry needs the low bits at 9 or more, so none comes in the next cycle. The
+  // transmit parity unit test checks this at every carry.
+  assign tx_parity_low = {1'b0, tx_parity_count_q[3:0]} + {2'b00, tx_parity_delta_q};
+
+  always_ff @(posedge core_clk) begin
+    tx_parity_ones_q <= blocks_all_one(tx_parity_count_q);
+  end
+
+  always_comb begin
+    tx_parity_sum[3:0] = tx_parity_low[3:0];
+    for (int bit_index = 4; bit_index < 32; bit_index++)
+      tx_parity_sum[bit_index] = tx_parity_count_q[bit_index]
+        ^ (tx_parity_low[4] & (&(tx_parity_ones_q | ~blocks_below(bit_index)))
+           & (&(tx_parity_count_q | ~block_bits_below(bit_index))));
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (core_reset)
+      tx_parity_count_q <= '0;
+    else if (execute && write_q && address_q == REG_TX_PARITY_COUNT)
+      tx_parity_count_q <= 32'(tx_parity_delta_q);
+    else if (tx_parity_delta_q != '0)
+      tx_parity_count_q <= tx_parity_sum;
+  end
+
 endmodule
diff -ruN a/rtl/rtu_fabric_fifo.sv b/rtl/rtu_fabric_fifo.sv
--- a/rtl/rtu_fabric_fifo.sv	2026-12-22 22:15:32.674292837 +0000
+++ b/rtl/rtu_fabric_fifo.sv	2026-12-22 22:15:46.955060255 +0000
@@ -1,4 +1,10 @@
-module rtu_fabric_fifo (
+module rtu_fabric_fifo #(
+  // 0: the parity check sits on the macro output, and its result moves with the word
+  // (release 1.0, both FIFOs). 1: the parity and pad bits move with the word, and the check
+  // sits on the output register, so that it starts at a register and not at the macro's late
+  // output (the transmit FIFO from release 1.1, whose check is added by ECO).
+  parameter bit CHECK_AT_OUTPUT = 1'b0
+) (
   input  logic         test_mode,
 
   input  logic         wr_clk,
@@ -81,6 +87,10 @@
   logic                 error0_q;
   logic                 error1_q;
   logic                 error2_q;
+  logic [9:0]           fetched_check;
+  logic [9:0]           check0_q;
+  logic [9:0]           check1_q;
+  logic [9:0]           check2_q;
 
   // write side
   assign accept = wr_valid & wr_ready_q;
@@ -184,6 +194,7 @@
 
   // parity check on the macro output, which also flags a set pad bit
   assign fetched_data = ram_rdata[127:0];
+  assign fetched_check = ram_rdata[137:128];
   assign fetched_error = (parity_of(ram_rdata[127:0]) != ram_rdata[135:128]) | (|ram_rdata[137:136]);
 
   // output queue
@@ -232,21 +243,26 @@
   always_ff @(posedge stage0_clk) begin
     data0_q <= shift0 ? data1_q : fetched_data;
     error0_q <= shift0 ? error1_q : fetched_error;
+    check0_q <= shift0 ? check1_q : fetched_check;
   end
 
   always_ff @(posedge stage1_clk) begin
     data1_q <= shift1 ? data2_q : fetched_data;
     error1_q <= shift1 ? error2_q : fetched_error;
+    check1_q <= shift1 ? check2_q : fetched_check;
   end
 
   always_ff @(posedge stage2_clk) begin
     data2_q <= fetched_data;
     error2_q <= fetched_error;
+    check2_q <= fetched_check;
   end
 
   assign rd_valid = valid0_q;
   assign rd_data = data0_q;
-  assign rd_parity_error = error0_q;
+  // Only one of the two forms is read in an instance; synthesis drops the other's registers.
+  assign rd_parity_error = CHECK_AT_OUTPUT ? ((parity_of(data0_q) != check0_q[7:0]) | (|check0_q[9:8]))
+                                           : error0_q;
   assign rd_nonempty = valid0_q | fetch_q | (rd_gray_q != wr_gray_synced);
 
 endmodule
diff -ruN a/rtl/rtu_pkg.sv b/rtl/rtu_pkg.sv
--- a/rtl/rtu_pkg.sv	2026-12-22 22:15:32.674561762 +0000
+++ b/rtl/rtu_pkg.sv	2026-12-22 22:15:32.682806652 +0000
@@ -100,6 +100,7 @@
   localparam logic [11:0] REG_DROP_COUNT = 12'h030;
   localparam logic [11:0] REG_SHOOTDOWN_COUNT = 12'h034;
   localparam logic [11:0] REG_CAPABILITY = 12'h038;
+  localparam logic [11:0] REG_TX_PARITY_COUNT = 12'h03C;
 
   localparam logic [31:0] ID_VALUE = 32'h5254_5501;
 
