// Code lengths of one block in two shift registers, read back four a cycle.
module henc_hdr_store (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        shift_even,
  input  logic        shift_odd,
  input  logic [7:0]  lengths,
  output logic [15:0] row
);

  // Even beats fill positions 4r and 4r+1 of row r, odd beats 4r+2 and 4r+3
  localparam int ROWS = 80;

  logic even_clk;
  logic odd_clk;
  logic [ROWS-1:0][7:0] even_q;
  logic [ROWS-1:0][7:0] odd_q;

  henc_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (shift_even),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  henc_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (shift_odd),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  // Each stage takes the inverse of the stage before, so that a flop with only an
  // inverted output feeds the next one without an inverter; the last stage holds
  // the lengths inverted
  always_ff @(posedge even_clk) begin
    even_q[0] <= lengths;
    for (int stage = 1; stage < ROWS; stage++) begin
      even_q[stage] <= ~even_q[stage - 1];
    end
  end

  always_ff @(posedge odd_clk) begin
    odd_q[0] <= lengths;
    for (int stage = 1; stage < ROWS; stage++) begin
      odd_q[stage] <= ~odd_q[stage - 1];
    end
  end

  assign row = ~{odd_q[ROWS-1], even_q[ROWS-1]};

endmodule
