// Token check against the extra-bit counts of RFC 1951, section 3.2.5.
module henc_ing_check (
  input  logic [31:0] token,           // token bits [31:0]
  input  logic [2:0]  reserved,        // token bits [35:33]
  output logic        malformed,
  output logic [2:0]  length_count,    // length extra bits of a match
  output logic [3:0]  distance_count   // distance extra bits of a match
);

  // FIELDS
  logic [8:0]  symbol;
  logic [4:0]  length_extra;
  logic [4:0]  distance_code;
  logic [12:0] distance_extra;
  logic [7:0]  length_index;           // symbol - 256 for a match

  assign symbol = token[8:0];
  assign length_extra = token[13:9];
  assign distance_code = token[18:14];
  assign distance_extra = token[31:19];
  assign length_index = symbol[7:0];

  // SYMBOL CLASS
  logic match;
  logic symbol_bad;

  assign match = symbol[8] && length_index >= 8'd1 && length_index <= 8'd29;
  assign symbol_bad = symbol[8] && !match;

  // EXTRA-BIT COUNTS
  always_comb begin
    length_count = 3'd0;
    if (match && length_index >= 8'd9 && length_index <= 8'd28) begin
      length_count = 3'((length_index - 8'd5) >> 2);
    end
  end

  always_comb begin
    distance_count = 4'd0;
    if (match && distance_code >= 5'd4) begin
      distance_count = distance_code[4:1] - 4'd1;
    end
  end

  // EXTRA-BIT RANGE
  logic [4:0]  length_allowed;
  logic [12:0] distance_allowed;
  logic        length_bad;
  logic        distance_bad;

  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      length_allowed[bit_index] = 3'(bit_index) < length_count;
    end
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      distance_allowed[bit_index] = 4'(bit_index) < distance_count;
    end
  end

  assign length_bad = (length_extra & ~length_allowed) != 5'd0;
  assign distance_bad = distance_code > 5'd29 || (distance_extra & ~distance_allowed) != 13'd0;

  // VERDICT
  // A literal may carry stale match fields in bits 31:9. They are ignored here,
  // and every reader of the stored token gates them with the match flag.
  assign malformed = reserved != 3'd0
                  || symbol_bad
                  || (match && (length_bad || distance_bad));

endmodule
