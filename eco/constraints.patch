diff -ruN a/constraints/func.sdc b/constraints/func.sdc
--- a/constraints/func.sdc	2026-12-22 17:02:33.248733498 +0000
+++ b/constraints/func.sdc	2026-12-22 17:02:33.382248503 +0000
@@ -85,8 +85,8 @@
 set_false_path -hold -from [get_ports rst_fab_n] -to [get_pins u_fab_reset.u_pin_sync.stage0_q*/D]
 
 # fifo gray pointers between clk_core and clk_fab
-# a pointer changes one bit at a time, so its bits must reach the synchronizer within one clk_core period of each other
-set gray_synchronizers [get_pins {u_fab_tx.u_wr_gray_sync.stage0_q*/D u_fab_tx.u_rd_gray_sync.stage0_q*/D u_fab_rx.u_wr_gray_sync.stage0_q*/D u_fab_rx.u_rd_gray_sync.stage0_q*/D}]
+# a pointer or the transmit parity count changes one bit at a time, so its bits must reach the synchronizer within one clk_core period of each other
+set gray_synchronizers [get_pins {u_fab_tx.u_wr_gray_sync.stage0_q*/D u_fab_tx.u_rd_gray_sync.stage0_q*/D u_fab_rx.u_wr_gray_sync.stage0_q*/D u_fab_rx.u_rd_gray_sync.stage0_q*/D u_config.u_tx_parity_sync.stage0_q*/D}]
 set_max_delay -ignore_clock_latency 640 -to $gray_synchronizers
 set_false_path -hold -to $gray_synchronizers
 
