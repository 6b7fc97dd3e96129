// One cost lane: trial length of a count, then the count times its length.
module henc_cost_lane (
  input  logic        length_clk,   // gated, loads on a priced slice
  input  logic        product_clk,  // gated, loads on a valid length stage
  input  logic [11:0] count,
  input  logic [6:0]  total_log,    // lg8 of N + 1 or of D
  output logic        count_nonzero,
  output logic [14:0] product
);

  logic [6:0]  count_log;
  logic [7:0]  log_difference;
  logic [3:0]  trial_length;
  logic [11:0] count_held;
  logic [3:0]  length_held;

  // TRIAL LENGTH
  henc_cost_log u_count_log (
    .value (count),
    .log   (count_log)
  );

  assign log_difference = {1'b0, total_log} - {1'b0, count_log} + 8'd7;

  always_comb begin
    trial_length = log_difference[6:3];
    if (trial_length == 4'd0) begin
      trial_length = 4'd1;
    end
  end

  always_ff @(posedge length_clk) begin
    count_held <= count;
    length_held <= trial_length;
  end

  // PRODUCT
  // A run holds at most 2,049 symbols and L stays at or below 11, so 15 bits hold it.
  assign count_nonzero = |count_held;

  always_ff @(posedge product_clk) begin
    product <= 15'({4'b0000, count_held} * {12'h000, length_held});
  end

endmodule
