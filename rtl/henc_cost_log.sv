// Base-2 logarithm of a count in eighths, from its leading one and three bits below it.
module henc_cost_log (
  input  logic [11:0] value,
  output logic [6:0]  log
);

  logic [3:0] position;
  logic [2:0] mantissa;
  logic [2:0] fraction;

  // LEADING ONE
  // Bits below position 0 are taken as zero, so small values pad the mantissa.
  always_comb begin
    position = '0;
    mantissa = '0;
    for (int bit_index = 1; bit_index < 12; bit_index++) begin
      if (value[bit_index]) begin
        position = 4'(bit_index);
        mantissa = 3'(({value, 3'b000} >> bit_index) & 15'h7);
      end
    end
  end

  // FRACTION TABLE
  always_comb begin
    case (mantissa)
      3'd0: fraction = 3'd0;
      3'd1: fraction = 3'd1;
      3'd2: fraction = 3'd3;
      3'd3: fraction = 3'd4;
      3'd4: fraction = 3'd5;
      3'd5: fraction = 3'd6;
      3'd6: fraction = 3'd6;
      default: fraction = 3'd7;
    endcase
  end

  assign log = {position, fraction};

endmodule
