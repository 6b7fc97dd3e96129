// Two-flop synchronizer for level signals from another clock domain.
module henc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_stage1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sync_stage1 <= '0;
      sync_out <= '0;
    end else begin
      sync_stage1 <= async_in;
      sync_out <= sync_stage1;
    end
  end

endmodule
