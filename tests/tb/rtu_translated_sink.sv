module rtu_translated_sink (
  input  logic         clk,
  input  logic         valid,
  output logic         ready,
  input  logic [127:0] data
);

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_PATTERN,
    READY_LOW
  } ready_mode_t;

  ready_mode_t mode = READY_ALWAYS;
  int unsigned ready_percent = 100;
  int unsigned pattern_period = 4;
  int unsigned pattern_low = 3;

  // single words released one at a time while the mode is READY_LOW
  int unsigned release_count = 0;

  int unsigned cycle = 0;
  int unsigned taken = 0;

  initial begin
    ready = 1'b1;
  end

  always @(posedge clk) begin
    logic next;
    if (valid && ready) begin
      taken++;
    end

    cycle++;
    case (mode)
      READY_ALWAYS: next = 1'b1;
      READY_RANDOM: next = $urandom_range(99) < ready_percent;
      READY_PATTERN: next = (cycle % pattern_period) >= pattern_low;
      default: next = 1'b0;
    endcase

    if (mode == READY_LOW && release_count != 0 && !(valid && ready)) begin
      next = valid;
      if (valid) begin
        release_count--;
      end
    end

    ready <= next;
  end

endmodule
