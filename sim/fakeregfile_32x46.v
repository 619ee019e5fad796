module fakeregfile_32x46 (
  output reg [45:0] rdata_out,
  input      [4:0]  raddr_in,
  input             ren_in,
  input      [45:0] wdata_in,
  input      [4:0]  waddr_in,
  input             wen_in,
  input      [45:0] wmask_in,
  input             rclk,
  input             wclk
);

  reg [45:0] mem [0:31];
  integer i;

  // Parity faults for the testbench, enabled by +tx_parity_context=HH. The upper third of the
  // transmit FIFO's word stores every MISS whose context has HH as its top byte with one
  // parity bit flipped or a pad bit set, so the fabric still receives the word as sent.
  reg         faults;
  reg  [7:0]  fault_context;
  reg  [2047:0] path;
  wire [45:0] fault;

  function path_has(input [63:0] name, input integer bytes);
    integer position;
    reg [63:0] mask;
    begin
      mask = ~64'd0 >> (64 - 8 * bytes);
      path_has = 1'b0;
      for (position = 0; position + bytes <= 256; position = position + 1)
        if (((path >> (8 * position)) & mask) == name)
          path_has = 1'b1;
    end
  endfunction

  initial begin
    fault_context = 8'h00;
    $sformat(path, "%m");
    faults = $value$plusargs("tx_parity_context=%h", fault_context) && path_has("u_fab_tx", 8) && path_has("u_ram2", 6);
  end

  // opcode, entry, top context byte and parity of the word at 35:32, 31:26, 13:6 and 43:36
  assign fault = !(faults && wdata_in[35:32] == 4'h1 && wdata_in[13:6] == fault_context) ? 46'd0 :
                 wdata_in[29:28] == 2'b11 ? 46'd1 << (44 + wdata_in[26]) : 46'd1 << (36 + wdata_in[28:26]);

  // an unknown write enable or write address spoils the whole array, as in the kit's model
  always @(posedge wclk) begin
    if ((^wen_in) === 1'bx || (^waddr_in) === 1'bx) begin
      for (i = 0; i < 32; i = i + 1)
        mem[i] <= {46{1'bx}};
    end else if (wen_in) begin
      mem[waddr_in] <= ((wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in)) ^ fault;
    end
  end

  always @(posedge rclk) begin
    if ((^ren_in) === 1'bx)
      rdata_out <= {46{1'bx}};
    else if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
