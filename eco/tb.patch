diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-22 22:27:08.662704780 +0000
+++ b/design.json	2026-12-22 22:27:08.736976099 +0000
@@ -80,9 +80,9 @@
       "+test=backpressure",
       "+test=shootdown",
       "+test=retry",
-      "+test=reset_core",
-      "+test=reset_fab",
-      "+test=config",
+      "+test=reset_core +tx_parity_context=7E",
+      "+test=reset_fab +tx_parity_context=7E",
+      "+test=config +tx_parity_context=7E",
       "+test=random"
     ]
   },
diff -ruN a/sim/fakeregfile_32x46.v b/sim/fakeregfile_32x46.v
--- a/sim/fakeregfile_32x46.v	2026-12-22 22:27:08.672776997 +0000
+++ b/sim/fakeregfile_32x46.v	2026-12-22 22:27:08.737221169 +0000
@@ -13,13 +13,43 @@
   reg [45:0] mem [0:31];
   integer i;
 
+  // Parity faults for the testbench, enabled by +tx_parity_context=HH. The upper third of the
+  // transmit FIFO's word stores every MISS whose context has HH as its top byte with one
+  // parity bit flipped or a pad bit set, so the fabric still receives the word as sent.
+  reg         faults;
+  reg  [7:0]  fault_context;
+  reg  [2047:0] path;
+  wire [45:0] fault;
+
+  function path_has(input [63:0] name, input integer bytes);
+    integer position;
+    reg [63:0] mask;
+    begin
+      mask = ~64'd0 >> (64 - 8 * bytes);
+      path_has = 1'b0;
+      for (position = 0; position + bytes <= 256; position = position + 1)
+        if (((path >> (8 * position)) & mask) == name)
+          path_has = 1'b1;
+    end
+  endfunction
+
+  initial begin
+    fault_context = 8'h00;
+    $sformat(path, "%m");
+    faults = $value$plusargs("tx_parity_context=%h", fault_context) && path_has("u_fab_tx", 8) && path_has("u_ram2", 6);
+  end
+
+  // opcode, entry, top context byte and parity of the word at 35:32, 31:26, 13:6 and 43:36
+  assign fault = !(faults && wdata_in[35:32] == 4'h1 && wdata_in[13:6] == fault_context) ? 46'd0 :
+                 wdata_in[29:28] == 2'b11 ? 46'd1 << (44 + wdata_in[26]) : 46'd1 << (36 + wdata_in[28:26]);
+
   // an unknown write enable or write address spoils the whole array, as in the kit's model
   always @(posedge wclk) begin
     if ((^wen_in) === 1'bx || (^waddr_in) === 1'bx) begin
       for (i = 0; i < 32; i = i + 1)
         mem[i] <= {46{1'bx}};
     end else if (wen_in) begin
-      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
+      mem[waddr_in] <= ((wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in)) ^ fault;
     end
   end
 
diff -ruN a/tests/tb/README.rst b/tests/tb/README.rst
--- a/tests/tb/README.rst	2026-12-22 22:27:08.683082041 +0000
+++ b/tests/tb/README.rst	2026-12-22 22:27:08.737558441 +0000
@@ -119,21 +119,71 @@
                          edge after the release. Last, a reset that cuts a held
                          replay with nothing queued behind it, and 500 idle cycles
                          in which the regional gates are counted (clock probes).
+                         With parity faults, six more resets of 32, 2, 3, 5, 8 and
+                         13 core cycles, each 0 to 3 clk_fab cycles after a faulty
+                         word was taken.
 ``+test=reset_fab``      rst_fab_n alone in mid-traffic, twice, the first time with
                          two shootdowns queued, the second with many misses waiting
                          and the reset edges at another phase of both clocks. Then
                          four pairs of eight-cycle resets 2, 6, 10 and 14 cycles
                          apart, with the agent's words held until the second
-                         release.
+                         release. With parity faults, four more resets, each 1 to
+                         4 clk_fab cycles after a faulty word was taken.
 ``+test=config``         Register values, masks, read-only registers, ERROR
                          responses, every event counter, merges into entries used
                          before, node id in messages, and configuration writes
-                         during traffic.
+                         during traffic. TX_PARITY_COUNT at reset and with no
+                         fault. With parity faults, its count over mixed traffic,
+                         reads during the traffic, clears, and a fault taken at
+                         each clk_fab edge around a read and a clear.
 ``+test=random``         Mixed traffic over four contexts with random ready
                          patterns, injected answers and shootdowns, with scan_clk
                          running. ``+seed=N`` changes the draw.
 =======================  ==========================================================
 
+Transmit parity faults
+----------------------
+
+TX_PARITY_COUNT (0x03C, release 1.1) counts the words taken at the fabric port whose
+parity check failed in the transmit FIFO. The bench makes such words without reaching
+into the design. With ``+tx_parity_context=HH`` the macro model
+``sim/fakeregfile_32x46.v`` stores a fault in every MISS whose context has HH as its
+top byte, but only in the instance whose path holds ``u_fab_tx`` and ``u_ram2``. That
+instance holds word bits 137:92, so it sees the opcode and the context byte, and the
+fault is a flipped parity bit or a set pad bit, chosen by the entry number. The word
+reaches the fabric unchanged, and the agent counts the faulty words it takes by the same
+rule. The config, reset_core and reset_fab runs of the design description take
+``+tx_parity_context=7E`` (contexts 0x7E00 to 0x7EFF, which no other case uses). Without
+the plusarg these runs check only that 0x03C answers OKAY and stays at 0, and the config
+run prints a ``NOTE``.
+
+The count must equal the faults taken since a point at which it was known, once the
+traffic has stopped. These points are the following.
+
+==================  ======================================================================
+Case                Count after it
+==================  ======================================================================
+Write to 0x03C      faults taken after the write, whatever value was written
+rst_core_n alone    faults taken after the JOIN of that reset (a word that leaves after
+                    a short reset but before its JOIN reaches the core while it holds)
+rst_fab_n alone     the count before the reset plus every fault taken since, also those
+                    taken one clk_fab edge before the reset
+==================  ======================================================================
+
+During the fabric resets the agent takes no word. A read during traffic must include
+every fault taken at least 4 clk_fab edges before its address phase and none taken at
+or after the edge on which HREADYOUT is seen high. The edge case holds one faulty word
+at the port and takes it at one chosen clk_fab edge, from 5 before the address phase of
+a read or a clear to 12 after it. Every fault comes before an access or after it, so at
+each edge exactly one of the two (the read including it, the clear keeping it) must
+hold. On the RTL a clear keeps a fault from edge 1 on. The word taken at edge 2 crosses
+into clk_core in the cycle of the request, and the clear also keeps the one from edge 1,
+because it loads the events registered in the cycle before.
+
+The counter's wrap from 0xFFFFFFFF to 0 is not reached in the bench, because 2\ :sup:`32`
+faults at one per clk_fab cycle take 3.6 s of simulated time and there is no preload.
+The unit test ``tx_parity_tb`` checks it on rtu_config alone (see the unit test README).
+
 Figures
 -------
 
@@ -355,6 +405,41 @@
                                                        (with the clock probes)
 ``idle_gates_found``                  idle,            each regional gate has exactly
                                       reset_core       one probe (with the probes)
+``tx_parity_register``                config           0x03C reads 0 after the first
+                                                       reset and a write gets OKAY
+``tx_parity_no_faults``               config           0 after all traffic with no
+                                                       faulty context
+``tx_parity_count_exact``             config           count over mixed traffic, 50%
+                                                       faulty misses, ready at 60% and
+                                                       a context shootdown, and one
+                                                       more per edge case read
+``tx_parity_traffic``                 config           at least 24 faults, and fewer
+                                                       than the MISS messages
+``tx_parity_read_window``             config           reads in traffic within the
+                                                       bounds above, also in the edge
+                                                       case
+``tx_parity_clear``,                  config           a write of 0x5A5A clears the
+``tx_parity_clear_own``                                count, writes to the other
+                                                       counters leave it, and a write
+                                                       to it leaves MISS_COUNT
+``tx_parity_access_edge``             config           at each edge from -5 to 12 a
+                                                       fault is in the read or kept by
+                                                       the clear, never both or
+                                                       neither, with one change of
+                                                       edge
+``tx_parity_access_timing``           config           the fault was taken at the edge
+                                                       meant
+``tx_parity_core_reset``              reset_core       the count after each core reset
+``tx_parity_fabric_reset``            reset_fab        the count after each fabric
+                                                       reset
+``tx_parity_first_read_after_reset``  reset_core,      0x03C read in the first clk_fab
+                                      reset_fab        cycle after the release: ERROR,
+                                                       or 0 after a core reset, or the
+                                                       faults so far after a fabric
+                                                       reset
+``tx_parity_reset_cases``             reset_core,      the Gray count was not a
+                                      reset_fab        multiple of 8 at half the resets
+                                                       or more
 ====================================  ===============  ===============================
 
 The reused-key case can only be forced when the miss table allocates from a fixed end
@@ -479,7 +564,8 @@
 ----------
 
 ``tests/cases/generate.py`` writes the three files that the bench reads with
-``$readmemh``, from the reference model in ``model/rtu_ref.py``.
+``$readmemh``, from the reference model in ``model/rtu_ref.py``, and a fourth,
+``tx_parity_count.hex``, for the unit test of TX_PARITY_COUNT.
 ``page_table.hex`` holds 64 page-table samples and ``messages.hex`` 32 agent messages,
 which every run compares with its own page-table function and message builders.
 ``latency.hex`` holds the latency run's requests with the translated word the model
@@ -545,7 +631,27 @@
 lengths that fail move when earlier parts of the run change the phase of the two
 clocks at its start, so a change to the reset_core run needs mutant 96 tried again.
 
-The mutants below survive the sign-off runs of this bench.
+For release 1.1 the check was run as ``signoff run signoff/tx_parity_count.toml --only
+mutants -j 4`` on the patched RTL. It drew the same mutants, proved 0, 5 and 90
+equivalent again and caught 26 of 30 and 16 of 20 (bars 26 and 14). Mutant 98 is now
+caught by the config run, where the edge case reads TX_PARITY_COUNT while a fault
+crosses. No mutant of that draw falls in the new counter logic. Four changes to it were
+tried by hand on a scratch copy, with the config, reset_core and reset_fab runs:
+
+================================================  ================================================
+Change                                            Result
+================================================  ================================================
+A clear loads 0 instead of the registered         ``tx_parity_access_edge`` fails at edge 1
+events                                            (config)
+No hold on the core side                          ``tx_parity_core_reset`` and
+                                                  ``tx_parity_fabric_reset`` fail
+The core side's last seen value frozen while it   both reset checks fail
+holds
+The Gray count never returns to 0                 passes, because the core side takes only the
+                                                  difference and ignores the jump while it holds
+================================================  ================================================
+
+The mutants below survive the sign-off runs of this bench, apart from 98 in release 1.1.
 
 ======  =======  ====================================  ==============================================
 Number  Draw     Change                                Reason
diff -ruN a/tests/tb/boleite_rtu_tb.sv b/tests/tb/boleite_rtu_tb.sv
--- a/tests/tb/boleite_rtu_tb.sv	2026-12-22 22:27:08.693168394 +0000
+++ b/tests/tb/boleite_rtu_tb.sv	2026-12-22 22:27:08.738180558 +0000
@@ -145,6 +145,9 @@
   bit feeding = 1'b0;
   bit finished = 1'b0;
   string exercised[$];
+  bit parity_faults = 1'b0;
+  logic [7:0] parity_context = 8'h00;
+  realtime fab_period = 0.833ns;
 
   // clocks
 
@@ -1600,6 +1603,11 @@
     core_cycles(500);
     activity_counting = 1'b0;
     void'(check_regional_gates("gates_closed_after_core_reset", "after_reset"));
+
+    if (parity_faults) begin
+      parity_core_resets();
+      exercised = {exercised, "tx_parity_first_read_after_reset", "tx_parity_core_reset", "tx_parity_reset_cases"};
+    end
   endtask
 
   // only FILLs with the current tag and epoch after the JOIN_ACK count, so none of those dropped before it
@@ -1744,6 +1752,11 @@
     set_timeout(4096);
     exercised = '{"reset_shootdown_ack", "drop_counter", "join_first_after_reset", "ahb_idle_in_fabric_reset", "fabric_idle_in_reset", "no_miss_before_join_ack", "config_kept_after_fabric_reset", "join_after_reset", "no_loss_across_fabric_reset",
                   "shootdown_respected", "join_waits_for_old_translations"};
+
+    if (parity_faults) begin
+      parity_fabric_resets();
+      exercised = {exercised, "tx_parity_first_read_after_reset", "tx_parity_fabric_reset", "tx_parity_reset_cases"};
+    end
   endtask
 
   task automatic run_config();
@@ -1756,10 +1769,12 @@
     bit error;
     int index;
     context_id = 16'h0B00;
-    holes = '{12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
+    holes = '{12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC};
     u_agent.round_trip = 200ns;
 
     // reset values
+    u_ahb.read(REG_TX_PARITY_COUNT, value, error);
+    check(!error && value == 32'h0, "tx_parity_register", $sformatf("TX_PARITY_COUNT read gave %s with %08h after the first reset", error ? string'("ERROR") : string'("OKAY"), value));
     reg_expect(REG_CONTROL, 32'hffff_ffff, 32'h0, "register_defaults");
     reg_expect(REG_TIMEOUT, 32'hffff_ffff, 32'd4096, "register_defaults");
     reg_expect(REG_RETRY, 32'hffff_ffff, 32'h0000_2004, "register_defaults");
@@ -1923,9 +1938,312 @@
     reg_expect(REG_TIMEOUT, 32'hffff_ffff, 32'd3000, "config_write_in_traffic");
     feeding = 1'b0;
     wait_idle("no_loss", 4000);
+
+    // none of this traffic was stored with a fault
+    reg_expect(REG_TX_PARITY_COUNT, 32'hffff_ffff, 32'h0, "tx_parity_no_faults");
+    u_ahb.write(REG_TX_PARITY_COUNT, 32'hffff_ffff, error);
+    check(!error, "tx_parity_register", "write of TX_PARITY_COUNT gave ERROR");
     exercised = '{"register_id", "register_defaults", "register_write_mask", "read_only_registers", "ahb_errors", "ahb_error_response",
                   "event_counters", "error_counter", "error_counter_hit", "drop_counter", "nack_counter", "timeout_counter", "shootdown_counter", "counter_clear",
-                  "node_id_in_messages", "config_write_in_traffic", "status_register", "merge_into_reused_entry"};
+                  "node_id_in_messages", "config_write_in_traffic", "status_register", "merge_into_reused_entry", "tx_parity_register", "tx_parity_no_faults"};
+    if (parity_faults) begin
+      parity_counts();
+      parity_access_edges();
+      exercised = {exercised, "tx_parity_count_exact", "tx_parity_read_window", "tx_parity_traffic", "tx_parity_clear", "tx_parity_clear_own",
+                   "tx_parity_access_edge", "tx_parity_access_timing"};
+    end
+    else begin
+      $display("NOTE the TX_PARITY_COUNT cases with parity faults need +tx_parity_context");
+    end
+  endtask
+
+  // transmit parity faults
+
+  function automatic logic [15:0] parity_context_id(logic [7:0] low);
+    return {parity_context, low};
+  endfunction
+
+  function automatic int unsigned parity_words_since(realtime since);
+    return u_agent.parity_words_by($realtime) - u_agent.parity_words_by(since);
+  endfunction
+
+  // misses of a faulty and a clean context on both lanes
+  task automatic feed_parity_mix(int unsigned fault_percent);
+    while (feeding) begin
+      for (int lane = 0; lane < 2; lane++) begin
+        if ((lane == 0 ? u_req0.queued() : u_req1.queued()) < 3) begin
+          logic [15:0] context_id;
+          context_id = $urandom_range(99) < fault_percent ? parity_context_id(8'(lane)) : 16'(16'h0B40 + lane);
+          void'(send(lane, context_id, fresh_page(context_id, lane)));
+        end
+      end
+      @(posedge clk_core);
+    end
+  endtask
+
+  // the count must equal the faults taken since it was last known to be 0
+  task automatic expect_parity_count(realtime since, string name);
+    logic [31:0] value;
+    int unsigned expected;
+    wait_idle("no_loss", 8000);
+    core_cycles(20);
+    expected = parity_words_since(since);
+    reg_read(REG_TX_PARITY_COUNT, value);
+    check(value == expected, name, $sformatf("TX_PARITY_COUNT reads %0d, expected %0d", value, expected));
+  endtask
+
+  // the last fault taken, seen just after its clk_fab edge
+  task automatic wait_parity_word();
+    int unsigned taken;
+    taken = u_agent.parity_times.size();
+    while (u_agent.parity_times.size() == taken) begin
+      @(posedge clk_fab);
+      #(0.05ns);
+    end
+  endtask
+
+  // Exact count over mixed traffic with back-pressure and a shootdown, read during the
+  // traffic, then a clear of any value that leaves the other counters alone.
+  task automatic parity_counts();
+    logic [31:0] value;
+    logic [31:0] misses_before;
+    bit error;
+    realtime since;
+    int unsigned low;
+    int unsigned high;
+    int unsigned misses;
+    reg_write(REG_TX_PARITY_COUNT, 32'h8000_0001);
+    since = $realtime;
+    misses = u_agent.misses;
+    u_agent.tx_ready_percent = 60;
+    feeding = 1'b1;
+    fork
+      feed_parity_mix(50);
+    join_none
+    for (int i = 0; i < 24; i++) begin
+      core_cycles($urandom_range(150, 20));
+      if (i == 8) begin
+        void'(u_agent.shootdown(SCOPE_CONTEXT, parity_context_id(8'h00), '0));
+      end
+      u_ahb.read(REG_TX_PARITY_COUNT, value, error);
+      low = u_agent.parity_words_by(u_ahb.address_time - 4 * fab_period + 1ps) - u_agent.parity_words_by(since);
+      high = u_agent.parity_words_by(u_ahb.response_time - 1ps) - u_agent.parity_words_by(since);
+      check(!error && value >= low && value <= high, "tx_parity_read_window",
+            $sformatf("TX_PARITY_COUNT reads %0d in traffic, %0d to %0d faults taken around the read", value, low, high));
+    end
+    feeding = 1'b0;
+    u_agent.tx_ready_percent = 100;
+    expect_parity_count(since, "tx_parity_count_exact");
+    check(parity_words_since(since) >= 24 && u_agent.misses - misses > parity_words_since(since), "tx_parity_traffic",
+          $sformatf("%0d faults among %0d MISS messages", parity_words_since(since), u_agent.misses - misses));
+
+    reg_read(REG_TX_PARITY_COUNT, value);
+    reg_read(REG_MISS_COUNT, misses_before);
+    clear_counters();
+    reg_expect(REG_TX_PARITY_COUNT, 32'hffff_ffff, value, "tx_parity_clear_own");
+    reg_write(REG_MISS_COUNT, 32'h0);
+    reg_write(REG_TX_PARITY_COUNT, 32'h0000_5a5a);
+    reg_expect(REG_TX_PARITY_COUNT, 32'hffff_ffff, 32'h0, "tx_parity_clear");
+    reg_write(REG_MISS_COUNT, 32'h0);
+    check(misses_before != 0, "tx_parity_clear_own", "MISS_COUNT was 0 before the clears");
+    void'(send(0, parity_context_id(8'h00), fresh_page(parity_context_id(8'h00), 0)));
+    wait_idle("no_loss", 4000);
+    core_cycles(20);
+    reg_expect(REG_MISS_COUNT, 32'hffff_ffff, 32'h1, "tx_parity_clear_own");
+    reg_expect(REG_TX_PARITY_COUNT, 32'hffff_ffff, 32'h1, "tx_parity_clear");
+  endtask
+
+  // One fault is taken at a chosen clk_fab edge, from 5 before the address phase of a read
+  // or a clear of the count to 12 after it. A fault is either before the access, so the
+  // read includes it and the clear removes it, or after it, so the read leaves it out and
+  // the clear keeps it. Some offset puts the fault in the cycle of the clear.
+  task automatic parity_access_edges();
+    int included[int];
+    int kept[int];
+    int response_offset[int];
+    int first_kept;
+    realtime answer;
+    u_agent.round_trip = 100ns;
+    for (int offset = -5; offset <= 12; offset++) begin
+      for (int clear = 0; clear < 2; clear++) begin
+        logic [31:0] start_value;
+        logic [31:0] value;
+        logic [31:0] end_value;
+        bit error;
+        int unsigned taken;
+        int address_wait;
+        int grant_wait;
+        int measured;
+        logic [15:0] context_id;
+        context_id = parity_context_id(8'h10);
+        reg_read(REG_TX_PARITY_COUNT, start_value);
+        u_agent.tx_hold = 1'b1;
+        void'(send(0, context_id, fresh_page(context_id, 0)));
+        while (!fab_tx_valid) begin
+          @(posedge clk_fab);
+        end
+        fab_cycles(4);
+        taken = u_agent.parity_times.size();
+
+        // the master's address phase is the edge after its start, the grant's word is taken two edges after it
+        address_wait = offset > 0 ? 0 : 1 - offset;
+        grant_wait = offset > 0 ? offset - 1 : 0;
+        @(posedge clk_fab);
+        #(0.1ns);
+        fork
+          begin
+            if (address_wait > 0) begin
+              fab_cycles(address_wait);
+              #(0.1ns);
+            end
+            u_ahb.transfer(REG_TX_PARITY_COUNT, clear[0], 3'd2, 32'h0000_0100 + offset, value, error);
+          end
+          begin
+            if (grant_wait > 0) begin
+              fab_cycles(grant_wait);
+              #(0.1ns);
+            end
+            u_agent.tx_grant = 1;
+          end
+        join
+        for (int waited = 0; waited < 40 && u_agent.parity_times.size() == taken; waited++) begin
+          @(posedge clk_fab);
+        end
+        u_agent.tx_hold = 1'b0;
+        measured = u_agent.parity_times.size() == taken + 1 ? int'((u_agent.parity_times[taken] - u_ahb.address_time) / fab_period) : 99;
+        answer = u_ahb.response_time - u_ahb.address_time;
+        check(!error && measured == offset, "tx_parity_access_timing",
+              $sformatf("fault meant for edge %0d of the %s was taken at edge %0d (%0d taken)", offset, clear != 0 ? string'("clear") : string'("read"), measured,
+                        u_agent.parity_times.size() - taken));
+        wait_idle("no_loss", 4000);
+        core_cycles(20);
+        reg_read(REG_TX_PARITY_COUNT, end_value);
+        if (clear) begin
+          kept[offset] = end_value;
+          response_offset[offset] = int'(answer / fab_period);
+        end
+        else begin
+          included[offset] = value - start_value;
+          check(end_value == start_value + 1, "tx_parity_count_exact", $sformatf("TX_PARITY_COUNT moved from %0d to %0d for one fault", start_value, end_value));
+        end
+      end
+    end
+
+    first_kept = 99;
+    foreach (kept[offset]) begin
+      check(included[offset] + kept[offset] == 1, "tx_parity_access_edge",
+            $sformatf("a fault at edge %0d is %0d times in a read and %0d times kept by a clear", offset, included[offset], kept[offset]));
+      if (kept[offset] == 1 && first_kept == 99) begin
+        first_kept = offset;
+      end
+      check(kept[offset] == (offset >= first_kept), "tx_parity_access_edge", $sformatf("a clear removes a fault at edge %0d after keeping one before", offset));
+      if (offset <= -4) begin
+        check(included[offset] == 1, "tx_parity_read_window", $sformatf("a read leaves out a fault taken %0d edges before its address phase", -offset));
+      end
+      if (offset >= response_offset[offset]) begin
+        check(kept[offset] == 1, "tx_parity_read_window", $sformatf("a clear removes a fault taken at edge %0d, after its response at %0d", offset, response_offset[offset]));
+      end
+    end
+    $display("NOTE TX_PARITY_COUNT: a clear keeps a fault taken from edge %0d after its address phase on", first_kept);
+    u_agent.round_trip = 200ns;
+  endtask
+
+  // rst_core_n alone, 0 to 3 clk_fab cycles after a fault was taken: the count restarts
+  // from 0. The short resets end before the fabric side's Gray count has returned to 0,
+  // and words that leave after such a reset but before its JOIN reach the core while it
+  // holds, so only the faults after the JOIN count.
+  task automatic parity_core_resets();
+    logic [31:0] value;
+    bit error;
+    int lengths[6];
+    int unsigned residues;
+    int unsigned held;
+    realtime last_reset;
+    realtime asserted;
+    lengths = '{32, 2, 3, 5, 8, 13};
+    u_agent.round_trip = 200ns;
+    u_agent.tx_ready_percent = 70;
+    residues = 0;
+    held = 0;
+    last_reset = $realtime;
+    foreach (lengths[round]) begin
+      feeding = 1'b1;
+      fork
+        feed_parity_mix(70);
+      join_none
+      core_cycles(600 + 40 * round);
+      wait_parity_word();
+      if (round % 4 > 0) begin
+        fab_cycles(round % 4);
+        #(0.05ns);
+      end
+      rst_core_n = 1'b0;
+      asserted = $realtime;
+      if (parity_words_since(last_reset) % 8 != 0) begin
+        residues++;
+      end
+      core_cycles(lengths[round]);
+      #(0.05ns);
+      rst_core_n = 1'b1;
+      u_ahb.read(REG_TX_PARITY_COUNT, value, error);
+      check(error || value == 0, "tx_parity_first_read_after_reset", $sformatf("first read after a core reset gave %0d", value));
+      wait_join(4000);
+      last_reset = u_agent.join_time;
+      held += u_agent.parity_words_by(u_agent.join_time) - u_agent.parity_words_by(asserted);
+      core_cycles(800);
+      feeding = 1'b0;
+      expect_parity_count(u_agent.join_time, "tx_parity_core_reset");
+    end
+    $display("NOTE TX_PARITY_COUNT: %0d faults taken between a core reset and its JOIN, none counted", held);
+    check(residues >= 3, "tx_parity_reset_cases", $sformatf("the Gray count was a multiple of 8 at %0d of 6 resets", 6 - residues));
+    u_agent.tx_ready_percent = 100;
+  endtask
+
+  // rst_fab_n alone, with the last faults taken 1 to 4 clk_fab cycles before it: the count goes on
+  task automatic parity_fabric_resets();
+    logic [31:0] value;
+    bit error;
+    realtime since;
+    int unsigned residues;
+    realtime last_reset;
+    u_agent.round_trip = 200ns;
+    u_agent.tx_ready_percent = 70;
+    reg_write(REG_TX_PARITY_COUNT, 32'h0);
+    since = $realtime;
+    residues = 0;
+    last_reset = $realtime;
+    for (int lag = 0; lag < 4; lag++) begin
+      feeding = 1'b1;
+      fork
+        feed_parity_mix(70);
+      join_none
+      core_cycles(600 + 40 * lag);
+      wait_parity_word();
+      fab_cycles(lag);
+
+      // the fabric takes no word in its own reset, so the last one comes at most one edge before it
+      u_agent.tx_hold = 1'b1;
+      @(posedge clk_fab);
+      #(0.07ns);
+      rst_fab_n = 1'b0;
+      if (parity_words_since(last_reset) % 8 != 0) begin
+        residues++;
+      end
+      fab_cycles(24);
+      #(0.05ns);
+      rst_fab_n = 1'b1;
+      last_reset = $realtime;
+      u_ahb.read(REG_TX_PARITY_COUNT, value, error);
+      check(error || value == parity_words_since(since), "tx_parity_first_read_after_reset",
+            $sformatf("first read after a fabric reset gave %0d for %0d faults", value, parity_words_since(since)));
+      u_agent.tx_hold = 1'b0;
+      wait_join(4000);
+      core_cycles(800);
+      feeding = 1'b0;
+      expect_parity_count(since, "tx_parity_fabric_reset");
+    end
+    check(residues >= 2, "tx_parity_reset_cases", $sformatf("the Gray count was a multiple of 8 at %0d of 4 resets", 4 - residues));
+    u_agent.tx_ready_percent = 100;
   endtask
 
   task automatic run_random();
@@ -2059,6 +2377,9 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    parity_faults = $value$plusargs("tx_parity_context=%h", parity_context);
+    u_agent.parity_faults = parity_faults;
+    u_agent.parity_context = parity_context;
     u_agent.trace = $test$plusargs("trace");
     u_scoreboard.trace = $test$plusargs("trace");
     void'($urandom(seed));
diff -ruN a/tests/tb/rtu_ahb_master.sv b/tests/tb/rtu_ahb_master.sv
--- a/tests/tb/rtu_ahb_master.sv	2026-12-22 22:27:08.703246281 +0000
+++ b/tests/tb/rtu_ahb_master.sv	2026-12-22 22:27:08.738974326 +0000
@@ -26,6 +26,8 @@
   bit error = 1'b0;
   int unsigned transfers = 0;
   int unsigned errors = 0;
+  realtime address_time = 0ns;
+  realtime response_time = 0ns;
 
   // the bus is driven on the falling edge, so the slave samples settled values
   initial begin
@@ -55,6 +57,7 @@
       if (waited >= WAIT_LIMIT) begin
         fail("ahb_response", $sformatf("address phase at 0x%03h never taken", address));
       end
+      address_time = $realtime;
 
       // data phase
       @(negedge clk);
@@ -85,6 +88,7 @@
         end
       end
       read_data = hrdata;
+      response_time = $realtime;
       transfers++;
       if (error) begin
         errors++;
diff -ruN a/tests/tb/rtu_fabric_agent.sv b/tests/tb/rtu_fabric_agent.sv
--- a/tests/tb/rtu_fabric_agent.sv	2026-12-22 22:27:08.712615620 +0000
+++ b/tests/tb/rtu_fabric_agent.sv	2026-12-22 22:27:08.739193677 +0000
@@ -54,6 +54,7 @@
   int unsigned failure_budget = 2;
   int unsigned tx_ready_percent = 100;
   bit tx_hold = 1'b0;
+  int unsigned tx_grant = 0;
   int unsigned rx_valid_percent = 100;
   bit rx_hold = 1'b0;
   bit poison_before_join_ack = 1'b0;
@@ -92,6 +93,10 @@
   int unsigned words_taken = 0;
   int unsigned current_fills = 0;
   logic [7:0] block_epoch = 8'h00;
+  bit parity_faults = 1'b0;
+  logic [7:0] parity_context = '0;
+  realtime parity_times[$];
+  realtime join_time = 0ns;
   int unsigned shootdowns_taken = 0;
   realtime last_shootdown_taken = -1ns;
   realtime shootdown_taken_time[int];
@@ -144,6 +149,18 @@
     node_change_time = $realtime;
   endfunction
 
+  // parity faults taken at or before a time
+  function automatic int unsigned parity_words_by(realtime limit);
+    int unsigned count;
+    count = 0;
+    foreach (parity_times[i]) begin
+      if (parity_times[i] <= limit) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
   function automatic int unsigned pending_answers();
     return scheduled.size() + send_queue.size() + (presenting ? 1 : 0);
   endfunction
@@ -401,6 +418,7 @@
 
   function automatic void take_join(logic [127:0] word);
     joins++;
+    join_time = $realtime;
     check(word[115:16] == '0, "message_format", $sformatf("JOIN with nonzero spare bits %032h", word));
     check(word[123:116] == join_number + 8'd1, "join_number", $sformatf("JOIN number %0d after %0d", word[123:116], join_number));
     join_number = word[123:116];
@@ -454,6 +472,11 @@
       check(!rx_ready, "fabric_idle_in_reset", $sformatf("fab_rx_ready high %0.1f ns into a reset", ($realtime - reset_time) / 1ns));
     end
 
+    // words that the macro model stored with a parity fault, taken in or out of a reset
+    if (tx_valid && tx_ready && parity_faults && tx_data[MSG_OP_LSB +: 4] == OP_MISS && tx_data[MSG_CONTEXT_LSB + 8 +: 8] == parity_context) begin
+      parity_times.push_back($realtime);
+    end
+
     // block to agent
     if (tx_valid && tx_ready && started) begin
       op = tx_data[MSG_OP_LSB +: 4];
@@ -522,7 +545,11 @@
     rx_valid <= presenting;
     rx_data <= current.word;
 
-    tx_ready <= !tx_hold && $urandom_range(99) < tx_ready_percent;
+    // a grant takes a word at a chosen edge while the port is otherwise held
+    tx_ready <= (!tx_hold && $urandom_range(99) < tx_ready_percent) || tx_grant != 0;
+    if (tx_grant != 0) begin
+      tx_grant--;
+    end
   end
 
 endmodule
diff -ruN a/tests/unit/README.rst b/tests/unit/README.rst
--- a/tests/unit/README.rst	2026-12-22 22:27:08.718706874 +0000
+++ b/tests/unit/README.rst	2026-12-22 22:27:08.739435801 +0000
@@ -32,6 +32,13 @@
                                           clear, writes to read-only registers, the two-cycle ERROR
                                           for each illegal access, transfers during and right after a
                                           core reset, and settings kept through a fabric reset.
+``tx_parity_tb``      ``tx_parity.f``     TX_PARITY_COUNT on rtu_config with the reset link, step by
+                                          step from ``tests/cases/tx_parity_count.hex``, which the
+                                          reference model writes: counting across the 3-bit Gray
+                                          count's wrap, clears of any value with and without a failure
+                                          in the cycle of the clear, the wrap from 0xFFFFFFFF to 0,
+                                          the carry into bit 31, a fabric reset that keeps the count,
+                                          a core reset that clears it, and ERROR past 0x03C.
 ``cache_bank_tb``     ``cache_bank.f``    One bank on the macro models: reset sweep, hit and miss,
                                           the word, lane, page and permissions at ST, fill way choice
                                           (invalid way, the way already holding the page, the pseudo-
@@ -71,8 +78,16 @@
                     ``+core_ps=640 +fab_ps=2000 +seed=3``
 ``macro_tb``        none
 ``config_tb``       none
+``tx_parity_tb``    none
 ==================  ==========================================================
 
+The counter cannot be preloaded, and 2\ :sup:`32` failures take 3.6 s of clk_fab, so
+``tx_parity_tb`` deposits a value near the top into ``u_config.tx_parity_count_q``
+between two clk_core edges before it counts through the wrap. A step with a failure in
+the cycle of a clear is checked on the core side, where the write and a nonzero delta
+must meet in one cycle. The write waits ten clk_fab cycles first, so that its request
+rises two edges after the address phase.
+
 A test is built with Verilator as follows (``fifo_tb`` shown); the testbenches carry a
 time unit and the RTL does not, hence the waiver::
 
@@ -116,6 +131,9 @@
  * - ``pending_tb``
    - Lane bit of the link word forced to 0, and the old list scheme
    - 102 errors, and the rate checks fail
+ * - ``tx_parity_tb``
+   - Bit 31 of the count left out of its sum, and a case file expecting one more failure
+   - steps 16 and 19 (``80000000``, the model ``00000000``), and steps 2 and 13
 
 The same core-side change to the handshake (clearing before the acknowledge) is not
 caught, because ``core_busy_fab`` already holds the fabric side by the time the core side
diff -ruN a/tests/unit/config_tb.sv b/tests/unit/config_tb.sv
--- a/tests/unit/config_tb.sv	2026-12-22 22:27:08.732675485 +0000
+++ b/tests/unit/config_tb.sv	2026-12-22 22:27:08.739648711 +0000
@@ -62,7 +62,9 @@
     .test_mode       (1'b0),
     .fab_clk         (fab_clk),
     .fab_reset       (fab_reset),
+    .fab_link_reset  (fab_link_reset),
     .core_busy_fab   (core_busy_fab),
+    .tx_parity_word  (1'b0),
     .hsel            (hsel),
     .haddr           (haddr),
     .htrans          (htrans),
@@ -177,6 +179,7 @@
     expect_register(REG_RETRY, 32'h0000_2004);
     for (logic [11:0] address = REG_HIT_COUNT; address <= REG_SHOOTDOWN_COUNT; address += 12'd4)
       expect_register(address, 32'd0);
+    expect_register(REG_TX_PARITY_COUNT, 32'd0);
   endtask
 
   // events raised on the core clock for a given number of cycles
@@ -262,7 +265,7 @@
     expect_error(1'b0, REG_ID, 3'b000, "byte read");
     expect_error(1'b1, REG_CONTROL, 3'b001, "halfword write");
     expect_error(1'b0, REG_CONTROL + 12'd2, 3'b010, "unaligned read");
-    expect_error(1'b0, REG_CAPABILITY + 12'd4, 3'b010, "read past the map");
+    expect_error(1'b0, REG_TX_PARITY_COUNT + 12'd4, 3'b010, "read past the map");
     expect_error(1'b1, 12'hFFC, 3'b010, "write far past the map");
     expect_register(REG_CONTROL, 32'h0000_BEEF);
 
diff -ruN a/tests/unit/tx_parity.f b/tests/unit/tx_parity.f
--- a/tests/unit/tx_parity.f	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/unit/tx_parity.f	2026-12-22 22:27:08.739814932 +0000
@@ -0,0 +1,7 @@
+rtl/rtu_pkg.sv
+rtl/rtu_sync.sv
+rtl/rtu_reset_link.sv
+rtl/rtu_config.sv
+rtl/rtu_clock_gate.sv
+sim/ICGx2_ASAP7_75t_SL.v
+tests/unit/tx_parity_tb.sv
diff -ruN a/tests/unit/tx_parity_tb.sv b/tests/unit/tx_parity_tb.sv
--- a/tests/unit/tx_parity_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/unit/tx_parity_tb.sv	2026-12-22 22:27:19.783941019 +0000
@@ -0,0 +1,285 @@
+`timescale 1ps/1ps
+
+module tx_parity_tb;
+
+  import rtu_pkg::*;
+
+  localparam int STEP_READ = 1;
+  localparam int STEP_EVENTS = 2;
+  localparam int STEP_WRITE = 3;
+  localparam int STEP_LOAD = 4;
+  localparam int STEP_CORE_RESET = 5;
+  localparam int STEP_FABRIC_RESET = 6;
+
+  logic        core_clk = 1'b0;
+  logic        fab_clk = 1'b0;
+  logic        core_reset = 1'b1;
+  logic        fab_reset = 1'b1;
+  int          errors = 0;
+
+  logic        core_link_hold;
+  logic        core_link_reset;
+  logic        fab_reset_seen;
+  logic        fab_link_hold;
+  logic        fab_link_reset;
+  logic        core_reset_seen;
+  logic        core_busy_fab;
+
+  logic        tx_parity_word = 1'b0;
+  logic        hsel = 1'b0;
+  logic [11:0] haddr = '0;
+  logic [1:0]  htrans = 2'b00;
+  logic        hwrite = 1'b0;
+  logic [2:0]  hsize = 3'b010;
+  logic [31:0] hwdata = '0;
+  logic        hreadyout;
+  logic        hresp;
+  logic [31:0] hrdata;
+  logic [15:0] node_id;
+  logic [19:0] timeout_limit;
+  logic [3:0]  retry_limit;
+  logic [7:0]  backoff_cycles;
+
+  logic [63:0] steps [0:63];
+  int          clears_in_cycle = 0;
+
+  always #320 core_clk = ~core_clk;
+  always #417 fab_clk = ~fab_clk;
+
+  rtu_reset_link u_link (
+    .core_clk        (core_clk),
+    .core_reset      (core_reset),
+    .fab_clk         (fab_clk),
+    .fab_reset       (fab_reset),
+    .core_link_hold  (core_link_hold),
+    .core_link_reset (core_link_reset),
+    .fab_reset_seen  (fab_reset_seen),
+    .fab_link_hold   (fab_link_hold),
+    .fab_link_reset  (fab_link_reset),
+    .core_reset_seen (core_reset_seen),
+    .core_busy_fab   (core_busy_fab)
+  );
+
+  rtu_config u_config (
+    .test_mode       (1'b0),
+    .fab_clk         (fab_clk),
+    .fab_reset       (fab_reset),
+    .fab_link_reset  (fab_link_reset),
+    .core_busy_fab   (core_busy_fab),
+    .tx_parity_word  (tx_parity_word),
+    .hsel            (hsel),
+    .haddr           (haddr),
+    .htrans          (htrans),
+    .hwrite          (hwrite),
+    .hsize           (hsize),
+    .hwdata          (hwdata),
+    .hready          (hreadyout),
+    .hreadyout       (hreadyout),
+    .hresp           (hresp),
+    .hrdata          (hrdata),
+    .core_clk        (core_clk),
+    .core_reset      (core_reset),
+    .core_link_hold  (core_link_hold),
+    .joined          (1'b1),
+    .epoch           (8'h00),
+    .mt_occupancy    (7'd0),
+    .sweep_active    (1'b0),
+    .count_hit       (2'd0),
+    .count_miss      (2'd0),
+    .count_merge     (2'd0),
+    .count_fill      (1'b0),
+    .count_nack      (1'b0),
+    .count_timeout   (1'b0),
+    .count_error     (2'd0),
+    .count_drop      (1'b0),
+    .count_shootdown (1'b0),
+    .node_id         (node_id),
+    .timeout_limit   (timeout_limit),
+    .retry_limit     (retry_limit),
+    .backoff_cycles  (backoff_cycles)
+  );
+
+  // a clear that takes the events of its own cycle, seen in the core domain
+  always @(negedge core_clk) begin
+    if (u_config.execute && u_config.write_q && u_config.address_q == REG_TX_PARITY_COUNT && u_config.tx_parity_delta != '0)
+      clears_in_cycle++;
+  end
+
+  // rtu_config registers whether the count's blocks of four above bit 4 are all one, a cycle
+  // after the count; that is right only if no carry out of the low four bits comes in the
+  // cycle after those bits change, which every carry here checks
+  int carries_checked = 0;
+
+  function automatic logic [6:0] blocks_all_one(input logic [31:0] count);
+    logic [6:0] ones;
+    for (int block = 0; block < 7; block++)
+      ones[block] = &count[4*block + 4 +: 4];
+    return ones;
+  endfunction
+
+  always @(posedge core_clk) begin
+    if (!core_reset && u_config.tx_parity_delta_q != '0 && u_config.tx_parity_low[4]) begin
+      carries_checked++;
+      if (u_config.tx_parity_ones_q !== blocks_all_one(u_config.tx_parity_count_q))
+        fail($sformatf("a carry into bit 4 met stale blocks: %b for the count %h", u_config.tx_parity_ones_q, u_config.tx_parity_count_q));
+    end
+  end
+
+  task automatic fail(input string message);
+    errors++;
+    if (errors < 30)
+      $display("FAIL %0t %s", $time, message);
+  endtask
+
+  // one transfer; the fault, if asked for, is taken on the edge that raises the request
+  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data, input logic event_in_cycle,
+                          output logic [31:0] read_data, output logic error);
+    int waits;
+    @(negedge fab_clk);
+    hsel = 1'b1;
+    htrans = 2'b10;
+    haddr = address;
+    hwrite = write;
+    hsize = 3'b010;
+    @(posedge fab_clk);
+    while (!hreadyout)
+      @(posedge fab_clk);
+    @(negedge fab_clk);
+    hsel = 1'b0;
+    htrans = 2'b00;
+    hwdata = data;
+    if (event_in_cycle) begin
+      fork
+        begin
+          @(negedge fab_clk);
+          tx_parity_word = 1'b1;
+          @(negedge fab_clk);
+          tx_parity_word = 1'b0;
+        end
+      join_none
+    end
+    waits = 0;
+    error = 1'b0;
+    read_data = '0;
+    forever begin
+      @(posedge fab_clk);
+      if (hresp && !hreadyout) begin
+        @(posedge fab_clk);
+        error = 1'b1;
+        break;
+      end
+      if (hreadyout) begin
+        read_data = hrdata;
+        break;
+      end
+      waits++;
+      if (waits > 100) begin
+        fail("transfer never completed");
+        break;
+      end
+    end
+  endtask
+
+  task automatic wait_until_ready();
+    logic [31:0] value;
+    logic error;
+    int tries;
+    tries = 0;
+    error = 1'b1;
+    while (error && tries < 40) begin
+      transfer(1'b0, REG_ID, '0, 1'b0, value, error);
+      tries++;
+    end
+    if (error)
+      fail("configuration never came back after a reset");
+  endtask
+
+  task automatic events(input int count);
+    @(negedge fab_clk);
+    tx_parity_word = 1'b1;
+    repeat (count) @(negedge fab_clk);
+    tx_parity_word = 1'b0;
+    repeat (8) @(negedge core_clk);
+  endtask
+
+  initial begin
+    logic [31:0] value;
+    logic error;
+    int clears_before;
+
+    $readmemh("tests/cases/tx_parity_count.hex", steps);
+    repeat (10) @(negedge core_clk);
+    core_reset = 1'b0;
+    @(negedge fab_clk);
+    fab_reset = 1'b0;
+    repeat (60) @(negedge core_clk);
+
+    foreach (steps[index]) begin
+      logic [63:0] step;
+      step = steps[index];
+      if ($isunknown(step) || step == '0)
+        break;
+      case (int'(step[63:60]))
+        STEP_READ: begin
+          transfer(1'b0, REG_TX_PARITY_COUNT, '0, 1'b0, value, error);
+          if (error || value !== step[31:0])
+            fail($sformatf("step %0d: TX_PARITY_COUNT gave %s %h, the model %h", index, error ? string'("ERROR") : string'("OKAY"), value, step[31:0]));
+        end
+        STEP_EVENTS: events(int'(step[55:32]));
+        // the request rises two edges after the address phase once the last acknowledge has fallen
+        STEP_WRITE: begin
+          repeat (10) @(negedge fab_clk);
+          clears_before = clears_in_cycle;
+          transfer(1'b1, REG_TX_PARITY_COUNT, step[31:0], step[56], value, error);
+          if (error)
+            fail($sformatf("step %0d: write gave ERROR", index));
+          if (clears_in_cycle - clears_before != int'(step[56]))
+            fail($sformatf("step %0d: %0d events in the cycle of the clear, %0d meant", index, clears_in_cycle - clears_before, step[56]));
+          repeat (8) @(negedge core_clk);
+        end
+
+        // there is no preload, so the count near the top is deposited between two core edges
+        STEP_LOAD: begin
+          @(negedge core_clk);
+          u_config.tx_parity_count_q = step[31:0];
+        end
+        STEP_CORE_RESET: begin
+          @(negedge core_clk);
+          core_reset = 1'b1;
+          repeat (40) @(negedge core_clk);
+          core_reset = 1'b0;
+          wait_until_ready();
+        end
+        STEP_FABRIC_RESET: begin
+          @(negedge fab_clk);
+          fab_reset = 1'b1;
+          repeat (5) @(negedge fab_clk);
+          fab_reset = 1'b0;
+          wait_until_ready();
+        end
+        default: fail($sformatf("step %0d: unknown operation %0d", index, step[63:60]));
+      endcase
+    end
+
+    // the map ends at 0x03C
+    transfer(1'b0, REG_TX_PARITY_COUNT + 12'd4, '0, 1'b0, value, error);
+    if (!error)
+      fail("read past the map gave OKAY");
+
+    if (carries_checked == 0)
+      fail("no carry into bit 4 was checked");
+    $display("carries into bit 4 checked: %0d", carries_checked);
+    if (errors == 0)
+      $display("PASS tx_parity_tb");
+    else
+      $display("FAIL tx_parity_tb: %0d errors", errors);
+    $finish;
+  end
+
+  initial begin
+    #5ms;
+    $display("FAIL tx_parity_tb: watchdog");
+    $finish;
+  end
+
+endmodule
