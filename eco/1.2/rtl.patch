--- a/rtl/rtu_config.sv
+++ b/rtl/rtu_config.sv
@@ -66,6 +66,7 @@
   logic        request_q;
   logic        ack_synced;
   logic        address_phase;
+  logic        read_only;
   logic        legal;
 
   logic        request_synced;
@@ -122,7 +123,10 @@
 
   // bus side
   assign address_phase = hsel & htrans[1] & hready;
-  assign legal = (size_q == 3'b010) && (address_q[1:0] == 2'b00) && (address_q <= REG_TX_PARITY_COUNT);
+  // ID, STATUS and CAPABILITY refuse a write with ERROR, as an unmapped address does
+  assign read_only = address_q == REG_ID || address_q == REG_STATUS || address_q == REG_CAPABILITY;
+  assign legal = (size_q == 3'b010) && (address_q[1:0] == 2'b00) && (address_q <= REG_TX_PARITY_COUNT)
+                 && !(write_q && read_only);
 
   always_ff @(posedge fab_clk) begin
     if (address_phase & hreadyout_q) begin
