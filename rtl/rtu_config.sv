module rtu_config
  import rtu_pkg::*;
#(
  parameter int MT_ENTRIES = 48
)
(
  input  logic        test_mode,
  input  logic        fab_clk,
  input  logic        fab_reset,
  input  logic        fab_link_reset,
  input  logic        core_busy_fab,
  input  logic        tx_parity_word,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        core_link_hold,
  input  logic        joined,
  input  logic [7:0]  epoch,
  input  logic [6:0]  mt_occupancy,
  input  logic        sweep_active,
  input  logic [1:0]  count_hit,
  input  logic [1:0]  count_miss,
  input  logic [1:0]  count_merge,
  input  logic        count_fill,
  input  logic        count_nack,
  input  logic        count_timeout,
  input  logic [1:0]  count_error,
  input  logic        count_drop,
  input  logic        count_shootdown,
  output logic [15:0] node_id,
  output logic [19:0] timeout_limit,
  output logic [3:0]  retry_limit,
  output logic [7:0]  backoff_cycles
);

  localparam int COUNTERS = 9;
  localparam logic [19:0] TIMEOUT_DEFAULT = 20'd4096;
  localparam logic [3:0] RETRY_DEFAULT = 4'd4;
  localparam logic [7:0] BACKOFF_DEFAULT = 8'd32;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_DECODE,
    BUS_REQUEST,
    BUS_ERROR
  } bus_state_t;

  bus_state_t  state_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [11:0] address_q;
  logic        write_q;
  logic [2:0]  size_q;
  logic [19:0] wdata_q;
  logic        request_q;
  logic        ack_synced;
  logic        core_busy_q;
  logic [1:0]  fab_reset_age;
  logic        address_phase;
  logic        read_only;
  logic        legal;

  logic        request_synced;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        execute;
  logic [3:0]  register_index;
  logic [31:0] read_value;
  logic [15:0] node_id_q;
  logic [19:0] timeout_q;
  logic [3:0]  retry_q;
  logic [7:0]  backoff_q;
  logic [31:0] counter_q [COUNTERS];
  logic [1:0]  increment [COUNTERS];

  logic [2:0]  tx_parity_gray_q;
  logic [2:0]  tx_parity_gray_synced;
  logic [2:0]  tx_parity_arrived;
  logic [2:0]  tx_parity_seen_q;
  logic [2:0]  tx_parity_delta;
  logic [2:0]  tx_parity_delta_q;
  logic [31:0] tx_parity_count_q;
  logic [4:0]  tx_parity_low;
  logic [6:0]  tx_parity_ones_q;
  logic [31:0] tx_parity_sum;

  function automatic logic [2:0] gray_of(input logic [2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [2:0] binary_of(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  // the count's bits from 4 up in blocks of four: block k holds bits 4k + 4 to 4k + 7
  function automatic logic [6:0] blocks_all_one(input logic [31:0] count);
    logic [6:0] ones;
    for (int block = 0; block < 7; block++)
      ones[block] = &count[4*block + 4 +: 4];
    return ones;
  endfunction

  // the blocks wholly below a bit, and the bits of its own block below it
  function automatic logic [6:0] blocks_below(input int bit_index);
    logic [6:0] blocks;
    for (int block = 0; block < 7; block++)
      blocks[block] = 4*block + 8 <= bit_index;
    return blocks;
  endfunction

  function automatic logic [31:0] block_bits_below(input int bit_index);
    return ((32'd1 << bit_index) - 32'd1) & ~((32'd1 << (4 + 4*((bit_index - 4) / 4))) - 32'd1);
  endfunction

  // bus side
  assign address_phase = hsel & htrans[1] & hready;
  // ID, STATUS and CAPABILITY refuse a write with ERROR, as an unmapped address does
  assign read_only = address_q == REG_ID || address_q == REG_STATUS || address_q == REG_CAPABILITY;
  assign legal = (size_q == 3'b010) && (address_q[1:0] == 2'b00) && (address_q <= REG_TX_PARITY_COUNT)
                 && !(write_q && read_only);

  always_ff @(posedge fab_clk) begin
    if (address_phase & hreadyout_q) begin
      address_q <= haddr;
      write_q <= hwrite;
      size_q <= hsize;
    end
  end

  // write data is valid from the first data-phase cycle and held through the wait states,
  // and no register has a bit above 19
  always_ff @(posedge fab_clk) begin
    if (state_q == BUS_DECODE)
      wdata_q <= hwdata[19:0];
  end

  // the core side busy as seen one cycle earlier
  always_ff @(posedge fab_clk) begin
    core_busy_q <= core_busy_fab;
  end

  // A request is raised only after the last acknowledge has fallen, and never in a fabric
  // reset. Once raised it stays until its acknowledge returns, in a fabric reset too, so
  // the core side never carries out a request whose address has moved on. It is dropped
  // without one only when the core side has been seen busy for two cycles. The core then
  // carries out nothing until long after the drop has crossed, and an acknowledge given
  // in the core cycle in which it became busy has arrived by the second.
  always_ff @(posedge fab_clk) begin
    if (core_busy_fab && core_busy_q)
      request_q <= 1'b0;
    else if (request_q && ack_synced)
      request_q <= 1'b0;
    else if (state_q == BUS_REQUEST && !ack_synced && !core_busy_fab && !fab_reset)
      request_q <= 1'b1;
  end

  // cycles of the fabric reset, counted to two
  always_ff @(posedge fab_clk) begin
    if (!fab_reset)
      fab_reset_age <= '0;
    else
      fab_reset_age <= {fab_reset_age[0], 1'b1};
  end

  // The synchronized reset ends two cycles after the pin, so a transfer that starts in
  // those cycles is seen and refused with ERROR rather than left unanswered. A transfer
  // whose request is out when the reset arrives gets the answer of the core side.
  // From the third cycle of the reset a cut transfer has started its ERROR, so the state
  // is set without reading it, which also clears an unknown state at power-up.
  always_ff @(posedge fab_clk) begin
    if (fab_reset && !request_q) begin
      hrdata_q <= '0;
      if (fab_reset_age[1] && !address_phase) begin
        state_q <= BUS_IDLE;
        hreadyout_q <= 1'b1;
        hresp_q <= state_q == BUS_ERROR && !hreadyout_q;
      end else if (state_q == BUS_ERROR && !hreadyout_q) begin
        state_q <= BUS_IDLE;
        hreadyout_q <= 1'b1;
      end else if (address_phase || state_q == BUS_DECODE || state_q == BUS_REQUEST) begin
        state_q <= BUS_ERROR;
        hreadyout_q <= 1'b0;
        hresp_q <= 1'b1;
      end else begin
        state_q <= BUS_IDLE;
        hreadyout_q <= 1'b1;
        hresp_q <= 1'b0;
      end
    end else begin
      case (state_q)
        BUS_IDLE: begin
          hresp_q <= 1'b0;
          hrdata_q <= '0;
          if (address_phase) begin
            state_q <= BUS_DECODE;
            hreadyout_q <= 1'b0;
          end else begin
            hreadyout_q <= 1'b1;
          end
        end
        BUS_DECODE: begin
          if (!legal || core_busy_fab) begin
            state_q <= BUS_ERROR;
            hresp_q <= 1'b1;
          end else begin
            state_q <= BUS_REQUEST;
          end
        end
        BUS_REQUEST: begin
          if (request_q && ack_synced) begin
            state_q <= BUS_IDLE;
            hreadyout_q <= 1'b1;
            hrdata_q <= write_q ? 32'd0 : rdata_q;
          end else if (core_busy_fab && (core_busy_q || !request_q)) begin
            state_q <= BUS_ERROR;
            hresp_q <= 1'b1;
          end
        end
        default: begin
          state_q <= BUS_IDLE;
          hreadyout_q <= 1'b1;
        end
      endcase
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign hrdata = hrdata_q;

  // crossings
  rtu_sync u_request_sync (
    .clk (core_clk),
    .d   (request_q),
    .q   (request_synced)
  );

  rtu_sync u_ack_sync (
    .clk (fab_clk),
    .d   (ack_q),
    .q   (ack_synced)
  );

  // core side
  // address_q, write_q and wdata_q are stable while the request is high, and rdata_q
  // while the acknowledge is high, so they cross without synchronizers.
  // Only a core reset clears the acknowledge. A hold for the fabric reset handshake keeps
  // it until the request falls, because the fabric side waits for it.
  assign execute = request_synced & ~ack_q & ~core_link_hold;
  assign register_index = address_q[5:2];

  always_ff @(posedge core_clk) begin
    if (core_reset)
      ack_q <= 1'b0;
    else if (execute)
      ack_q <= 1'b1;
    else if (!request_synced)
      ack_q <= 1'b0;
  end

  // read
  always_comb begin
    read_value = '0;
    case (address_q)
      REG_ID: read_value = ID_VALUE;
      REG_CONTROL: read_value[15:0] = node_id_q;
      REG_TIMEOUT: read_value[19:0] = timeout_q;
      REG_RETRY: read_value = {16'd0, backoff_q, 4'd0, retry_q};
      REG_STATUS: read_value = {8'd0, sweep_active, mt_occupancy, epoch, 7'd0, joined};
      REG_CAPABILITY: read_value[6:0] = 7'(MT_ENTRIES);
      REG_TX_PARITY_COUNT: read_value = tx_parity_count_q;
      default: begin
        if (register_index >= 4'd5 && register_index <= 4'd13)
          read_value = counter_q[register_index - 4'd5];
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (execute)
      rdata_q <= read_value;
  end

  // settings
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      node_id_q <= '0;
      timeout_q <= TIMEOUT_DEFAULT;
      retry_q <= RETRY_DEFAULT;
      backoff_q <= BACKOFF_DEFAULT;
    end else if (execute && write_q) begin
      case (address_q)
        REG_CONTROL: node_id_q <= wdata_q[15:0];
        REG_TIMEOUT: timeout_q <= wdata_q[19:0];
        REG_RETRY: begin
          retry_q <= wdata_q[3:0];
          backoff_q <= wdata_q[15:8];
        end
        default: ;
      endcase
    end
  end

  assign node_id = node_id_q;
  assign timeout_limit = timeout_q;
  assign retry_limit = retry_q;
  assign backoff_cycles = backoff_q;

  // event counters
  assign increment[0] = count_hit;
  assign increment[1] = count_miss;
  assign increment[2] = count_merge;
  assign increment[3] = {1'b0, count_fill};
  assign increment[4] = {1'b0, count_nack};
  assign increment[5] = {1'b0, count_timeout};
  assign increment[6] = count_error;
  assign increment[7] = {1'b0, count_drop};
  assign increment[8] = {1'b0, count_shootdown};

  // a write clears the counter but keeps the events of its own cycle
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge core_clk) begin
      if (core_reset)
        counter_q[index] <= '0;
      else if (execute && write_q && register_index == 4'(index + 5))
        counter_q[index] <= 32'(increment[index]);
      else if (increment[index] != '0)
        counter_q[index] <= counter_q[index] + 32'(increment[index]);
    end
  end

  // transmit parity failures
  // The fabric side counts them in Gray code. Its count returns to zero only on the link
  // reset, which comes while the core side holds, and the core side takes no events while
  // it holds, so the jump to zero is never counted.
  always_ff @(posedge fab_clk) begin
    if (fab_link_reset)
      tx_parity_gray_q <= '0;
    else if (tx_parity_word)
      tx_parity_gray_q <= gray_of(binary_of(tx_parity_gray_q) + 3'd1);
  end

  rtu_sync #(.WIDTH(3)) u_tx_parity_sync (
    .clk (core_clk),
    .d   (tx_parity_gray_q),
    .q   (tx_parity_gray_synced)
  );

  assign tx_parity_arrived = binary_of(tx_parity_gray_synced);
  assign tx_parity_delta = core_link_hold ? 3'd0 : tx_parity_arrived - tx_parity_seen_q;

  // the new events are registered before the add, so that the subtract and the add take a cycle each
  always_ff @(posedge core_clk) begin
    tx_parity_seen_q <= tx_parity_arrived;
    tx_parity_delta_q <= tx_parity_delta;
  end

  // The count plus at most seven events. The low four bits take the add; a bit above flips
  // when the low add carries out and every bit between is one. Whether whole blocks of four
  // are all one is registered (tx_parity_ones_q), so that the long carry is ready when the low
  // add ends; a 21-level ripple add of the same function missed the clk_core cycle at SS.
  // The registered blocks lag the count by a cycle, which never matters: bits 4 and up change
  // only on a carry, a write or a reset, each of which leaves the low bits at 7 or less (at
  // most 15 + 7 - 16 after a carry, the events of the cycle after a write, 0 after a reset),
  // and a carry needs the low bits at 9 or more, so none comes in the next cycle. The
  // transmit parity unit test checks this at every carry.
  assign tx_parity_low = {1'b0, tx_parity_count_q[3:0]} + {2'b00, tx_parity_delta_q};

  always_ff @(posedge core_clk) begin
    tx_parity_ones_q <= blocks_all_one(tx_parity_count_q);
  end

  always_comb begin
    tx_parity_sum[3:0] = tx_parity_low[3:0];
    for (int bit_index = 4; bit_index < 32; bit_index++)
      tx_parity_sum[bit_index] = tx_parity_count_q[bit_index]
        ^ (tx_parity_low[4] & (&(tx_parity_ones_q | ~blocks_below(bit_index)))
           & (&(tx_parity_count_q | ~block_bits_below(bit_index))));
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      tx_parity_count_q <= '0;
    else if (execute && write_q && address_q == REG_TX_PARITY_COUNT)
      tx_parity_count_q <= 32'(tx_parity_delta_q);
    else if (tx_parity_delta_q != '0)
      tx_parity_count_q <= tx_parity_sum;
  end

endmodule
