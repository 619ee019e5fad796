`timescale 1ns/1ps

module power_top;

  boleite_rtu_tb bench ();

  // activity of one window of a run, from its start to its end
  longint window_start_ns;
  longint window_end_ns;
  string file;

  initial begin
    if (!$value$plusargs("window_start_ns=%d", window_start_ns) ||
        !$value$plusargs("window_end_ns=%d", window_end_ns)) begin
      $fatal(1, "power_top needs +window_start_ns and +window_end_ns");
    end
    // without a dump file the run only prints its figures
    if (!$value$plusargs("vcd=%s", file)) begin
      wait (0);
    end
    #(window_start_ns * 1ns);
    $dumpfile(file);
    $dumpvars(1, bench.dut);
    #((window_end_ns - window_start_ns) * 1ns);
    $dumpflush;
    $display("POWER WINDOW %0d %0d", window_start_ns, window_end_ns);
    $finish;
  end

endmodule
