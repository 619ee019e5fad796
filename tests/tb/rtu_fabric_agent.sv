module rtu_fabric_agent (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic         tx_valid,
  output logic         tx_ready,
  input  logic [127:0] tx_data,
  output logic         rx_valid,
  input  logic         rx_ready,
  output logic [127:0] rx_data
);

  import rtu_pkg::*;
  import bench_pkg::*;

  typedef enum int {
    ANSWER_FILL,
    ANSWER_NACK,
    ANSWER_STALE,
    ANSWER_OLD_TAG,
    ANSWER_LATE,
    ANSWER_JOIN_ACK
  } answer_kind_t;

  typedef struct {
    realtime due;
    answer_kind_t kind;
    logic [5:0] entry;
    logic [3:0] attempt;
    logic [15:0] context_id;
    logic [44:0] vpn;
  } answer_t;

  typedef struct {
    logic [127:0] word;
    int shootdown_index;
  } outgoing_t;

  typedef enum int {
    JOIN_AWAITED,
    JOIN_ACK_QUEUED,
    JOINED
  } join_state_t;

  // settings
  realtime round_trip = 200ns;
  realtime late_delay = 0ns;
  realtime core_period = 0.64ns;
  realtime reset_grace = 15ns;
  int unsigned nack_percent = 0;
  int unsigned stale_percent = 0;
  int unsigned old_tag_percent = 0;
  int unsigned late_percent = 0;
  int unsigned failure_budget = 2;
  int unsigned tx_ready_percent = 100;
  bit tx_hold = 1'b0;
  int unsigned tx_grant = 0;
  int unsigned rx_valid_percent = 100;
  bit rx_hold = 1'b0;
  bit poison_before_join_ack = 1'b0;
  bit hold_answers = 1'b0;
  logic [15:0] node_id = '0;
  logic [15:0] node_id_before = '0;
  realtime node_change_time = -1ns;
  int unsigned backoff_cycles = 32;
  int unsigned timeout_cycles = 4096;
  int unsigned entries_limit = 64;
  bit hold_join_ack = 1'b0;
  int unsigned shootdown_spacing = 0;

  // agent state
  logic [7:0] epoch = 8'h40;
  logic [7:0] next_id = 8'h10;
  join_state_t join_state = JOIN_AWAITED;
  bit started = 1'b0;
  bit reset_seen = 1'b1;
  bit join_first = 1'b1;
  logic [7:0] join_number = 8'd0;
  int unsigned dropped_before_join = 0;
  realtime reset_time = 0ns;
  answer_t scheduled[$];
  outgoing_t send_queue[$];
  bit presenting = 1'b0;
  outgoing_t current;
  int unsigned rx_idle_cycles = 0;

  bit trace = 1'b0;

  // what the block did
  int unsigned misses = 0;
  int unsigned joins = 0;
  int unsigned acks = 0;
  int unsigned duplicate_acks = 0;
  int unsigned fills_sent = 0;
  int unsigned nacks_sent = 0;
  int unsigned words_taken = 0;
  int unsigned current_fills = 0;
  logic [7:0] block_epoch = 8'h00;
  bit parity_faults = 1'b0;
  logic [7:0] parity_context = '0;
  realtime parity_times[$];
  realtime join_time = 0ns;
  int unsigned shootdowns_taken = 0;
  realtime last_shootdown_taken = -1ns;
  realtime shootdown_taken_time[int];
  realtime shootdown_ack_latency[int];
  int unsigned miss_count[logic [60:0]];
  logic [15:0] attempt_tags[logic [60:0]];
  int unsigned failures[logic [60:0]];
  logic [5:0] page_entry[logic [60:0]];

  bit entry_valid[64];
  logic [60:0] entry_key[64];
  logic [3:0] entry_attempt[64];
  realtime entry_miss_time[64];
  bit entry_answered[64];
  bit entry_nacked[64];
  realtime entry_nack_time[64];
  bit tag_known[64];
  logic [3:0] tag_last[64];

  typedef struct {
    realtime time_taken;
    logic [5:0] entry;
    logic [3:0] attempt;
    logic [60:0] key;
  } miss_record_t;

  miss_record_t miss_log[$];

  initial begin
    tx_ready = 1'b1;
    rx_valid = 1'b0;
    rx_data = '0;
    current.word = '0;
    current.shootdown_index = -1;
    foreach (entry_valid[i]) begin
      entry_valid[i] = 1'b0;
      entry_answered[i] = 1'b0;
      entry_nacked[i] = 1'b0;
      tag_known[i] = 1'b0;
    end
  end

  function automatic bit in_reset();
    return !rst_core_n || !rst_fab_n;
  endfunction

  function automatic bit past_grace();
    return $realtime - reset_time > reset_grace;
  endfunction

  // a message already on its way when the node id changed may carry the old one
  function automatic bit node_matches(logic [15:0] node);
    return node == node_id || (node == node_id_before && $realtime - node_change_time < 200ns);
  endfunction

  function automatic void change_node(logic [15:0] node);
    node_id_before = node_id;
    node_id = node;
    node_change_time = $realtime;
  endfunction

  // parity faults taken at or before a time
  function automatic int unsigned parity_words_by(realtime limit);
    int unsigned count;
    count = 0;
    foreach (parity_times[i]) begin
      if (parity_times[i] <= limit) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int unsigned pending_answers();
    return scheduled.size() + send_queue.size() + (presenting ? 1 : 0);
  endfunction

  // messages from the test

  function automatic void send_word(logic [127:0] word);
    outgoing_t item;
    item.word = word;
    item.shootdown_index = -1;
    send_queue.push_back(item);
  endfunction

  function automatic int shootdown(logic [1:0] scope, logic [15:0] context_id, logic [44:0] vpn);
    shootdown_record_t record;
    outgoing_t item;
    epoch = epoch + 8'd1;
    record.id = next_id;
    record.epoch = epoch;
    record.scope = scope;
    record.context_id = scope >= SCOPE_ALL ? 16'h0 : context_id;
    record.vpn = scope == SCOPE_PAGE ? vpn : 45'h0;
    record.acked = 1'b0;
    record.by_join = 1'b0;
    record.sent_time = $realtime;
    record.ack_time = 0ns;
    shootdowns.push_back(record);
    next_id = next_id + 8'd1;
    item.word = shootdown_word(record.id, scope, record.epoch, record.context_id, record.vpn);
    item.shootdown_index = shootdowns.size() - 1;
    send_queue.push_back(item);
    return shootdowns.size() - 1;
  endfunction

  // the word keeps the page for every scope, and the block must ignore what its scope does not use
  function automatic int shootdown_naming(logic [1:0] scope, logic [15:0] context_id, logic [44:0] vpn);
    int index;
    outgoing_t item;
    index = shootdown(scope, context_id, vpn);
    item = send_queue.pop_back();
    item.word[MSG_CONTEXT_LSB +: 16] = context_id;
    item.word[MSG_VPN_LSB +: 45] = vpn;
    send_queue.push_back(item);
    return index;
  endfunction

  // answers

  function automatic void schedule(answer_kind_t kind, realtime delay, logic [5:0] entry, logic [3:0] attempt, logic [15:0] context_id, logic [44:0] vpn);
    answer_t answer;
    answer.due = $realtime + delay;
    answer.kind = kind;
    answer.entry = entry;
    answer.attempt = attempt;
    answer.context_id = context_id;
    answer.vpn = vpn;
    scheduled.push_back(answer);
  endfunction

  // the page table is read when the answer is sent, so an answer after a shootdown carries the new version
  function automatic void release_answer(answer_t answer);
    int unsigned version;
    logic [1:0] status;
    logic [39:0] ppn;
    logic [1:0] perm;
    version = version_now(answer.context_id, answer.vpn);
    case (answer.kind)
      ANSWER_JOIN_ACK: send_word(join_ack_word(join_number, epoch));
      ANSWER_NACK: begin
        send_word(nack_word(answer.entry, answer.attempt, epoch));
        nacks_sent++;
      end
      ANSWER_STALE: send_word(fill_word(answer.entry, answer.attempt, epoch ^ 8'h80, 2'b00, POISON_PPN, 2'b11));
      ANSWER_OLD_TAG: send_word(fill_word(answer.entry, answer.attempt - 4'd1, epoch, 2'b00, POISON_PPN, 2'b11));
      default: begin
        // the block takes status 2 and 3 as a fault too
        if (page_class(answer.context_id) == CLASS_FAULT) begin
          status = 2'($urandom_range(3, 1));
          ppn = '0;
          perm = 2'b00;
        end
        else begin
          status = 2'b00;
          ppn = page_ppn(answer.context_id, answer.vpn, version);
          perm = page_perm(answer.context_id, answer.vpn, version);
        end
        send_word(fill_word(answer.entry, answer.attempt, epoch, status, ppn, perm));
        fills_sent++;
      end
    endcase
  endfunction

  function automatic void release_due(bit everything);
    answer_t keep[$];
    foreach (scheduled[i]) begin
      if (everything || scheduled[i].due <= $realtime) begin
        release_answer(scheduled[i]);
      end
      else begin
        keep.push_back(scheduled[i]);
      end
    end
    scheduled = keep;
  endfunction

  function automatic void answer_miss(logic [5:0] entry, logic [3:0] attempt, logic [15:0] context_id, logic [44:0] vpn);
    logic [60:0] key;
    key = page_key(context_id, vpn);
    if (!failures.exists(key)) begin
      failures[key] = 0;
    end

    case (page_class(context_id))
      CLASS_SILENT: return;
      CLASS_NACK: begin
        schedule(ANSWER_NACK, round_trip, entry, attempt, context_id, vpn);
        entry_answered[entry] = 1'b1;
        return;
      end
      CLASS_FAULT: begin
        schedule(ANSWER_FILL, round_trip, entry, attempt, context_id, vpn);
        entry_answered[entry] = 1'b1;
        return;
      end
      default: ;
    endcase

    if (failures[key] < failure_budget) begin
      if (failures[key] == 0 && $urandom_range(99) < late_percent) begin
        failures[key]++;
        schedule(ANSWER_LATE, late_delay, entry, attempt, context_id, vpn);
        return;
      end
      if ($urandom_range(99) < nack_percent) begin
        failures[key]++;
        schedule(ANSWER_NACK, round_trip, entry, attempt, context_id, vpn);
        entry_answered[entry] = 1'b1;
        return;
      end
      if ($urandom_range(99) < stale_percent) begin
        failures[key]++;
        schedule(ANSWER_STALE, round_trip, entry, attempt, context_id, vpn);
        entry_answered[entry] = 1'b1;
        return;
      end
    end

    failures[key] = 0;
    if ($urandom_range(99) < old_tag_percent) begin
      schedule(ANSWER_OLD_TAG, round_trip, entry, attempt, context_id, vpn);
    end
    schedule(ANSWER_FILL, hold_answers ? 1s : round_trip, entry, attempt, context_id, vpn);
    entry_answered[entry] = 1'b1;
  endfunction

  // a FILL that answers the latest MISS of its entry with the epoch that the block holds
  function automatic bit fill_is_current(logic [127:0] word);
    logic [5:0] entry;
    entry = word[MSG_ENTRY_LSB +: 6];
    return entry_valid[entry] && entry_attempt[entry] == word[MSG_ATTEMPT_LSB +: 4] && word[MSG_EPOCH_LSB +: 8] == block_epoch;
  endfunction

  // a JOIN_ACK held by hold_join_ack goes out now
  function automatic void release_join_ack();
    hold_join_ack = 1'b0;
    foreach (scheduled[i]) begin
      if (scheduled[i].kind == ANSWER_JOIN_ACK) begin
        scheduled[i].due = $realtime;
      end
    end
  endfunction

  // messages from the block

  function automatic void take_miss(logic [127:0] word);
    logic [5:0] entry;
    logic [3:0] attempt;
    logic [15:0] context_id;
    logic [44:0] vpn;
    logic [60:0] key;
    realtime gap;
    entry = word[MSG_ENTRY_LSB +: 6];
    attempt = word[MSG_ATTEMPT_LSB +: 4];
    context_id = word[MSG_CONTEXT_LSB +: 16];
    vpn = word[MSG_VPN_LSB +: 45];
    key = page_key(context_id, vpn);
    misses++;

    check(word[113:106] == '0 && word[44:16] == '0, "message_format", $sformatf("MISS with nonzero spare bits %032h", word));
    check(node_matches(word[15:0]), "node_id_in_messages", $sformatf("MISS from node %04h, expected %04h", word[15:0], node_id));
    check(join_state == JOINED || !past_grace(), "no_miss_before_join_ack", $sformatf("MISS for entry %0d before JOIN_ACK was taken", entry));
    check({26'd0, entry} < entries_limit, "miss_entry_in_range", $sformatf("MISS for entry %0d of %0d", entry, entries_limit));

    if (entry_valid[entry]) begin
      check(attempt != entry_attempt[entry], "attempt_moves_on", $sformatf("entry %0d sent attempt %0d twice", entry, attempt));
      if (entry_key[entry] == key && entry_nacked[entry] && last_shootdown_taken < entry_miss_time[entry]) begin
        gap = $realtime - entry_nack_time[entry];
        check(gap >= backoff_cycles * core_period, "nack_backoff",
              $sformatf("entry %0d resent %0.1f ns after its NACK, backoff is %0d cycles", entry, gap / 1ns, backoff_cycles));
      end
      else if (entry_key[entry] == key && !entry_answered[entry] && last_shootdown_taken < entry_miss_time[entry]) begin
        gap = $realtime - entry_miss_time[entry];
        check(gap >= (real'(timeout_cycles) - 16.0) * core_period, "timeout_not_early",
              $sformatf("entry %0d resent %0.1f ns after an unanswered MISS, timeout is %0d cycles", entry, gap / 1ns, timeout_cycles));
      end
    end

    // An entry's tag moves on by one for each attempt that ends. It moves on by two when
    // the entry ended its last miss at the retry limit and was then allocated again.
    if (join_state == JOINED && !in_reset()) begin
      if (tag_known[entry]) begin
        check(attempt == tag_last[entry] + 4'd1 || attempt == tag_last[entry] + 4'd2, "attempt_advances",
              $sformatf("entry %0d sent attempt %0d after attempt %0d", entry, attempt, tag_last[entry]));
      end
      tag_known[entry] = 1'b1;
      tag_last[entry] = attempt;
    end

    miss_log.push_back('{$realtime, entry, attempt, key});
    entry_valid[entry] = 1'b1;
    entry_key[entry] = key;
    entry_attempt[entry] = attempt;
    entry_miss_time[entry] = $realtime;
    entry_answered[entry] = 1'b0;
    entry_nacked[entry] = 1'b0;
    page_entry[key] = entry;
    if (miss_count.exists(key)) begin
      miss_count[key] = miss_count[key] + 1;
    end
    else begin
      miss_count[key] = 1;
    end
    if (!attempt_tags.exists(key)) begin
      attempt_tags[key] = '0;
    end
    attempt_tags[key][attempt] = 1'b1;

    answer_miss(entry, attempt, context_id, vpn);
  endfunction

  function automatic void take_ack(logic [127:0] word);
    logic [7:0] id;
    logic [7:0] ack_epoch;
    int found;
    id = word[MSG_SD_ID_LSB +: 8];
    ack_epoch = word[MSG_EPOCH_LSB +: 8];
    acks++;
    check(word[105:16] == '0, "message_format", $sformatf("SHOOTDOWN_ACK with nonzero spare bits %032h", word));
    check(node_matches(word[15:0]), "node_id_in_messages", $sformatf("SHOOTDOWN_ACK from node %04h", word[15:0]));

    found = -1;
    foreach (shootdowns[i]) begin
      if (shootdowns[i].id == id && found < 0) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail("shootdown_ack_known", $sformatf("SHOOTDOWN_ACK for id %02h that was never sent", id));
      return;
    end
    check(shootdowns[found].epoch == ack_epoch, "shootdown_ack_known",
          $sformatf("SHOOTDOWN_ACK id %02h with epoch %02h, sent with %02h", id, ack_epoch, shootdowns[found].epoch));

    if (shootdowns[found].acked) begin
      check(shootdowns[found].by_join, "shootdown_ack_once", $sformatf("second SHOOTDOWN_ACK for id %02h", id));
      duplicate_acks++;
      return;
    end
    for (int i = 0; i < found; i++) begin
      check(shootdowns[i].acked, "shootdown_ack_order", $sformatf("SHOOTDOWN_ACK id %02h ahead of id %02h", id, shootdowns[i].id));
    end
    shootdowns[found].acked = 1'b1;
    shootdowns[found].ack_time = $realtime;
    if (shootdown_taken_time.exists(found)) begin
      shootdown_ack_latency[found] = $realtime - shootdown_taken_time[found];
    end
  endfunction

  function automatic void take_join(logic [127:0] word);
    joins++;
    join_time = $realtime;
    check(word[115:16] == '0, "message_format", $sformatf("JOIN with nonzero spare bits %032h", word));
    check(word[123:116] == join_number + 8'd1, "join_number", $sformatf("JOIN number %0d after %0d", word[123:116], join_number));
    join_number = word[123:116];
    check(node_matches(word[15:0]), "node_id_in_messages", $sformatf("JOIN from node %04h", word[15:0]));
    check(join_state == JOIN_AWAITED, "join_only_after_reset", "JOIN without a reset before it");

    // every shootdown sent so far counts as acknowledged
    foreach (shootdowns[i]) begin
      if (!shootdowns[i].acked) begin
        shootdowns[i].acked = 1'b1;
        shootdowns[i].by_join = 1'b1;
        shootdowns[i].ack_time = $realtime;
      end
    end

    // answers to earlier MISSes go ahead of JOIN_ACK
    release_due(1'b1);
    if (poison_before_join_ack) begin
      for (int entry = 0; entry < 8; entry++) begin
        for (int attempt = 0; attempt < 4; attempt++) begin
          send_word(fill_word(entry[5:0], attempt[3:0], epoch, 2'b00, POISON_PPN, 2'b11));
        end
      end
    end
    schedule(ANSWER_JOIN_ACK, hold_join_ack ? 1s : 20ns, '0, '0, '0, '0);
    join_state = JOIN_ACK_QUEUED;
  endfunction

  always @(posedge clk) begin
    logic [3:0] op;

    // resets restart the block's entries and tags
    if (in_reset() && !reset_seen) begin
      reset_time = $realtime;
      join_state = JOIN_AWAITED;
      join_first = 1'b1;
      dropped_before_join = 0;
      foreach (entry_valid[i]) begin
        entry_valid[i] = 1'b0;
        tag_known[i] = 1'b0;
      end
    end
    reset_seen = in_reset();
    // nothing from the block counts before the first reset has acted
    if (!in_reset()) begin
      started = 1'b1;
    end

    if (in_reset() && past_grace()) begin
      check(!tx_valid, "fabric_idle_in_reset", $sformatf("fab_tx_valid high %0.1f ns into a reset", ($realtime - reset_time) / 1ns));
      check(!rx_ready, "fabric_idle_in_reset", $sformatf("fab_rx_ready high %0.1f ns into a reset", ($realtime - reset_time) / 1ns));
    end

    // words that the macro model stored with a parity fault, taken in or out of a reset
    if (tx_valid && tx_ready && parity_faults && tx_data[MSG_OP_LSB +: 4] == OP_MISS && tx_data[MSG_CONTEXT_LSB + 8 +: 8] == parity_context) begin
      parity_times.push_back($realtime);
    end

    // block to agent
    if (tx_valid && tx_ready && started) begin
      op = tx_data[MSG_OP_LSB +: 4];
      if (trace) begin
        $display("TRACE %0.3f ns fabric from block %032h", $realtime / 1ns, tx_data);
      end
      if (join_first && past_grace()) begin
        check(op == OP_JOIN, "join_first_after_reset", $sformatf("opcode %0h was the first word after a reset", op));
        join_first = op != OP_JOIN;
      end
      case (op)
        OP_MISS: take_miss(tx_data);
        OP_SHOOTDOWN_ACK: take_ack(tx_data);
        OP_JOIN: take_join(tx_data);
        default: fail("message_format", $sformatf("unknown opcode %0h from the block", op));
      endcase
    end

    // agent to block
    if (presenting && rx_ready) begin
      presenting = 1'b0;
      rx_idle_cycles = 0;
      if (trace) begin
        $display("TRACE %0.3f ns fabric to block %032h", $realtime / 1ns, current.word);
      end
      words_taken++;
      if (join_state != JOINED && !in_reset() && (current.word[MSG_OP_LSB +: 4] == OP_FILL || current.word[MSG_OP_LSB +: 4] == OP_NACK)) begin
        dropped_before_join++;
      end
      if (join_state == JOINED && !in_reset() && current.word[MSG_OP_LSB +: 4] == OP_FILL && fill_is_current(current.word)) begin
        current_fills++;
      end
      case (current.word[MSG_OP_LSB +: 4])

        // a JOIN_ACK left over from an earlier JOIN is dropped by the block
        OP_JOIN_ACK: begin
          if (join_state == JOIN_ACK_QUEUED && current.word[MSG_SD_ID_LSB +: 8] == join_number) begin
            join_state = JOINED;
            block_epoch = current.word[MSG_EPOCH_LSB +: 8];
          end
          else if (!in_reset()) begin
            dropped_before_join++;
          end
        end
        OP_NACK: begin
          if (entry_valid[current.word[MSG_ENTRY_LSB +: 6]] && entry_attempt[current.word[MSG_ENTRY_LSB +: 6]] == current.word[MSG_ATTEMPT_LSB +: 4]) begin
            entry_nacked[current.word[MSG_ENTRY_LSB +: 6]] = 1'b1;
            entry_nack_time[current.word[MSG_ENTRY_LSB +: 6]] = $realtime;
          end
        end
        OP_SHOOTDOWN: begin
          shootdowns_taken++;
          block_epoch = current.word[MSG_EPOCH_LSB +: 8];
          last_shootdown_taken = $realtime;
          shootdown_taken_time[current.shootdown_index] = $realtime;
        end
        default: ;
      endcase
    end

    release_due(1'b0);

    // a SHOOTDOWN can be made to follow the word before it by shootdown_spacing idle cycles
    if (!presenting && send_queue.size() != 0 && !rx_hold && $urandom_range(99) < rx_valid_percent
        && (send_queue[0].shootdown_index < 0 || rx_idle_cycles >= shootdown_spacing)) begin
      current = send_queue.pop_front();
      presenting = 1'b1;
    end
    if (!presenting) begin
      rx_idle_cycles++;
    end
    rx_valid <= presenting;
    rx_data <= current.word;

    // a grant takes a word at a chosen edge while the port is otherwise held
    tx_ready <= (!tx_hold && $urandom_range(99) < tx_ready_percent) || tx_grant != 0;
    if (tx_grant != 0) begin
      tx_grant--;
    end
  end

endmodule
