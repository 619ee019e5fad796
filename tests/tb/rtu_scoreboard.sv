module rtu_scoreboard (
  input logic         clk,
  input logic         rst_core_n,
  input logic         rst_fab_n,
  input logic         req0_valid,
  input logic         req0_ready,
  input logic [127:0] req0_data,
  input logic         req1_valid,
  input logic         req1_ready,
  input logic [127:0] req1_data,
  input logic         xlate0_valid,
  input logic         xlate0_ready,
  input logic [127:0] xlate0_data,
  input logic         xlate1_valid,
  input logic         xlate1_ready,
  input logic [127:0] xlate1_data
);

  import rtu_pkg::*;
  import bench_pkg::*;

  typedef struct {
    logic [127:0] word;
    int port;
    longint unsigned accept_cycle;
  } request_t;

  localparam int CORE_RESET_GRACE = 8;
  localparam int SWEEP_LIMIT = 320;

  // settings
  bit judging = 1'b0;
  bit allow_retry_limit = 1'b0;
  bit measure_latency = 1'b0;
  bit trace = 1'b0;

  // state
  longint unsigned cycle = 0;
  request_t outstanding[logic [53:0]];
  logic [53:0] order[logic [61:0]][$];
  bit lost[logic [53:0]];
  logic [127:0] reference[logic [53:0]];
  logic [127:0] watched[logic [53:0]];
  int unsigned core_reset_cycles = 0;
  int unsigned since_core_reset = 0;
  bit core_reset_seen = 1'b0;
  bit accepted_since_reset = 1'b0;
  bit presenting[2];
  longint unsigned present_cycle[2];

  // results
  int unsigned accepted[2];
  int unsigned delivered[2];
  int unsigned delivered_total = 0;
  int unsigned status_count[4];
  int unsigned max_latency = 0;
  int unsigned latency_samples = 0;
  int unsigned lost_delivered = 0;
  longint unsigned last_delivery_cycle[2];
  int unsigned longest_gap[2];
  bit gap_window = 1'b0;

  initial begin
    for (int p = 0; p < 2; p++) begin
      accepted[p] = 0;
      delivered[p] = 0;
      presenting[p] = 1'b0;
      present_cycle[p] = 0;
      last_delivery_cycle[p] = 0;
      longest_gap[p] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      status_count[s] = 0;
    end
  end

  function automatic logic [61:0] order_key(int port, logic [127:0] word);
    return {port[0], word[REQ_CONTEXT_LSB +: 16], word[REQ_VPN_LSB +: 45]};
  endfunction

  function automatic int unsigned pending();
    return outstanding.num();
  endfunction

  function automatic void expect_reference(logic [127:0] request, logic [127:0] translated);
    reference[request[REQ_TAG_LSB +: 54]] = translated;
  endfunction

  function automatic void accept(int port, logic [127:0] word);
    request_t request;
    logic [53:0] tag;
    logic [61:0] key;
    logic [53:0] line[$];
    tag = word[REQ_TAG_LSB +: 54];
    check(!outstanding.exists(tag), "bench_unique_tags", $sformatf("tag %014h reused while outstanding", tag));
    if (trace) begin
      $display("TRACE %0.3f ns cycle %0d port %0d accepted %032h", $realtime / 1ns, cycle, port, word);
    end
    request.word = word;
    request.port = port;
    request.accept_cycle = cycle;
    outstanding[tag] = request;
    key = order_key(port, word);
    if (order.exists(key)) begin
      line = order[key];
    end
    line.push_back(tag);
    order[key] = line;
    accepted[port]++;
    accepted_since_reset = 1'b1;
  endfunction

  // one translated word against the page table and the versions allowed at this moment
  function automatic void judge_mapping(logic [127:0] request, logic [127:0] word);
    logic [15:0] context_id;
    logic [44:0] vpn;
    logic [1:0] status;
    logic [39:0] ppn;
    bit write;
    int unsigned newest;
    int unsigned oldest;
    int found;
    context_id = request[REQ_CONTEXT_LSB +: 16];
    vpn = request[REQ_VPN_LSB +: 45];
    write = request[REQ_WRITE_BIT];
    status = word[XL_STATUS_LSB +: 2];
    ppn = word[XL_PPN_LSB +: 40];
    newest = version_now(context_id, vpn);
    oldest = version_floor(context_id, vpn, $realtime);

    case (page_class(context_id))
      CLASS_FAULT: begin
        check(status == XL_FAULT && ppn == '0, "translated_mapping", $sformatf("fault page %04h:%011h gave status %0d ppn %010h", context_id, vpn, status, ppn));
        return;
      end
      CLASS_NACK, CLASS_SILENT: begin
        check(status == XL_RETRY_LIMIT && ppn == '0, "translated_mapping", $sformatf("unanswered page %04h:%011h gave status %0d ppn %010h", context_id, vpn, status, ppn));
        return;
      end
      default: ;
    endcase

    if (status == XL_RETRY_LIMIT && allow_retry_limit) begin
      check(ppn == '0, "translated_mapping", "retry-limit word with a physical page");
      return;
    end

    found = -1;
    for (int v = newest; v >= 0; v--) begin
      logic [1:0] perm;
      bit allowed;
      perm = page_perm(context_id, vpn, v);
      allowed = perm[write ? PERM_WRITE_BIT : PERM_READ_BIT];
      if (status == XL_OK && allowed && ppn == page_ppn(context_id, vpn, v)) begin
        found = v;
        break;
      end
      if (status == XL_PERMISSION && !allowed && ppn == '0) begin
        found = v;
        break;
      end
    end

    if (found < 0) begin
      fail("translated_mapping", $sformatf("page %04h:%011h status %0d ppn %010h matches no version up to %0d", context_id, vpn, status, ppn, newest));
    end
    else begin
      check(found >= oldest, "shootdown_respected",
            $sformatf("page %04h:%011h left with version %0d, but versions below %0d were shot down and acknowledged", context_id, vpn, found, oldest));
      pass("translated_mapping");
    end
  endfunction

  function automatic void deliver(int port, logic [127:0] word);
    logic [53:0] tag;
    request_t request;
    logic [61:0] key;
    logic [1:0] status;
    tag = word[REQ_TAG_LSB +: 54];
    if (trace) begin
      $display("TRACE %0.3f ns cycle %0d port %0d delivered %032h", $realtime / 1ns, cycle, port, word);
    end

    if (!outstanding.exists(tag)) begin
      if (lost.exists(tag)) begin
        check(core_reset_cycles != 0 && core_reset_cycles <= CORE_RESET_GRACE, "no_translation_from_before_reset",
              $sformatf("port %0d delivered tag %014h accepted before the core reset", port, tag));
        lost.delete(tag);
        lost_delivered++;
        return;
      end
      fail("no_duplicate_translation", $sformatf("port %0d delivered unknown or repeated tag %014h", port, tag));
      return;
    end
    request = outstanding[tag];
    outstanding.delete(tag);
    if (watched.exists(tag)) begin
      watched[tag] = word;
    end
    delivered[port]++;
    delivered_total++;
    status = word[XL_STATUS_LSB +: 2];
    status_count[status]++;

    check(request.port == port, "translated_port", $sformatf("tag %014h from port %0d left on port %0d", tag, request.port, port));
    check(word[11:0] == request.word[11:0] && word[127:57] == request.word[127:57] && word[56:54] == 3'b000,
          "translated_fields", $sformatf("port %0d word %032h for request %032h", port, word, request.word));

    key = order_key(request.port, request.word);
    if (order.exists(key)) begin
      logic [53:0] line[$];
      line = order[key];
      check(line[0] == tag, "page_order", $sformatf("port %0d tag %014h left ahead of tag %014h of the same page", port, tag, line[0]));
      foreach (line[i]) begin
        if (line[i] == tag) begin
          line.delete(i);
          break;
        end
      end
      if (line.size() == 0) begin
        order.delete(key);
      end
      else begin
        order[key] = line;
      end
    end

    judge_mapping(request.word, word);

    if (reference.exists(tag)) begin
      check(word == reference[tag], "python_reference", $sformatf("port %0d word %032h, reference model %032h", port, word, reference[tag]));
      reference.delete(tag);
    end

    if (measure_latency) begin
      int unsigned latency;
      latency = 32'(present_cycle[port] - 1 - request.accept_cycle);
      latency_samples++;
      if (latency > max_latency) begin
        max_latency = latency;
      end
    end
  endfunction

  // requests in flight at a core reset are gone
  function automatic void drop_outstanding();
    foreach (outstanding[tag]) begin
      lost[tag] = 1'b1;
    end
    outstanding.delete();
    order.delete();
    reference.delete();
  endfunction

  function automatic void report_outstanding(string name);
    int shown;
    shown = 0;
    foreach (outstanding[tag]) begin
      if (shown < 8) begin
        fail(name, $sformatf("port %0d request %032h accepted in cycle %0d never left", outstanding[tag].port, outstanding[tag].word, outstanding[tag].accept_cycle));
      end
      shown++;
    end
  endfunction

  always @(posedge clk) begin
    logic [127:0] xlate_data[2];
    logic xlate_valid[2];
    logic xlate_ready[2];
    cycle++;
    xlate_valid[0] = xlate0_valid;
    xlate_valid[1] = xlate1_valid;
    xlate_ready[0] = xlate0_ready;
    xlate_ready[1] = xlate1_ready;
    xlate_data[0] = xlate0_data;
    xlate_data[1] = xlate1_data;

    if (!rst_core_n) begin
      if (core_reset_cycles == 0 && judging) begin
        drop_outstanding();
      end
      core_reset_cycles++;
      since_core_reset = 0;
      accepted_since_reset = 1'b0;
      core_reset_seen = 1'b1;
    end
    else begin
      if (core_reset_seen && since_core_reset < SWEEP_LIMIT + 1) begin
        since_core_reset++;
      end
      if (core_reset_cycles != 0 && since_core_reset > CORE_RESET_GRACE) begin
        core_reset_cycles = 0;
      end
    end

    if (rst_core_n && rst_fab_n && !judging && core_reset_seen) begin
      judging = 1'b1;
    end

    if (judging) begin
      if (!rst_core_n && core_reset_cycles > CORE_RESET_GRACE) begin
        check(!req0_ready && !req1_ready, "ports_idle_in_core_reset", "request port ready in core reset");
        check(!xlate0_valid && !xlate1_valid, "ports_idle_in_core_reset", "translated port valid in core reset");
      end
      if (rst_core_n) begin
        check(!$isunknown({req0_ready, req1_ready, xlate0_valid, xlate1_valid}), "outputs_known", "unknown port control after reset");
      end
      if (rst_core_n && since_core_reset == SWEEP_LIMIT && !accepted_since_reset && (req0_valid || req1_valid)) begin
        fail("ports_ready_after_sweep", $sformatf("no request taken %0d cycles after the core reset", SWEEP_LIMIT));
      end

      // a request taken while the reset reaches the ports is lost with the others
      if (req0_valid && req0_ready) begin
        if (rst_core_n) begin
          accept(0, req0_data);
        end
        else begin
          lost[req0_data[REQ_TAG_LSB +: 54]] = 1'b1;
        end
      end
      if (req1_valid && req1_ready) begin
        if (rst_core_n) begin
          accept(1, req1_data);
        end
        else begin
          lost[req1_data[REQ_TAG_LSB +: 54]] = 1'b1;
        end
      end

      for (int p = 0; p < 2; p++) begin
        if (xlate_valid[p] && !presenting[p]) begin
          present_cycle[p] = cycle;
        end
        presenting[p] = xlate_valid[p] && !xlate_ready[p];
        if (xlate_valid[p] && xlate_ready[p]) begin
          if (gap_window && 32'(cycle - last_delivery_cycle[p]) > longest_gap[p]) begin
            longest_gap[p] = 32'(cycle - last_delivery_cycle[p]);
          end
          last_delivery_cycle[p] = cycle;
          deliver(p, xlate_data[p]);
        end
      end
    end
  end

endmodule
