diff -ruN a/rtl/boleite_rtu.sv b/rtl/boleite_rtu.sv
--- a/rtl/boleite_rtu.sv
+++ b/rtl/boleite_rtu.sv
@@ -197,7 +197,8 @@
   logic                        tx_valid;
   logic                        tx_ready;
   logic [127:0]                tx_data;
-  logic                        tx_parity_unused;
+  logic                        tx_parity_error;
+  logic                        tx_parity_word;
   logic                        tx_nonempty_unused;
 
   // configuration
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
--- a/rtl/rtu_config.sv
+++ b/rtl/rtu_config.sv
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
@@ -79,9 +81,25 @@
   logic [31:0] counter_q [COUNTERS];
   logic [1:0]  increment [COUNTERS];
 
+  logic [2:0]  tx_parity_gray_q;
+  logic [2:0]  tx_parity_gray_synced;
+  logic [2:0]  tx_parity_arrived;
+  logic [2:0]  tx_parity_seen_q;
+  logic [2:0]  tx_parity_delta;
+  logic [2:0]  tx_parity_delta_q;
+  logic [31:0] tx_parity_count_q;
+
+  function automatic logic [2:0] gray_of(input logic [2:0] binary);
+    return binary ^ (binary >> 1);
+  endfunction
+
+  function automatic logic [2:0] binary_of(input logic [2:0] gray);
+    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
+  endfunction
+
   // bus side
   assign address_phase = hsel & htrans[1] & hready;
-  assign legal = (size_q == 3'b010) && (address_q[1:0] == 2'b00) && (address_q <= REG_CAPABILITY);
+  assign legal = (size_q == 3'b010) && (address_q[1:0] == 2'b00) && (address_q <= REG_TX_PARITY_COUNT);
 
   always_ff @(posedge fab_clk) begin
     if (address_phase & hreadyout_q) begin
@@ -203,6 +221,7 @@
       REG_RETRY: read_value = {16'd0, backoff_q, 4'd0, retry_q};
       REG_STATUS: read_value = {8'd0, sweep_active, mt_occupancy, epoch, 7'd0, joined};
       REG_CAPABILITY: read_value[6:0] = 7'(MT_ENTRIES);
+      REG_TX_PARITY_COUNT: read_value = tx_parity_count_q;
       default: begin
         if (register_index >= 4'd5 && register_index <= 4'd13)
           read_value = counter_q[register_index - 4'd5];
@@ -263,4 +282,39 @@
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
+  always_ff @(posedge core_clk) begin
+    if (core_reset)
+      tx_parity_count_q <= '0;
+    else if (execute && write_q && address_q == REG_TX_PARITY_COUNT)
+      tx_parity_count_q <= 32'(tx_parity_delta_q);
+    else if (tx_parity_delta_q != '0)
+      tx_parity_count_q <= tx_parity_count_q + 32'(tx_parity_delta_q);
+  end
+
 endmodule
diff -ruN a/rtl/rtu_pkg.sv b/rtl/rtu_pkg.sv
--- a/rtl/rtu_pkg.sv
+++ b/rtl/rtu_pkg.sv
@@ -100,6 +100,7 @@
   localparam logic [11:0] REG_DROP_COUNT = 12'h030;
   localparam logic [11:0] REG_SHOOTDOWN_COUNT = 12'h034;
   localparam logic [11:0] REG_CAPABILITY = 12'h038;
+  localparam logic [11:0] REG_TX_PARITY_COUNT = 12'h03C;
 
   localparam logic [31:0] ID_VALUE = 32'h5254_5501;
 
