module rtu_request_driver (
  input  logic         clk,
  output logic         valid,
  input  logic         ready,
  output logic [127:0] data
);

  logic [127:0] words[$];
  int unsigned valid_percent = 100;
  bit hold = 1'b0;
  int unsigned accepted = 0;

  logic presenting = 1'b0;
  logic [127:0] current = '0;

  initial begin
    valid = 1'b0;
    data = '0;
  end

  function automatic void push(logic [127:0] word);
    words.push_back(word);
  endfunction

  function automatic int unsigned queued();
    return words.size() + (presenting ? 1 : 0);
  endfunction

  function automatic void flush();
    words.delete();
  endfunction

  // a presented word stays until it is taken, as valid/ready requires
  always @(posedge clk) begin
    if (presenting && ready) begin
      accepted++;
      presenting = 1'b0;
    end

    if (!presenting && !hold && words.size() != 0 && $urandom_range(99) < valid_percent) begin
      current = words.pop_front();
      presenting = 1'b1;
    end

    valid <= presenting;
    data <= current;
  end

endmodule
