// Counts of the 19 code-length symbols over the first run-length pass.
module henc_hdr_count (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             clear,
  input  logic             add,
  input  logic [3:0][3:0]  lengths,
  input  logic [3:0]       tail_value,
  input  logic [3:0][2:0]  tail_kind,
  input  logic [3:0][1:0]  head_kind,

  output logic [18:0][8:0] counts
);

  // The first pass steps two lengths a beat, so positions 2 and 3 are never used here
  localparam int POSITIONS = 2;

  localparam logic [2:0] TAIL_ONE = 3'd1;
  localparam logic [2:0] TAIL_TWO = 3'd2;
  localparam logic [2:0] TAIL_16 = 3'd3;
  localparam logic [2:0] TAIL_17 = 3'd4;
  localparam logic [2:0] TAIL_18 = 3'd5;
  localparam logic [1:0] HEAD_LENGTH = 2'd1;
  localparam logic [1:0] HEAD_16 = 2'd2;
  localparam logic [1:0] HEAD_18 = 2'd3;

  // A symbol gains at most three in one step (two from a tail, one from a head)
  logic [18:0][1:0] increment;
  logic [15:0]      tail_one [POSITIONS];
  logic [15:0]      tail_two [POSITIONS];
  logic [15:0]      head_one [POSITIONS];

  always_comb begin
    for (int index = 0; index < POSITIONS; index++) begin
      logic [3:0] value;
      value = index == 0 ? tail_value : lengths[index - 1];
      tail_one[index] = tail_kind[index] == TAIL_ONE ? 16'(1) << value : 16'd0;
      tail_two[index] = tail_kind[index] == TAIL_TWO ? 16'(1) << value : 16'd0;
      head_one[index] = head_kind[index] == HEAD_LENGTH ? 16'(1) << lengths[index] : 16'd0;
    end
    for (int symbol = 0; symbol < 16; symbol++) begin
      increment[symbol] = {1'b0, tail_one[0][symbol]} + {tail_two[0][symbol], 1'b0} + {1'b0, head_one[0][symbol]}
                        + {1'b0, tail_one[1][symbol]} + {tail_two[1][symbol], 1'b0} + {1'b0, head_one[1][symbol]};
    end
    increment[16] = 2'(tail_kind[0] == TAIL_16) + 2'(head_kind[0] == HEAD_16)
                  + 2'(tail_kind[1] == TAIL_16) + 2'(head_kind[1] == HEAD_16);
    increment[17] = 2'(tail_kind[0] == TAIL_17) + 2'(tail_kind[1] == TAIL_17);
    increment[18] = 2'(tail_kind[0] == TAIL_18) + 2'(head_kind[0] == HEAD_18)
                  + 2'(tail_kind[1] == TAIL_18) + 2'(head_kind[1] == HEAD_18);
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      counts <= '0;
    end else if (add) begin
      for (int symbol = 0; symbol < 19; symbol++) begin
        counts[symbol] <= counts[symbol] + {7'd0, increment[symbol]};
      end
    end
  end

endmodule
