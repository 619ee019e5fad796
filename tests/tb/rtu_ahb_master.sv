module rtu_ahb_master (
  input  logic        clk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import bench_pkg::*;

  localparam int WAIT_LIMIT = 4000;

  bit busy = 1'b0;
  bit requested = 1'b0;
  bit done = 1'b0;
  logic [11:0] address = '0;
  bit write_transfer = 1'b0;
  logic [2:0] size = 3'd2;
  logic [31:0] write_data = '0;
  logic [31:0] read_data = '0;
  bit error = 1'b0;
  int unsigned transfers = 0;
  int unsigned errors = 0;

  // the bus is driven on the falling edge, so the slave samples settled values
  initial begin
    int waited;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    forever begin
      while (!requested) begin
        @(negedge clk);
      end

      // address phase
      hsel = 1'b1;
      haddr = address;
      htrans = 2'b10;
      hwrite = write_transfer;
      hsize = size;
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (!hreadyout && waited < WAIT_LIMIT);
      if (waited >= WAIT_LIMIT) begin
        fail("ahb_response", $sformatf("address phase at 0x%03h never taken", address));
      end

      // data phase
      @(negedge clk);
      hsel = 1'b0;
      htrans = 2'b00;
      hwdata = write_transfer ? write_data : 32'h0;
      error = 1'b0;
      waited = 0;
      forever begin
        @(posedge clk);
        waited++;
        if (hresp && !hreadyout) begin
          @(posedge clk);
          check(hresp && hreadyout, "ahb_error_response", $sformatf("ERROR at 0x%03h not held for its second cycle", address));
          error = 1'b1;
          break;
        end
        if (hreadyout) begin
          check(!hresp, "ahb_error_response", $sformatf("one-cycle ERROR at 0x%03h", address));
          check(waited <= 12, "ahb_wait_states", $sformatf("OKAY at 0x%03h after %0d cycles", address, waited));
          error = hresp;
          break;
        end
        if (waited >= WAIT_LIMIT) begin
          fail("ahb_response", $sformatf("no response at 0x%03h", address));
          error = 1'b1;
          break;
        end
      end
      read_data = hrdata;
      transfers++;
      if (error) begin
        errors++;
      end
      requested = 1'b0;
      done = 1'b1;
      @(negedge clk);
    end
  end

  task automatic transfer(input logic [11:0] transfer_address, input bit write, input logic [2:0] transfer_size, input logic [31:0] data,
                          output logic [31:0] result, output bit failed);
    while (busy) begin
      @(posedge clk);
    end
    busy = 1'b1;
    address = transfer_address;
    write_transfer = write;
    size = transfer_size;
    write_data = data;
    done = 1'b0;
    requested = 1'b1;
    while (!done) begin
      @(posedge clk);
    end
    result = read_data;
    failed = error;
    busy = 1'b0;
  endtask

  task automatic read(input logic [11:0] transfer_address, output logic [31:0] result, output bit failed);
    transfer(transfer_address, 1'b0, 3'd2, 32'h0, result, failed);
  endtask

  task automatic write(input logic [11:0] transfer_address, input logic [31:0] data, output bit failed);
    logic [31:0] unused;
    transfer(transfer_address, 1'b1, 3'd2, data, unused, failed);
  endtask

endmodule
