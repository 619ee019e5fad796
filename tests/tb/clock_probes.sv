module rtu_gate_probe (
  input logic gated_clk
);

  import bench_pkg::*;

  int index = -1;

  // a simulator may also build the design's modules that nothing instantiates, as tops
  initial begin
    if (text_has($sformatf("%m"), ".dut.")) begin
      index = enrol_gate($sformatf("%m"));
    end
  end

  always @(posedge gated_clk) begin
    if (activity_counting && index >= 0) begin
      gate_edges[index]++;
    end
  end

endmodule

module rtu_register_probe (
  input logic clk
);

  import bench_pkg::*;

  int unsigned window = 0;
  bit enrolled = 1'b0;

  initial begin
    if (text_has($sformatf("%m"), ".dut.")) begin
      enrolled = 1'b1;
      registers_seen++;
    end
  end

  always @(posedge clk) begin
    if (enrolled && activity_counting && window != activity_window) begin
      window = activity_window;
      registers_clocked++;
    end
  end

endmodule

// Bound into the kit's cells, so the same probes serve the RTL and the netlists. The
// flip-flop cells exist only in a netlist built with the cell models.
bind ICGx2_ASAP7_75t_SL rtu_gate_probe u_gate_probe (.gated_clk(GCLK));
bind SDFHx1_ASAP7_75t_L rtu_register_probe u_register_probe (.clk(CLK));
bind SDFHx1_ASAP7_75t_R rtu_register_probe u_register_probe (.clk(CLK));
bind SDFHx1_ASAP7_75t_SL rtu_register_probe u_register_probe (.clk(CLK));
bind SDFHx2_ASAP7_75t_L rtu_register_probe u_register_probe (.clk(CLK));
bind SDFHx2_ASAP7_75t_R rtu_register_probe u_register_probe (.clk(CLK));
bind SDFHx2_ASAP7_75t_SL rtu_register_probe u_register_probe (.clk(CLK));
bind SDFHx3_ASAP7_75t_L rtu_register_probe u_register_probe (.clk(CLK));
bind SDFHx3_ASAP7_75t_R rtu_register_probe u_register_probe (.clk(CLK));
bind SDFHx3_ASAP7_75t_SL rtu_register_probe u_register_probe (.clk(CLK));
bind SDFHx4_ASAP7_75t_L rtu_register_probe u_register_probe (.clk(CLK));
bind SDFHx4_ASAP7_75t_R rtu_register_probe u_register_probe (.clk(CLK));
bind SDFHx4_ASAP7_75t_SL rtu_register_probe u_register_probe (.clk(CLK));
