// Saturating event counter

module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [4:0]  increment,
  output logic [15:0] count,
  output logic        disagree
);

  logic [16:0] sum;
  logic [15:0] next_count;

  // Clear first, then count this cycle's events, so that none is lost
  assign sum = {1'b0, clear ? 16'd0 : count} + 17'(increment);
  assign next_count = sum[16] ? 16'hFFFF : sum[15:0];

  tmr_reg #(.WIDTH(16)) u_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (clear | (increment != 5'd0)),
    .d       (next_count),
    .q       (count),
    .disagree(disagree)
  );

endmodule
