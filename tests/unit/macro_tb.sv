`timescale 1ps/1ps

module macro_tb;

  logic         clk = 1'b0;
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;
  logic [127:0] rdata;
  logic         ce32;
  logic         we32;
  logic [7:0]   addr32;
  logic [31:0]  wdata32;
  logic [31:0]  rdata32;
  logic         wen;
  logic [4:0]   waddr;
  logic [45:0]  wdata46;
  logic         ren;
  logic [4:0]   raddr;
  logic [45:0]  rdata46;
  int           errors = 0;
  logic         unknown = 1'bx;
  logic         four_state;

  always #320 clk = ~clk;

  rtu_sram_256x128 u_sram128 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  rtu_sram_256x32 u_sram32 (
    .clk   (clk),
    .ce    (ce32),
    .we    (we32),
    .addr  (addr32),
    .wdata (wdata32),
    .rdata (rdata32)
  );

  rtu_regfile_32x46 u_regfile (
    .wclk  (clk),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wdata46),
    .rclk  (clk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata46)
  );

  task automatic check(input string what, input logic [127:0] seen, input logic [127:0] expected);
    if (seen !== expected) begin
      errors++;
      $display("FAIL %s: seen %h, expected %h", what, seen, expected);
    end
  endtask

  task automatic access128(input logic enable, input logic write, input logic [7:0] address, input logic [127:0] data);
    ce = enable;
    we = write;
    addr = address;
    wdata = data;
    @(posedge clk);
    #1;
  endtask

  initial begin
    four_state = (unknown === 1'bx);
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    ce32 = 1'b0;
    we32 = 1'b0;
    addr32 = '0;
    wdata32 = '0;
    wen = 1'b0;
    waddr = '0;
    wdata46 = '0;
    ren = 1'b0;
    raddr = '0;
    @(posedge clk);
    #1;

    // 256x128: a write replaces the word
    access128(1'b1, 1'b1, 8'd7, {4{32'hF0F0_F0F0}});
    access128(1'b1, 1'b1, 8'd7, {4{32'h0F0F_0000}});
    access128(1'b1, 1'b0, 8'd7, '0);
    check("256x128 replace", rdata, {4{32'h0F0F_0000}});

    // read on a write cycle returns the old word
    access128(1'b1, 1'b1, 8'd7, {4{32'h1234_5678}});
    check("256x128 read during write", rdata, {4{32'h0F0F_0000}});

    // output holds while ce is low
    access128(1'b0, 1'b0, 8'd9, '0);
    access128(1'b0, 1'b1, 8'd7, '1);
    check("256x128 hold", rdata, {4{32'h0F0F_0000}});
    access128(1'b1, 1'b0, 8'd7, '0);
    check("256x128 write with ce low ignored", rdata, {4{32'h1234_5678}});

    // an unknown address with ce high spoils the array, checked only where X exists
    access128(1'b1, 1'b0, 8'bxxxx_0000, '0);
    access128(1'b1, 1'b0, 8'd7, '0);
    if (four_state && rdata !== {128{1'bx}}) begin
      errors++;
      $display("FAIL 256x128 unknown address left the array readable: %h", rdata);
    end

    // 256x32
    ce32 = 1'b1;
    we32 = 1'b1;
    addr32 = 8'd200;
    wdata32 = 32'hFFFF_0000;
    @(posedge clk);
    #1;
    wdata32 = 32'h0000_00A5;
    @(posedge clk);
    #1;
    check("256x32 read during write", {96'd0, rdata32}, {96'd0, 32'hFFFF_0000});
    we32 = 1'b0;
    @(posedge clk);
    #1;
    check("256x32 replace", {96'd0, rdata32}, {96'd0, 32'h0000_00A5});
    ce32 = 1'b0;
    addr32 = 8'd1;
    @(posedge clk);
    #1;
    check("256x32 hold", {96'd0, rdata32}, {96'd0, 32'h0000_00A5});

    // 32x46
    wen = 1'b1;
    waddr = 5'd31;
    wdata46 = {46{1'b1}};
    @(posedge clk);
    #1;
    wdata46 = 46'h0_0000_0001;
    @(posedge clk);
    #1;
    wen = 1'b0;
    ren = 1'b1;
    raddr = 5'd31;
    @(posedge clk);
    #1;
    check("32x46 replace", {82'd0, rdata46}, {82'd0, 46'h0_0000_0001});
    ren = 1'b0;
    raddr = 5'd0;
    wen = 1'b1;
    waddr = 5'd31;
    wdata46 = 46'h1_2345_6789;
    @(posedge clk);
    #1;
    wen = 1'b0;
    check("32x46 hold", {82'd0, rdata46}, {82'd0, 46'h0_0000_0001});
    ren = 1'b1;
    raddr = 5'd31;
    @(posedge clk);
    #1;
    check("32x46 second write", {82'd0, rdata46}, {82'd0, 46'h1_2345_6789});

    if (errors == 0)
      $display("PASS macro_tb");
    else
      $display("FAIL macro_tb: %0d errors", errors);
    $finish;
  end

endmodule
