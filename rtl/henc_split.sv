// Split search: least total cost over window runs, then the group's block list.
module henc_split
  import henc_pkg::*;
(
  input  logic           clk,
  input  logic           reset_n,

  // RUN COSTS
  input  logic           cs_valid,
  input  logic [2:0]     cs_start,
  input  logic [2:0]     cs_end,
  input  logic [19:0]    cs_cost,
  input  logic           cs_window_done,
  input  window_record_t cs_record,

  // PREFIX SLOT HOLD
  output logic           sp_hold_valid,
  output logic [7:0]     sp_block_ends,

  // BLOCK DESCRIPTORS
  output logic           blk_valid,
  input  logic           blk_ready,
  output block_t         blk,

  output logic           idle
);

  localparam int WINDOWS = GROUP_WINDOWS;

  // CANDIDATE STAGE
  // Costs stay below 2^18, so eight blocks stay below 2^21.
  logic [20:0]    best [WINDOWS];
  logic [2:0]     choice [WINDOWS];       // first window of the best last block
  logic           candidate_valid;
  logic [2:0]     candidate_start;
  logic [20:0]    candidate_value;
  logic [20:0]    previous_best;
  logic           done_valid;
  window_record_t done_record;

  assign previous_best = (cs_start == 3'd0) ? 21'd0 : best[cs_start - 3'd1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      candidate_valid <= cs_valid;
      done_valid <= cs_window_done;
    end
  end

  // Every run of a window ends at that window
  always_ff @(posedge clk) begin
    if (cs_valid) begin
      candidate_start <= cs_start;
      candidate_value <= previous_best + 21'(cs_cost);
    end
    if (cs_window_done) begin
      done_record <= cs_record;
    end
  end

  // MINIMUM
  // Runs come in order of increasing start, and only a strictly smaller sum
  // replaces the minimum, so a tie keeps the longer block.
  logic [20:0] running_best;
  logic [2:0]  running_start;

  always_ff @(posedge clk) begin
    if (candidate_valid && (candidate_start == 3'd0 || candidate_value < running_best)) begin
      running_best <= candidate_value;
      running_start <= candidate_start;
    end
  end

  // GROUP STATE
  // The window that closes a group is taken into the block list search in the
  // cycle it is recorded, through the group_* bypass below.
  logic [3:0] windows;                    // windows of the open group
  logic [8:0] last_tokens;                // tokens of the latest window
  logic       group_pending;
  logic       group_stream_end;
  logic       group_tbank;
  logic       group_split;
  logic       window_taken;
  logic       group_closing;
  logic [3:0] group_windows;
  logic [8:0] group_tokens;
  logic       group_split_now;
  logic       group_stream_end_now;
  logic       group_tbank_now;

  assign window_taken = done_valid & ~done_record.empty;
  assign group_closing = done_valid & (done_record.group_end | done_record.empty);
  assign group_windows = window_taken ? ({1'b0, done_record.window} + 4'd1) : windows;
  assign group_tokens = window_taken ? done_record.tokens : last_tokens;
  assign group_split_now = group_closing ? done_record.split_enable : group_split;
  assign group_stream_end_now = group_closing ? done_record.stream_end : group_stream_end;
  assign group_tbank_now = group_closing ? done_record.tbank : group_tbank;

  for (genvar window = 0; window < WINDOWS; window++) begin : g_best
    always_ff @(posedge clk) begin
      if (window_taken && done_record.window == 3'(window)) begin
        best[window] <= running_best;
        choice[window] <= running_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_taken) begin
      last_tokens <= done_record.tokens;
    end
    if (group_closing) begin
      group_stream_end <= done_record.stream_end;
      group_tbank <= done_record.tbank;
      group_split <= done_record.split_enable;
    end
  end

  // BACKTRACK
  // Two steps a cycle from the group's last window towards window 0.
  logic       trace_active;
  logic       trace_finish;
  logic       trace_start;
  logic       trace_needed;
  logic [2:0] trace_end;
  logic [7:0] trace_mask;
  logic [2:0] trace_next_end;
  logic [7:0] trace_next_mask;
  logic       list_ready;                 // block list known this cycle
  logic [7:0] list_mask;
  logic       emit_valid;

  always_comb begin
    trace_next_end = trace_end;
    trace_next_mask = trace_mask;
    trace_finish = 1'b0;
    for (int step = 0; step < 2; step++) begin
      if (!trace_finish) begin
        trace_next_mask[trace_next_end] = 1'b1;
        if (choice[trace_next_end] == 3'd0) begin
          trace_finish = 1'b1;
        end else begin
          trace_next_end = choice[trace_next_end] - 3'd1;
        end
      end
    end
  end

  assign trace_start = (group_pending | group_closing) & ~trace_active & ~emit_valid;
  assign trace_needed = (group_windows != 4'd0) & group_split_now;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      trace_active <= 1'b0;
    end else if (trace_start && trace_needed) begin
      trace_active <= 1'b1;
    end else if (trace_active && trace_finish) begin
      trace_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (trace_start) begin
      trace_end <= 3'(group_windows - 4'd1);
      trace_mask <= '0;
    end else if (trace_active) begin
      trace_end <= trace_next_end;
      trace_mask <= trace_next_mask;
    end
  end

  // Without split, or for an empty group, the list is known at once
  always_comb begin
    list_ready = 1'b0;
    list_mask = '0;
    if (trace_start && !trace_needed) begin
      list_ready = 1'b1;
      if (group_windows != 4'd0) begin
        list_mask[3'(group_windows - 4'd1)] = 1'b1;
      end
    end else if (trace_active && trace_finish) begin
      list_ready = 1'b1;
      list_mask = trace_next_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      windows <= '0;
      group_pending <= 1'b0;
    end else if (list_ready) begin
      windows <= '0;
      group_pending <= 1'b0;
    end else begin
      windows <= group_windows;
      if (group_closing) begin
        group_pending <= 1'b1;
      end
    end
  end

  // BLOCK LIST
  logic [7:0] emit_mask;                  // block ends not yet sent
  logic [2:0] emit_start;
  logic       emit_empty;
  logic [8:0] emit_tokens;
  logic       emit_stream_end;
  logic       emit_tbank;
  logic [2:0] block_end;
  logic       block_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sp_hold_valid <= 1'b0;
      emit_valid <= 1'b0;
    end else begin
      sp_hold_valid <= list_ready;
      if (list_ready) begin
        emit_valid <= 1'b1;
      end else if (blk_valid && blk_ready && block_last) begin
        emit_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (list_ready) begin
      sp_block_ends <= list_mask;
      emit_mask <= list_mask;
      emit_start <= '0;
      emit_empty <= (group_windows == 4'd0);
      emit_tokens <= group_tokens;
      emit_stream_end <= group_stream_end_now;
      emit_tbank <= group_tbank_now;
    end else if (blk_valid && blk_ready) begin
      emit_mask[block_end] <= 1'b0;
      emit_start <= block_end + 3'd1;
    end
  end

  always_comb begin
    block_end = '0;
    for (int window = WINDOWS - 1; window >= 0; window--) begin
      if (emit_mask[window]) begin
        block_end = 3'(window);
      end
    end
  end

  assign block_last = ((emit_mask & (emit_mask - 8'd1)) == 8'd0);

  // DESCRIPTOR
  always_comb begin
    blk = '0;
    blk.tbank = emit_tbank;
    blk.group_last = block_last;
    if (emit_empty) begin
      blk.empty = 1'b1;
      blk.bfinal = 1'b1;
    end else begin
      blk.start_window = emit_start;
      blk.end_window = block_end;
      blk.token_start = {1'b0, emit_start, 8'h00};
      blk.token_end = {1'b0, block_end, 8'h00} + (block_last ? {3'b000, emit_tokens} : 12'd256);
      blk.bfinal = emit_stream_end & block_last;
    end
  end

  assign blk_valid = emit_valid;

  assign idle = ~candidate_valid & ~done_valid & ~group_pending & ~trace_active & ~emit_valid & ~sp_hold_valid & (windows == 4'd0);

endmodule
