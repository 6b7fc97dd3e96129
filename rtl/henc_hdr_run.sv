// Run-length coder of the code length sequence, up to four lengths a step.
module henc_hdr_run (
  input  logic            clk,
  input  logic            reset_n,

  input  logic            step,
  input  logic            flush,
  input  logic [3:0][3:0] lengths,
  input  logic [2:0]      count,

  output logic            valid_q,
  output logic [2:0]      count_q,
  output logic [3:0][3:0] lengths_q,
  output logic [3:0]      tail_value_q,
  output logic [3:0][2:0] tail_kind_q,
  output logic [3:0][6:0] tail_extra_q,
  output logic [3:0][1:0] head_kind_q
);

  // Symbols that end the run open before a position
  localparam logic [2:0] TAIL_NONE = 3'd0;
  localparam logic [2:0] TAIL_ONE = 3'd1;
  localparam logic [2:0] TAIL_TWO = 3'd2;
  localparam logic [2:0] TAIL_16 = 3'd3;
  localparam logic [2:0] TAIL_17 = 3'd4;
  localparam logic [2:0] TAIL_18 = 3'd5;

  // Symbols that start at a position
  localparam logic [1:0] HEAD_NONE = 2'd0;
  localparam logic [1:0] HEAD_LENGTH = 2'd1;
  localparam logic [1:0] HEAD_16 = 2'd2;
  localparam logic [1:0] HEAD_18 = 2'd3;

  // RUN STATE
  // A zero run counts its zeros, a nonzero run only the repeats after its first length
  logic       open_q;
  logic [3:0] value_q;
  logic [7:0] repeat_q;

  logic       open_next;
  logic [3:0] value_next;
  logic [7:0] repeat_next;
  logic [3:0][2:0] tail_kind;
  logic [3:0][6:0] tail_extra;
  logic [3:0][1:0] head_kind;

  function automatic logic [9:0] run_tail(input logic [3:0] value, input logic [7:0] repeats);
    logic [2:0] kind;
    logic [6:0] extra;
    extra = 7'd0;
    if (value == 4'd0 && repeats >= 8'd11) begin
      kind = TAIL_18;
      extra = 7'(repeats - 8'd11);
    end else if (value == 4'd0 && repeats >= 8'd3) begin
      kind = TAIL_17;
      extra = 7'(repeats - 8'd3);
    end else if (repeats >= 8'd3) begin
      kind = TAIL_16;
      extra = 7'(repeats - 8'd3);
    end else begin
      kind = 3'(repeats);
    end
    return {kind, extra};
  endfunction

  // STEP
  // Breaks come from neighbour compares, so the repeat count before each position is
  // picked in parallel: the open run's count plus the offset (less one completed block
  // of 6 or 138), or the small count of a run that started in this step. The open run
  // can complete a block at most once in four positions.
  logic [3:0]      run_break;
  logic [7:0]      run_limit;
  logic [4:0]      no_break_before;
  logic [4:0][7:0] repeats_before;

  always_comb begin
    run_break[0] = !open_q || lengths[0] != value_q;
    for (int index = 1; index < 4; index++) begin
      run_break[index] = lengths[index] != lengths[index - 1];
    end
    run_limit = value_q == 4'd0 ? 8'd138 : 8'd6;

    for (int index = 0; index <= 4; index++) begin
      logic [7:0] counted;
      counted = repeat_q + 8'(index);
      no_break_before[index] = 1'b1;
      repeats_before[index] = counted >= run_limit ? counted - run_limit : counted;
      for (int earlier = 0; earlier < index; earlier++) begin
        if (run_break[earlier]) begin
          no_break_before[index] = 1'b0;
          repeats_before[index] = 8'(lengths[earlier] == 4'd0) + 8'(index - earlier - 1);
        end
      end
    end

    for (int index = 0; index < 4; index++) begin
      logic [3:0] value_before;
      value_before = index == 0 ? value_q : lengths[index - 1];
      tail_kind[index] = TAIL_NONE;
      tail_extra[index] = 7'd0;
      head_kind[index] = HEAD_NONE;
      if (3'(index) < count) begin
        if (run_break[index]) begin
          if (index != 0 || open_q) begin
            {tail_kind[index], tail_extra[index]} = run_tail(value_before, repeats_before[index]);
          end
          head_kind[index] = lengths[index] != 4'd0 ? HEAD_LENGTH : HEAD_NONE;
        end else if (no_break_before[index] && repeat_q + 8'(index) == run_limit - 8'd1) begin
          head_kind[index] = value_q == 4'd0 ? HEAD_18 : HEAD_16;
        end
      end
    end

    open_next = open_q;
    value_next = value_q;
    repeat_next = repeat_q;
    if (count != 3'd0) begin
      open_next = 1'b1;
      value_next = lengths[count - 3'd1];
      repeat_next = repeats_before[count];
    end
    if (flush) begin
      if (open_q) begin
        {tail_kind[0], tail_extra[0]} = run_tail(value_q, repeat_q);
      end
      open_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_q <= 1'b0;
      value_q <= 4'd0;
      repeat_q <= 8'd0;
      valid_q <= 1'b0;
    end else begin
      valid_q <= step || flush;
      if (step || flush) begin
        open_q <= open_next;
        value_q <= value_next;
        repeat_q <= repeat_next;
      end
    end
  end

  // STEP RESULT
  always_ff @(posedge clk) begin
    if (step || flush) begin
      count_q <= flush ? 3'd0 : count;
      lengths_q <= lengths;
      tail_value_q <= value_q;
      tail_kind_q <= tail_kind;
      tail_extra_q <= tail_extra;
      head_kind_q <= head_kind;
    end
  end

endmodule
