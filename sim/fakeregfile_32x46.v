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

  // an unknown write enable or write address spoils the whole array, as in the kit's model
  always @(posedge wclk) begin
    if ((^wen_in) === 1'bx || (^waddr_in) === 1'bx) begin
      for (i = 0; i < 32; i = i + 1)
        mem[i] <= {46{1'bx}};
    end else if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  always @(posedge rclk) begin
    if ((^ren_in) === 1'bx)
      rdata_out <= {46{1'bx}};
    else if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
