// Code lengths and canonical codes in symbol order for the code table, the distance entries and the length stream.
module henc_cb_emit
  import henc_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  input  logic                result_write,
  input  logic [3:0]          result_depth,
  input  logic [18:0]         result_threshold,
  input  logic [14:0]         result_base,
  input  logic                result_distance,
  output logic                results_free,

  input  logic                launch,
  input  logic [1:0]          launch_region,
  input  length_info_t        launch_info,
  input  logic                alphabet_load,
  input  logic [3:0]          alphabet_longest,
  input  logic [7:0][8:0]     alphabet_large_symbol,
  input  logic [3:0]          alphabet_large_total,
  input  logic [1:0]          alphabet_added,
  output logic                literal_done,
  output logic                block_open,
  output logic                idle,

  output logic                kc_claim,
  output logic                kc_bank,
  input  logic [1:0]          k_busy,
  output logic                k_wr_en,
  output logic                k_bank,
  output logic [7:0]          k_addr,
  output logic [63:0]         k_data,

  output logic                cd_wr_en,
  output logic                cd_bank,
  output logic [4:0]          cd_symbol,
  output logic [18:0]         cd_entry,

  output logic                ln_valid,
  input  logic                ln_ready,
  output logic                ln_first,
  output logic                ln_last,
  output logic [7:0]          ln_lengths,
  output length_info_t        ln_info,

  output logic                w_request,
  output logic [7:0]          w_address,
  input  logic                w_grant,
  input  logic [127:0]        w_read_data
);

  // A symbol's length is one more than the number of depths d whose lightest
  // leaf of length d or less is heavier in (weight, symbol) order. Such a leaf
  // is named by weight and index among equal weights, so a running count of
  // each of those weights gives the symbol's index among its equals. The
  // literal/length alphabet is done first in 143 beats. The tree stage walks
  // the distance alphabet meanwhile into a bank of its own, which is copied
  // into the results at the switch for the last 15 beats.
  localparam int LITERAL_BEATS = 143;
  localparam int DISTANCE_BEATS = 15;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CLAIM,
    STATE_LITERAL,
    STATE_SWITCH,
    STATE_DISTANCE
  } state_t;

  state_t state;

  // A code of length d has d bits, so the upper bits of next_code[d] stay zero.
  function automatic logic [14:0] code_mask(input logic [3:0] length);
    return 15'((16'd1 << length) - 16'd1);
  endfunction

  // ALPHABET RESULTS
  logic [14:1][18:0]     threshold;
  logic [15:1][14:0]     next_code;
  logic [15:1][14:0]     distance_threshold;    // tag, weight, index below 32
  logic [15:2][14:0]     distance_base;
  logic [3:0]            longest;
  logic [7:0][8:0]       large_symbol;
  logic [3:0]            large_total;
  logic [1:0]            added;
  logic [1:0]            region;
  logic                  bank;
  length_info_t          info;

  // BEAT PIPELINE
  logic [7:0]            select_pair;
  logic                  select_valid;
  logic                  select_last;
  logic                  length_valid;
  logic                  length_last;
  logic                  code_valid;
  logic                  code_last;
  logic                  advance_code;
  logic                  advance_length;
  logic                  advance_select;
  logic                  distance_part;
  logic                  codes_done;
  logic [4:0]            select_word;
  logic [4:0]            base_word;
  logic [4:0]            last_word;

  assign distance_part = state == STATE_DISTANCE;
  assign base_word = distance_part ? 5'd18 : 5'd0;
  assign last_word = distance_part ? 5'd19 : 5'd17;
  assign select_word = base_word + select_pair[7:3];

  // COPY WORD
  // The next word is read while the last pair of a word is taken.
  logic [127:0]          word_data;
  logic                  word_valid;
  logic                  word_fresh;
  logic                  fetch_open;
  logic [127:0]          pair_source;

  assign pair_source = word_fresh ? w_read_data : word_data;
  assign fetch_open = (state == STATE_CLAIM || state == STATE_LITERAL || state == STATE_DISTANCE) && select_valid
                      && (!word_valid || (select_pair[2:0] == 3'd7 && advance_select && select_word != last_word));
  assign w_request = fetch_open && !word_fresh;
  assign w_address = {1'b0, region, word_valid ? select_word + 5'd1 : select_word};

  // SELECT STAGE
  logic [1:0][7:0]       select_byte;
  logic [1:0]            select_large;
  logic [1:0][2:0]       select_rank;
  logic [1:0]            select_used;
  logic [1:0][8:0]       select_symbol;
  logic [1:0][7:0]       lane_byte;
  logic [1:0]            lane_large;
  logic [1:0][2:0]       lane_rank;
  logic [1:0]            lane_used;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      select_symbol[lane] = {select_pair, 1'(lane)};
      select_byte[lane] = pair_source[8*{select_pair[2:0], 1'(lane)} +: 8];
      select_large[lane] = 1'b0;
      select_rank[lane] = '0;
      for (int entry = 0; entry < 8; entry++) begin
        if (4'(entry) < large_total && large_symbol[entry] == select_symbol[lane]) begin
          select_large[lane] = 1'b1;
          select_rank[lane] = 3'(entry);
        end
      end
      if (select_symbol[lane] < 9'd2 && added[lane]) begin
        select_byte[lane] = 8'd1;
      end
      select_used[lane] = select_large[lane] || select_byte[lane] != '0;
    end
  end

  // LENGTH STAGE
  logic [1:0][3:0]       lane_length;
  logic [14:1][8:0]      match_count;
  logic [14:1][1:0]      match_step;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_length[lane] = lane_used[lane] ? 4'd1 : 4'd0;
    end
    for (int depth = 1; depth <= 14; depth++) begin
      logic [1:0]  tag;
      logic [7:0]  value;
      logic [8:0]  index;
      logic [1:0]  less;
      logic [1:0]  equal;
      logic        before_first;
      logic        before_second;
      tag = threshold[depth][18:17];
      value = threshold[depth][16:9];
      index = threshold[depth][8:0];
      before_first = match_count[depth] < index;
      before_second = match_count[depth] + 9'd1 < index;
      for (int lane = 0; lane < 2; lane++) begin
        equal[lane] = lane_used[lane] && !lane_large[lane] && lane_byte[lane] == value;
        if (tag == 2'd1) begin
          if (lane_large[lane]) begin
            less[lane] = 1'b0;
          end else if (lane_byte[lane] < value) begin
            less[lane] = 1'b1;
          end else if (equal[lane]) begin
            less[lane] = (lane == 1 && equal[0]) ? before_second : before_first;
          end else begin
            less[lane] = 1'b0;
          end
        end else if (tag == 2'd2) begin
          less[lane] = !lane_large[lane] || lane_rank[lane] < index[2:0];
        end else begin
          less[lane] = 1'b1;
        end
        // The lightest leaves of each length bound fall in key order, so the
        // depths that count form a run from depth 1.
        if (4'(depth) < longest && less[lane] && lane_used[lane]) begin
          lane_length[lane] = 4'(depth + 1);
        end
      end
      match_step[depth] = 2'(equal[0]) + 2'(equal[1]);
    end
  end

  // CODE STAGE
  logic [1:0][3:0]       code_length;
  logic [1:0][14:0]      code_value;
  logic [1:0][14:0]      code_reversed;
  logic [1:0][31:0]      table_entry;
  logic [7:0]            code_pair;
  logic [7:0]            length_pair;

  always_comb begin
    code_value = '0;
    for (int depth = 1; depth <= 15; depth++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (code_length[lane] == 4'(depth)) begin
          code_value[lane] = next_code[depth];
        end
      end
    end
    if (code_length[0] == code_length[1]) begin
      code_value[1] = code_value[1] + 15'd1;
    end
    for (int lane = 0; lane < 2; lane++) begin
      for (int bit_index = 0; bit_index < 15; bit_index++) begin
        code_reversed[lane][bit_index] = code_value[lane][14 - bit_index];
      end
      code_reversed[lane] = code_reversed[lane] >> (4'd15 - code_length[lane]);
      if (code_length[lane] == '0) begin
        code_reversed[lane] = '0;
      end
      table_entry[lane] = {12'd0, code_length[lane], 1'b0, code_reversed[lane]};
    end
  end

  // OUTPUT BEAT
  // A distance beat also writes its two distance entries, one a cycle.
  logic [7:0]  out_beat;
  logic [7:0]  out_lengths;
  logic [63:0] out_entries;
  logic        out_valid;
  logic        out_last;
  logic        out_distance;
  logic [1:0]  entries_left;
  logic        beat_sent;
  logic        beat_taken;
  logic        output_free;

  // The pipeline fills while the code table bank is claimed, and the first
  // beat, which also writes the bank, waits for the claim.
  assign ln_valid = out_valid && !beat_sent && (!out_last || entries_left == '0) && state != STATE_CLAIM;
  assign beat_taken = ln_valid && ln_ready;
  assign ln_first = out_valid && out_beat == '0;
  assign ln_last = out_last;
  assign ln_lengths = out_lengths;
  // The bank field is the claimed bank, which stays until the block ends.
  always_comb begin
    ln_info = info;
    ln_info.kbank = bank;
  end
  assign output_free = !out_valid || ((beat_sent || beat_taken) && entries_left <= 2'd1 && (entries_left == '0 || cd_wr_en));

  assign k_wr_en = beat_taken && !out_distance;
  assign k_bank = bank;
  assign k_addr = out_beat;
  assign k_data = out_entries;

  assign cd_wr_en = out_valid && entries_left != '0;
  assign cd_bank = bank;
  assign cd_symbol = {out_beat[3:0] - 4'd15, entries_left == 2'd1};
  assign cd_entry = (entries_left == 2'd1) ? {out_entries[51:48], out_entries[46:32]} : {out_entries[19:16], out_entries[14:0]};

  assign advance_code = code_valid && output_free;
  assign advance_length = length_valid && (!code_valid || advance_code);
  assign advance_select = select_valid && (!length_valid || advance_length) && (word_valid || word_fresh);
  assign literal_done = state == STATE_SWITCH;
  assign block_open = state == STATE_CLAIM || state == STATE_LITERAL || state == STATE_SWITCH;
  // The results are free once the last distance pair has its code, while its
  // beat and entries may still be on their way out.
  assign results_free = state == STATE_IDLE || codes_done;
  assign kc_claim = state == STATE_CLAIM && !k_busy[bank];
  assign kc_bank = bank;
  assign idle = state == STATE_IDLE;

  // REGISTERS
  always_ff @(posedge clk) begin
    if (launch) begin
      region <= launch_region;
      info <= launch_info;
    end
    if (alphabet_load) begin
      longest <= alphabet_longest;
      large_symbol <= alphabet_large_symbol;
      large_total <= alphabet_large_total;
      added <= alphabet_added;
    end
    if (advance_select) begin
      lane_byte <= select_byte;
      lane_large <= select_large;
      lane_rank <= select_rank;
      lane_used <= select_used;
      length_pair <= select_pair;
    end
    if (advance_length) begin
      code_length <= lane_length;
      code_pair <= length_pair;
    end
    if (advance_code) begin
      out_lengths <= {code_length[1], code_length[0]};
      out_entries <= {table_entry[1], table_entry[0]};
    end
  end

  // NEXT CODES
  // Reset as well as loaded: synthesis merges the load of a next code into
  // its increment, and a four-state simulation would then keep the power-up
  // X of its top bit.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_code <= '0;
    end else begin
      if (result_write && !result_distance) begin
        next_code[result_depth + 4'd1] <= result_base & code_mask(result_depth + 4'd1);
      end
      if (alphabet_load && state == STATE_SWITCH) begin
        next_code[15:2] <= distance_base;
      end
      if (alphabet_load) begin
        next_code[1] <= '0;
      end
      if (advance_code) begin
        for (int depth = 1; depth <= 15; depth++) begin
          next_code[depth] <= (next_code[depth] + 15'(code_length[0] == 4'(depth)) + 15'(code_length[1] == 4'(depth))) & code_mask(4'(depth));
        end
      end
    end
  end

  // Depth 15 is written but never read.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      distance_threshold <= '0;
      distance_base <= '0;
    end else if (result_write && result_distance) begin
      distance_threshold[result_depth] <= {result_threshold[18:9], result_threshold[4:0]};
      distance_base[result_depth + 4'd1] <= result_base & code_mask(result_depth + 4'd1);
    end
  end

  // THRESHOLDS AND MATCH COUNTS
  // Reset as well as loaded: synthesis merges the clear of the match counts
  // into their increment, and a four-state simulation would then keep the
  // power-up X of every count.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      threshold <= '0;
    end else if (alphabet_load && state == STATE_SWITCH) begin
      // A distance alphabet has at most 30 leaves, so an index among equal
      // weights fits in five bits.
      for (int depth = 1; depth <= 14; depth++) begin
        threshold[depth] <= {distance_threshold[depth][14:5], 4'd0, distance_threshold[depth][4:0]};
      end
    end else if (result_write && !result_distance && result_depth <= 4'd14) begin
      threshold[result_depth] <= result_threshold;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match_count <= '0;
    end else if (advance_length) begin
      for (int depth = 1; depth <= 14; depth++) begin
        match_count[depth] <= match_count[depth] + 9'(match_step[depth]);
      end
    end else if (alphabet_load) begin
      match_count <= '0;
    end
  end

  // The copy word register loads only in the cycle after a granted read.
  logic word_clk;

  henc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_fresh),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= w_read_data;
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      bank <= 1'b0;
      select_valid <= 1'b0;
      select_last <= 1'b0;
      select_pair <= '0;
      length_valid <= 1'b0;
      length_last <= 1'b0;
      code_valid <= 1'b0;
      code_last <= 1'b0;
      out_valid <= 1'b0;
      out_beat <= '0;
      out_last <= 1'b0;
      out_distance <= 1'b0;
      entries_left <= '0;
      beat_sent <= 1'b0;
      word_valid <= 1'b0;
      word_fresh <= 1'b0;
      codes_done <= 1'b0;
    end else begin
      word_fresh <= fetch_open && w_grant;
      if (word_fresh) begin
        word_valid <= 1'b1;
      end else if (advance_select && select_pair[2:0] == 3'd7) begin
        word_valid <= 1'b0;
      end
      if (advance_select) begin
        select_pair <= select_pair + 8'd1;
        if (select_last) begin
          select_valid <= 1'b0;
        end
        select_last <= distance_part ? select_pair == 8'(DISTANCE_BEATS - 2) : select_pair == 8'(LITERAL_BEATS - 2);
      end
      if (advance_select) begin
        length_valid <= 1'b1;
        length_last <= select_last;
      end else if (advance_length) begin
        length_valid <= 1'b0;
      end
      if (advance_length) begin
        code_valid <= 1'b1;
        code_last <= length_last;
      end else if (advance_code) begin
        code_valid <= 1'b0;
      end
      if (advance_code) begin
        out_valid <= 1'b1;
        out_beat <= distance_part ? 8'(LITERAL_BEATS) + code_pair : code_pair;
        out_last <= code_last && distance_part;
        out_distance <= distance_part;
        entries_left <= distance_part ? 2'd2 : 2'd0;
        beat_sent <= 1'b0;
      end else begin
        if (beat_taken) begin
          beat_sent <= 1'b1;
        end
        if (cd_wr_en) begin
          entries_left <= entries_left - 2'd1;
        end
        if (output_free) begin
          out_valid <= 1'b0;
        end
      end
      case (state)
        STATE_IDLE: begin
          if (launch) begin
            state <= STATE_CLAIM;
            select_valid <= 1'b1;
            select_last <= 1'b0;
            select_pair <= '0;
            word_valid <= 1'b0;
          end
        end
        STATE_CLAIM: begin
          if (!k_busy[bank]) begin
            state <= STATE_LITERAL;
          end
        end
        STATE_LITERAL: begin
          if (advance_code && code_last) begin
            state <= STATE_SWITCH;
          end
        end
        STATE_SWITCH: begin
          if (alphabet_load) begin
            state <= STATE_DISTANCE;
            select_valid <= 1'b1;
            select_last <= 1'b0;
            select_pair <= '0;
            word_valid <= 1'b0;
          end
        end
        default: begin
          if (advance_code && code_last) begin
            codes_done <= 1'b1;
          end
          if (beat_taken && out_last) begin
            state <= STATE_IDLE;
            bank <= !bank;
            codes_done <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
