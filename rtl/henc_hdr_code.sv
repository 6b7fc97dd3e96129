// Code-length codes and extra bits of one run-length step, packed into one bit string.
module henc_hdr_code (
  input  logic              clk,
  input  logic              reset_n,

  input  logic              valid,
  input  logic [2:0]        count,
  input  logic [3:0][3:0]   lengths,
  input  logic [3:0][2:0]   tail_kind,
  input  logic [3:0][6:0]   tail_extra,
  input  logic [3:0][1:0]   head_kind,

  input  logic [18:0][3:0]  code_lengths,
  input  logic [18:0][14:0] codes,

  output logic              bits_valid_q,
  output logic [41:0]       bits_q,
  output logic [5:0]        bits_count_q
);

  localparam logic [2:0] TAIL_ONE = 3'd1;
  localparam logic [2:0] TAIL_TWO = 3'd2;
  localparam logic [2:0] TAIL_16 = 3'd3;
  localparam logic [2:0] TAIL_17 = 3'd4;
  localparam logic [2:0] TAIL_18 = 3'd5;
  localparam logic [1:0] HEAD_LENGTH = 2'd1;
  localparam logic [1:0] HEAD_16 = 2'd2;
  localparam logic [1:0] HEAD_18 = 2'd3;

  // CODE LOOKUP
  // Code-length codes are at most 7 bits
  logic [15:0][9:0] length_table;
  logic [3:0][6:0]  length_code;
  logic [3:0][2:0]  length_size;
  logic [6:0]       repeat_code [3];
  logic [2:0]       repeat_size [3];

  always_comb begin
    for (int symbol = 0; symbol < 16; symbol++) begin
      length_table[symbol] = {code_lengths[symbol][2:0], codes[symbol][6:0]};
    end
    for (int index = 0; index < 4; index++) begin
      {length_size[index], length_code[index]} = length_table[lengths[index]];
    end
    for (int index = 0; index < 3; index++) begin
      repeat_code[index] = codes[16 + index][6:0];
      repeat_size[index] = code_lengths[16 + index][2:0];
    end
  end

  // The tail of position 0 repeats the last length of the step before
  logic [6:0] carry_code_q;
  logic [2:0] carry_size_q;

  always_ff @(posedge clk) begin
    if (valid && count != 3'd0) begin
      carry_code_q <= length_code[count - 3'd1];
      carry_size_q <= length_size[count - 3'd1];
    end
  end

  // SYMBOLS OF EACH POSITION
  // The first symbol ends a run (or completes a repeat), the second is a new length.
  // A repeat symbol and a new length never share a position, so 21 bits suffice.
  logic [3:0][20:0] unit;
  logic [3:0][4:0]  unit_size;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      logic [6:0]  base_code;
      logic [2:0]  base_size;
      logic [6:0]  first_code;
      logic [2:0]  first_size;
      logic [6:0]  first_more;
      logic [2:0]  first_more_size;
      logic [13:0] first_bits;
      logic [3:0]  first_bits_size;
      logic [6:0]  second_code;
      logic [2:0]  second_size;

      base_code = index == 0 ? carry_code_q : length_code[(index + 3) % 4];
      base_size = index == 0 ? carry_size_q : length_size[(index + 3) % 4];

      first_code = 7'd0;
      first_size = 3'd0;
      first_more = 7'd0;
      first_more_size = 3'd0;
      case (tail_kind[index])
        TAIL_ONE: begin
          first_code = base_code;
          first_size = base_size;
        end
        TAIL_TWO: begin
          first_code = base_code;
          first_size = base_size;
          first_more = base_code;
          first_more_size = base_size;
        end
        TAIL_16: begin
          first_code = repeat_code[0];
          first_size = repeat_size[0];
          first_more = {5'd0, tail_extra[index][1:0]};
          first_more_size = 3'd2;
        end
        TAIL_17: begin
          first_code = repeat_code[1];
          first_size = repeat_size[1];
          first_more = {4'd0, tail_extra[index][2:0]};
          first_more_size = 3'd3;
        end
        TAIL_18: begin
          first_code = repeat_code[2];
          first_size = repeat_size[2];
          first_more = tail_extra[index];
          first_more_size = 3'd7;
        end
        default: begin
          if (head_kind[index] == HEAD_16) begin
            first_code = repeat_code[0];
            first_size = repeat_size[0];
            first_more = 7'd3;
            first_more_size = 3'd2;
          end else if (head_kind[index] == HEAD_18) begin
            first_code = repeat_code[2];
            first_size = repeat_size[2];
            first_more = 7'd127;
            first_more_size = 3'd7;
          end
        end
      endcase

      second_code = head_kind[index] == HEAD_LENGTH ? length_code[index] : 7'd0;
      second_size = head_kind[index] == HEAD_LENGTH ? length_size[index] : 3'd0;

      first_bits = {7'd0, first_code} | ({7'd0, first_more} << first_size);
      first_bits_size = {1'b0, first_size} + {1'b0, first_more_size};
      unit[index] = {7'd0, first_bits} | ({14'd0, second_code} << first_bits_size);
      unit_size[index] = {1'b0, first_bits_size} + {2'd0, second_size};
    end
  end

  logic             unit_valid_q;
  logic [3:0][20:0] unit_q;
  logic [3:0][4:0]  unit_size_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unit_valid_q <= 1'b0;
    end else begin
      unit_valid_q <= valid;
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      unit_q <= unit;
      unit_size_q <= unit_size;
    end
  end

  // CONCATENATION
  // One step never exceeds 42 bits (six 7-bit codes)
  logic [41:0] low_pair;
  logic [41:0] high_pair;
  logic [5:0]  low_size;
  logic [41:0] step_bits;

  assign low_pair = {21'd0, unit_q[0]} | ({21'd0, unit_q[1]} << unit_size_q[0]);
  assign high_pair = {21'd0, unit_q[2]} | ({21'd0, unit_q[3]} << unit_size_q[2]);
  assign low_size = {1'b0, unit_size_q[0]} + {1'b0, unit_size_q[1]};
  assign step_bits = low_pair | (high_pair << low_size);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bits_valid_q <= 1'b0;
    end else begin
      bits_valid_q <= unit_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_valid_q) begin
      bits_q <= step_bits;
      bits_count_q <= low_size + {1'b0, unit_size_q[2]} + {1'b0, unit_size_q[3]};
    end
  end

endmodule
