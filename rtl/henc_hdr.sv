// Header encoder: run-length codes a block's code lengths and writes the header words.
module henc_hdr
  import henc_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         ln_valid,
  output logic         ln_ready,
  input  logic         ln_first,
  input  logic         ln_last,
  input  logic [7:0]   ln_lengths,
  input  length_info_t ln_info,

  output logic         k_wr_en,
  output logic         k_bank,
  output logic [7:0]   k_addr,
  output logic [63:0]  k_data,

  output logic         pb_valid,
  input  logic         pb_ready,
  output pack_block_t  pb_info,

  output logic         idle
);

  typedef enum logic [3:0] {
    STATE_RECEIVE,
    STATE_FLUSH_COUNT,
    STATE_SETTLE,
    STATE_START,
    STATE_BUILD,
    STATE_PREFIX,
    STATE_ROWS,
    STATE_FLUSH_ROWS,
    STATE_DRAIN,
    STATE_FINAL,
    STATE_HANDOFF
  } state_t;

  // The last literal/length beat and the last distance beat also shift the other register
  localparam logic [7:0] LAST_LITLEN_BEAT = 8'd142;
  localparam logic [7:0] LAST_BEAT = 8'd157;
  localparam logic [6:0] LITLEN_ROWS = 7'd72;
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  state_t       state_q;
  length_info_t info_q;
  logic         beat;
  logic [7:0]   beat_index;
  logic [7:0]   beat_q;
  logic [8:0]   left_q;
  logic [6:0]   row_q;
  logic [1:0]   drain_q;

  assign ln_ready = state_q == STATE_RECEIVE;
  assign beat = ln_valid && ln_ready;
  assign beat_index = ln_first ? 8'd0 : beat_q;

  // LENGTH STORE
  logic        even_beat;
  logic        shift_even;
  logic        shift_odd;
  logic        row_step;
  logic [15:0] row;

  // Distance beats start on an even row half, so the beat parity flips at beat 143
  assign even_beat = beat_index > LAST_LITLEN_BEAT ? beat_index[0] : !beat_index[0];
  assign row_step = state_q == STATE_ROWS;
  assign shift_even = row_step || (beat && (even_beat || beat_index == LAST_LITLEN_BEAT || beat_index == LAST_BEAT));
  assign shift_odd = row_step || (beat && (!even_beat || beat_index == LAST_LITLEN_BEAT || beat_index == LAST_BEAT));

  henc_hdr_store u_store (
    .clk        (clk),
    .scan_en    (scan_en),
    .shift_even (shift_even),
    .shift_odd  (shift_odd),
    .lengths    (ln_lengths),
    .row        (row)
  );

  // RUN-LENGTH STEPS
  // Both passes step the same coder: two lengths a beat, then four a row
  logic            run_flush;
  logic            run_step;
  logic [3:0][3:0] run_lengths;
  logic [2:0]      run_count;
  logic [8:0]      left_now;
  logic [2:0]      beat_count;
  logic [2:0]      row_count;

  assign left_now = ln_first ? 9'd257 + {4'd0, ln_info.hlit} : left_q;
  assign beat_count = left_now >= 9'd2 ? 3'd2 : 3'(left_now);
  assign row_count = left_q >= 9'd4 ? 3'd4 : 3'(left_q);
  assign run_step = beat || row_step;
  assign run_flush = state_q == STATE_FLUSH_COUNT || state_q == STATE_FLUSH_ROWS;
  assign run_lengths = row_step ? row : {8'd0, ln_lengths};
  assign run_count = row_step ? row_count : (beat ? beat_count : 3'd0);

  logic            step_valid;
  logic [2:0]      step_count;
  logic [3:0][3:0] step_lengths;
  logic [3:0]      step_tail_value;
  logic [3:0][2:0] step_tail_kind;
  logic [3:0][6:0] step_tail_extra;
  logic [3:0][1:0] step_head_kind;

  henc_hdr_run u_run (
    .clk          (clk),
    .reset_n      (reset_n),
    .step         (run_step),
    .flush        (run_flush),
    .lengths      (run_lengths),
    .count        (run_count),
    .valid_q      (step_valid),
    .count_q      (step_count),
    .lengths_q    (step_lengths),
    .tail_value_q (step_tail_value),
    .tail_kind_q  (step_tail_kind),
    .tail_extra_q (step_tail_extra),
    .head_kind_q  (step_head_kind)
  );

  // SYMBOL COUNTS
  logic             counting_q;
  logic [18:0][8:0] counts;

  henc_hdr_count u_count (
    .clk        (clk),
    .reset_n    (reset_n),
    .clear      (beat && ln_first),
    .add        (step_valid && counting_q),
    .lengths    (step_lengths),
    .tail_value (step_tail_value),
    .tail_kind  (step_tail_kind),
    .head_kind  (step_head_kind),
    .counts     (counts)
  );

  // CODE-LENGTH CODE
  logic             build_start;
  logic             build_done;
  logic [18:0][3:0] code_lengths;
  logic [18:0][14:0] codes;

  assign build_start = state_q == STATE_START;

  henc_small_builder #(
    .SYMBOLS     (19),
    .LIMIT       (7),
    .WEIGHT_BITS (9)
  ) u_builder (
    .clk     (clk),
    .reset_n (reset_n),
    .start   (build_start),
    .weights (counts),
    .done    (build_done),
    .lengths (code_lengths),
    .codes   (codes),
    .busy    ()
  );

  // SYMBOL CODES
  logic        bits_valid;
  logic [41:0] bits;
  logic [5:0]  bits_count;

  henc_hdr_code u_code (
    .clk          (clk),
    .reset_n      (reset_n),
    .valid        (step_valid && !counting_q),
    .count        (step_count),
    .lengths      (step_lengths),
    .tail_kind    (step_tail_kind),
    .tail_extra   (step_tail_extra),
    .head_kind    (step_head_kind),
    .code_lengths (code_lengths),
    .codes        (codes),
    .bits_valid_q (bits_valid),
    .bits_q       (bits),
    .bits_count_q (bits_count)
  );

  // HEADER PREFIX
  // BFINAL, BTYPE 2, HLIT, HDIST, HCLEN and the code-length lengths in the fixed order
  localparam int ORDER [19] = '{16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15};

  logic [3:0]  hclen;
  logic [3:0]  hclen_q;
  logic [73:0] prefix;
  logic [6:0]  prefix_size;

  always_comb begin
    hclen = 4'd0;
    for (int index = 4; index < 19; index++) begin
      if (code_lengths[ORDER[index]] != 4'd0) begin
        hclen = 4'(index - 3);
      end
    end
  end

  // The builder's lengths are final with its done pulse
  always_ff @(posedge clk) begin
    if (build_done) begin
      hclen_q <= hclen;
    end
  end

  // Lengths past the last nonzero one in the order are zero, so the prefix needs no mask
  always_comb begin
    prefix = '0;
    prefix[0] = info_q.bfinal;
    prefix[2:1] = 2'd2;
    prefix[7:3] = info_q.hlit;
    prefix[12:8] = info_q.hdist;
    prefix[16:13] = hclen_q;
    for (int index = 0; index < 19; index++) begin
      prefix[17 + 3 * index +: 3] = code_lengths[ORDER[index]][2:0];
    end
    prefix_size = 7'd29 + 7'd3 * {3'd0, hclen_q};
  end

  // WORD ACCUMULATOR
  // The prefix enters as two pieces of at most 42 bits, the second in the first row cycle
  // while the rows' own bits are still three cycles away
  logic        prefix_first;
  logic        prefix_second;
  logic [41:0] append_bits;
  logic [5:0]  append_count;

  assign prefix_first = state_q == STATE_PREFIX;
  assign prefix_second = state_q == STATE_ROWS && row_q == 7'd0;

  always_comb begin
    if (prefix_first) begin
      append_bits = prefix[41:0];
      append_count = prefix_size >= 7'd42 ? 6'd42 : prefix_size[5:0];
    end else if (prefix_second) begin
      append_bits = {10'd0, prefix[73:42]};
      append_count = prefix_size >= 7'd42 ? 6'(prefix_size - 7'd42) : 6'd0;
    end else begin
      append_bits = bits_valid ? bits : 42'd0;
      append_count = bits_valid ? bits_count : 6'd0;
    end
  end

  // Bits at and above the fill are always zero, so appending is an OR
  logic [47:0] accumulator_q;
  logic [5:0]  fill_q;
  logic [89:0] merged;
  logic [6:0]  fill_sum;
  logic        full;

  assign merged = {42'd0, accumulator_q} | ({48'd0, append_bits} << fill_q);
  assign fill_sum = {1'b0, fill_q} + {1'b0, append_count};
  assign full = fill_sum >= 7'd48;

  always_ff @(posedge clk) begin
    if (!reset_n || state_q == STATE_FINAL) begin
      accumulator_q <= '0;
      fill_q <= '0;
    end else if (full) begin
      accumulator_q <= {6'd0, merged[89:48]};
      fill_q <= 6'(fill_sum - 7'd48);
    end else begin
      accumulator_q <= merged[47:0];
      fill_q <= fill_sum[5:0];
    end
  end

  // HEADER WORD WRITES
  // The last word takes what is left in the accumulator
  logic        write;
  logic [7:0]  address_q;
  logic        write_q;
  logic [7:0]  write_address_q;
  logic [53:0] write_word_q;

  assign write = state_q == STATE_FINAL ? fill_q != 6'd0 : full;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (prefix_first) begin
      address_q <= 8'(KTAB_HEADER_BASE);
    end else if (write) begin
      address_q <= address_q + 8'd1;
    end
    if (write) begin
      write_address_q <= address_q;
      write_word_q <= {state_q == STATE_FINAL ? fill_q : 6'd48, merged[47:0]};
    end
  end

  assign k_wr_en = write_q;
  assign k_bank = info_q.kbank;
  assign k_addr = write_address_q;
  assign k_data = {10'd0, write_word_q};

  // BLOCK HANDOFF
  assign pb_valid = state_q == STATE_HANDOFF;
  assign pb_info.kbank = info_q.kbank;
  assign pb_info.header_words = 7'(address_q - 8'(KTAB_HEADER_BASE));
  assign pb_info.token_start = info_q.token_start;
  assign pb_info.token_end = info_q.token_end;
  assign pb_info.tbank = info_q.tbank;
  assign pb_info.bfinal = info_q.bfinal;
  assign pb_info.group_last = info_q.group_last;

  assign idle = state_q == STATE_RECEIVE && beat_q == 8'd0;

  // CONTROL
  always_ff @(posedge clk) begin
    if (beat && ln_first) begin
      info_q <= ln_info;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= STATE_RECEIVE;
      beat_q <= 8'd0;
      left_q <= 9'd0;
      row_q <= 7'd0;
      drain_q <= 2'd0;
      counting_q <= 1'b0;
    end else begin
      case (state_q)
        STATE_RECEIVE: begin
          if (beat) begin
            counting_q <= 1'b1;
            beat_q <= beat_index + 8'd1;
            if (beat_index == LAST_LITLEN_BEAT) begin
              left_q <= {4'd0, info_q.hdist} + 9'd1;
            end else begin
              left_q <= left_now - {6'd0, beat_count};
            end
            if (ln_last) begin
              beat_q <= 8'd0;
              state_q <= STATE_FLUSH_COUNT;
            end
          end
        end
        STATE_FLUSH_COUNT: begin
          state_q <= STATE_SETTLE;
        end
        STATE_SETTLE: begin
          state_q <= STATE_START;
        end
        STATE_START: begin
          counting_q <= 1'b0;
          state_q <= STATE_BUILD;
        end
        STATE_BUILD: begin
          if (build_done) begin
            state_q <= STATE_PREFIX;
          end
        end
        STATE_PREFIX: begin
          left_q <= 9'd257 + {4'd0, info_q.hlit};
          row_q <= 7'd0;
          state_q <= STATE_ROWS;
        end
        STATE_ROWS: begin
          row_q <= row_q + 7'd1;
          if (row_q == LITLEN_ROWS - 7'd1) begin
            left_q <= {4'd0, info_q.hdist} + 9'd1;
          end else begin
            left_q <= left_q - {6'd0, row_count};
          end
          if (row_q >= LITLEN_ROWS && left_q <= 9'd4) begin
            state_q <= STATE_FLUSH_ROWS;
          end
        end
        STATE_FLUSH_ROWS: begin
          drain_q <= DRAIN_CYCLES;
          state_q <= STATE_DRAIN;
        end
        STATE_DRAIN: begin
          drain_q <= drain_q - 2'd1;
          if (drain_q == 2'd1) begin
            state_q <= STATE_FINAL;
          end
        end
        STATE_FINAL: begin
          state_q <= STATE_HANDOFF;
        end
        STATE_HANDOFF: begin
          if (pb_ready) begin
            state_q <= STATE_RECEIVE;
          end
        end
        default: begin
          state_q <= STATE_RECEIVE;
        end
      endcase
    end
  end

endmodule
