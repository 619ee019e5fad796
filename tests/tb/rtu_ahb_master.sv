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
  realtime address_time = 0ns;
  realtime response_time = 0ns;
  bit sequence_requested = 1'b0;
  ahb_step_t sequence_steps[$];
  ahb_outcome_t sequence_outcomes[$];

  task automatic present(ahb_step_t step);
    hsel = 1'b1;
    haddr = step.address;
    htrans = 2'b10;
    hwrite = step.write;
    hsize = step.size;
  endtask

  // the steps of sequence_steps, each answered in order, after the falling edge that starts it
  task automatic run_sequence();
    int waited;
    bit next_pipelined;
    sequence_outcomes.delete();
    for (int gap = 0; gap < sequence_steps[0].gap; gap++) begin
      @(negedge clk);
    end
    present(sequence_steps[0]);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!hreadyout && waited < WAIT_LIMIT);
    foreach (sequence_steps[k]) begin
      ahb_outcome_t outcome;
      outcome.error = 1'b0;
      outcome.read_data = '0;
      outcome.error_cycle = 0;
      outcome.shape_ok = 1'b1;
      next_pipelined = k + 1 < sequence_steps.size() && sequence_steps[k + 1].gap < 0;

      // data phase, with the next address phase when it is pipelined
      @(negedge clk);
      hwdata = sequence_steps[k].write ? sequence_steps[k].data : 32'h0;
      if (next_pipelined) begin
        present(sequence_steps[k + 1]);
      end
      else begin
        hsel = 1'b0;
        htrans = 2'b00;
      end
      waited = 0;
      forever begin
        @(posedge clk);
        waited++;
        if (hresp && !hreadyout) begin
          outcome.error_cycle = waited;
          @(posedge clk);
          waited++;
          outcome.shape_ok = hresp && hreadyout;
          check(hresp && hreadyout, "ahb_error_response", $sformatf("ERROR at 0x%03h not held for its second cycle", sequence_steps[k].address));
          outcome.error = 1'b1;
          break;
        end
        if (hreadyout) begin
          outcome.shape_ok = !hresp;
          check(!hresp, "ahb_error_response", $sformatf("one-cycle ERROR at 0x%03h", sequence_steps[k].address));
          check(waited <= 12, "ahb_wait_states", $sformatf("OKAY at 0x%03h after %0d cycles", sequence_steps[k].address, waited));
          outcome.error = hresp;
          break;
        end
        if (waited >= WAIT_LIMIT) begin
          fail("ahb_response", $sformatf("no response at 0x%03h", sequence_steps[k].address));
          outcome.error = 1'b1;
          outcome.shape_ok = 1'b0;
          break;
        end
      end
      outcome.read_data = hrdata;
      outcome.cycles = waited;
      sequence_outcomes.push_back(outcome);
      transfers++;
      if (outcome.error) begin
        errors++;
      end

      // the next address phase after the idle cycles of its gap
      if (k + 1 < sequence_steps.size() && !next_pipelined) begin
        @(negedge clk);
        for (int gap = 0; gap < sequence_steps[k + 1].gap; gap++) begin
          @(negedge clk);
        end
        present(sequence_steps[k + 1]);
        waited = 0;
        do begin
          @(posedge clk);
          waited++;
        end while (!hreadyout && waited < WAIT_LIMIT);
      end
    end
    @(negedge clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0;
  endtask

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
      while (!requested && !sequence_requested) begin
        @(negedge clk);
      end
      if (sequence_requested) begin
        run_sequence();
        sequence_requested = 1'b0;
        done = 1'b1;
        continue;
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
      address_time = $realtime;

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
      response_time = $realtime;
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

  // a sequence of transfers with their outcomes, in order
  task automatic run(input ahb_step_t steps[$], output ahb_outcome_t outcomes[$]);
    while (busy) begin
      @(posedge clk);
    end
    busy = 1'b1;
    sequence_steps = steps;
    done = 1'b0;
    sequence_requested = 1'b1;
    while (!done) begin
      @(posedge clk);
    end
    outcomes = sequence_outcomes;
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
