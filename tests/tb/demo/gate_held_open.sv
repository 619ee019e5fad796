module gate_held_open;

  boleite_rtu_tb bench ();

  string region = "replay";

  // The enable of one regional gate is held at 1 from the start of the run. On a netlist
  // (NETLIST defined) the enable pin of the gate cell is held, on the RTL its register.
  initial begin
    void'($value$plusargs("hold_open=%s", region));
    $display("NOTE holding the %s gate open", region);
`ifdef NETLIST
    case (region)
      "bank0": force bench.dut.\u_clock_control.u_gate_bank0.u_icg .ENA = 1'b1;
      "bank1": force bench.dut.\u_clock_control.u_gate_bank1.u_icg .ENA = 1'b1;
      "mt": force bench.dut.\u_clock_control.u_gate_mt.u_icg .ENA = 1'b1;
      "pend": force bench.dut.\u_clock_control.u_gate_pend.u_icg .ENA = 1'b1;
      "replay": force bench.dut.\u_clock_control.u_gate_replay.u_icg .ENA = 1'b1;
      default: $fatal(1, "unknown region %s", region);
    endcase
`else
    case (region)
      "bank0": force bench.dut.u_clock_control.enable_bank0_q = 1'b1;
      "bank1": force bench.dut.u_clock_control.enable_bank1_q = 1'b1;
      "mt": force bench.dut.u_clock_control.enable_mt_q = 1'b1;
      "pend": force bench.dut.u_clock_control.enable_pend_q = 1'b1;
      "replay": force bench.dut.u_clock_control.enable_replay_q = 1'b1;
      default: $fatal(1, "unknown region %s", region);
    endcase
`endif
  end

endmodule
