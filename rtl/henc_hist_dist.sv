// One bank of distance-code counts and the match count, drained as four shift chains.
module henc_hist_dist (
  input  logic            clk,
  input  logic            count_enable,   // a match of this bank's window
  input  logic [4:0]      code,
  input  logic            shift,
  input  logic            hold_third_lane,
  output logic [3:0][8:0] tails
);

  // CHAIN ORDER
  // Lane l drains codes 16+l, 20+l, 24+l, then 28+l (lane 3: the match count),
  // then l, 4+l, 8+l, 12+l, so that four shifts give prefix word 19 and four
  // more give word 18. Lane 2 has no entry at step 3, where the token count goes.
  localparam int NONE = 31;
  localparam int MATCHES = 30;

  function automatic int following_index(int index);
    case (index)
      12, 13, 14, 15: return NONE;
      26: return 2;
      27: return MATCHES;
      28: return 0;
      29: return 1;
      default: return index + 4;
    endcase
  endfunction

  logic [8:0] distance_q [30];
  logic [8:0] matches_q;

  // SHARED INCREMENT
  logic [8:0] selected;
  logic [8:0] incremented;

  always_comb begin
    selected = 9'd0;
    for (int index = 0; index < 30; index++) begin
      selected = selected | (distance_q[index] & {9{code == 5'(index)}});
    end
  end

  assign incremented = selected + 9'd1;

  // COUNTERS
  // Counting and draining never meet in one bank: a bank drains only after its
  // window closed and the last count of that window was written.
  for (genvar index = 0; index < 30; index++) begin : g_counter
    logic [8:0] following;
    logic       lane_shift;

    if (following_index(index) == NONE) begin : g_end
      assign following = 9'd0;
    end else if (following_index(index) == MATCHES) begin : g_matches
      assign following = matches_q;
    end else begin : g_next
      assign following = distance_q[following_index(index)];
    end

    if (index % 4 == 2) begin : g_third
      assign lane_shift = shift & !hold_third_lane;
    end else begin : g_other
      assign lane_shift = shift;
    end

    always_ff @(posedge clk) begin
      if (count_enable && code == 5'(index)) begin
        distance_q[index] <= incremented;
      end else if (lane_shift) begin
        distance_q[index] <= following;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (count_enable) begin
      matches_q <= matches_q + 9'd1;
    end else if (shift) begin
      matches_q <= distance_q[3];
    end
  end

  // LANE OUTPUTS
  for (genvar lane = 0; lane < 4; lane++) begin : g_tail
    assign tails[lane] = distance_q[16 + lane];
  end

endmodule
