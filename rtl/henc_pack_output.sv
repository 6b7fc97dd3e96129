// Two-entry output skid buffer of the packer with the byte counter.
module henc_pack_output (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  input  logic [7:0]  push_keep,
  output logic        full,
  output logic        empty,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic [7:0]  out_keep,

  output logic [31:0] stat_bytes
);

  logic        head_valid_q;
  logic [63:0] head_data_q;
  logic        head_last_q;
  logic [7:0]  head_keep_q;
  logic        skid_valid_q;
  logic [63:0] skid_data_q;
  logic        skid_last_q;
  logic [7:0]  skid_keep_q;
  logic        pop;
  logic        head_load;
  logic        head_word;
  logic        skid_load;

  // The packer pipeline only pushes while the skid entry is free
  assign pop = head_valid_q && out_ready;
  assign head_load = !head_valid_q || pop;
  assign head_word = head_load && (skid_valid_q || push);
  assign skid_load = push && !head_load;

  // VALID FLAGS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid_q <= skid_valid_q || push;
        skid_valid_q <= 1'b0;
      end else if (skid_load) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  // HEAD WORD
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data_q <= skid_valid_q ? skid_data_q : push_data;
    end
  end

  // Last and keep are reset and load only with a word, so the port shows no
  // unknown control while the packer's unreset stages are idle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_last_q <= 1'b0;
      head_keep_q <= 8'h00;
    end else if (head_word) begin
      head_last_q <= skid_valid_q ? skid_last_q : push_last;
      head_keep_q <= skid_valid_q ? skid_keep_q : push_keep;
    end
  end

  // SKID WORD
  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data_q <= push_data;
      skid_last_q <= push_last;
      skid_keep_q <= push_keep;
    end
  end

  assign full = skid_valid_q;

  // PORT
  assign out_valid = head_valid_q && reset_n;
  assign out_data = head_data_q;
  assign out_last = head_last_q;
  assign out_keep = head_keep_q;

  // BYTE COUNTER
  // The count is taken a cycle after the handshake to keep out_ready off the adder
  logic       counted_q;
  logic [3:0] counted_bytes_q;
  logic [3:0] keep_bytes;

  always_comb begin
    keep_bytes = 4'd0;
    for (int index = 0; index < 8; index++) begin
      if (head_keep_q[index]) begin
        keep_bytes = 4'(index + 1);
      end
    end
  end

  assign empty = !head_valid_q && !counted_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counted_q <= 1'b0;
      counted_bytes_q <= 4'd0;
      stat_bytes <= '0;
    end else begin
      counted_q <= pop;
      counted_bytes_q <= keep_bytes;
      if (counted_q) begin
        stat_bytes <= stat_bytes + {28'd0, counted_bytes_q};
      end
    end
  end

endmodule
