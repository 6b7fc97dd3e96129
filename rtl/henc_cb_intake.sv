// Block count intake into the work store, with the high parts of large counts in side lists.
module henc_cb_intake (
  input  logic           clk,
  input  logic           reset_n,

  input  logic           start,
  input  logic [1:0]     region,
  input  logic           empty,

  input  logic           cr_valid,
  input  logic [4:0]     cr_word,
  input  logic [255:0]   cr_data,
  input  logic           cr_last,

  output logic           w_request,
  output logic [7:0]     w_address,
  output logic [127:0]   w_data,

  output logic           busy
);

  // Counts reach 2,049 at most, so a count field is 12 bits wide and a block
  // holds at most eight counts of 256 or more per alphabet. Each word keeps the
  // low count bytes. A count of 256 or more also adds {word, lane, high nibble}
  // to the side list of its alphabet, which is written after word 19.

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WORDS,
    STATE_SETTLE,
    STATE_FLUSH_LITERAL,
    STATE_FLUSH_DISTANCE
  } state_t;

  state_t state;
  logic [1:0]          region_q;
  logic                empty_q;
  logic [4:0]          empty_word;
  logic                word_valid;
  logic [4:0]          word;
  logic [255:0]        word_data;
  logic                word_last;

  logic [15:0][11:0]   count;
  logic [15:0]         heavy;
  logic [15:0][3:0]    order;
  logic [3:0]          running;
  logic [7:0]          entry_write;
  logic [7:0][12:0]    entry_value;

  logic [7:0][12:0]    literal_entry;
  logic [3:0]          literal_count;
  logic [7:0][12:0]    distance_entry;
  logic [3:0]          distance_count;
  logic                distance_word;
  logic [3:0]          list_count;

  // WORD SOURCE
  // An empty block has no count read; its twenty words are made here as zeros.
  always_comb begin
    if (empty_q) begin
      word_valid = state == STATE_WORDS;
      word = empty_word;
      word_data = '0;
      word_last = empty_word == 5'd19;
    end else begin
      word_valid = state == STATE_WORDS && cr_valid;
      word = cr_word;
      word_data = cr_data;
      word_last = cr_last;
    end
  end

  // FIELD FIXES
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      count[lane] = word_data[16*lane +: 12];
    end
    if (word == 5'd16) begin
      count[0] = 12'd1;
    end
    if (word == 5'd17 || word == 5'd19) begin
      count[14] = '0;
      count[15] = '0;
    end
  end

  // SIDE LIST ENTRIES
  // The place of a heavy lane among the heavy lanes of its word is counted in
  // groups of four and kept for a cycle with its nibble. The list entries are
  // filled in the next cycle.
  logic [15:0]       heavy_q;
  logic [15:0][3:0]  nibble_q;
  logic [15:0][3:0]  heavy_before;
  logic [15:0][3:0]  heavy_before_q;
  logic [3:0]        word_heavy_q;
  logic [4:0]        heavy_word;
  logic              heavy_valid;
  logic [3:0][2:0]   group_heavy;
  logic [3:0][3:0]   group_before;

  assign distance_word = heavy_word >= 5'd18;
  assign list_count = distance_word ? distance_count : literal_count;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      heavy[lane] = count[lane][11:8] != '0;
    end
    for (int group = 0; group < 4; group++) begin
      group_heavy[group] = 3'(heavy[4*group]) + 3'(heavy[4*group+1]) + 3'(heavy[4*group+2]) + 3'(heavy[4*group+3]);
    end
    group_before[0] = '0;
    group_before[1] = 4'(group_heavy[0]);
    group_before[2] = 4'(group_heavy[0]) + 4'(group_heavy[1]);
    group_before[3] = 4'(group_heavy[0]) + 4'(group_heavy[1]) + 4'(group_heavy[2]);
    for (int group = 0; group < 4; group++) begin
      heavy_before[4*group] = group_before[group];
      heavy_before[4*group+1] = group_before[group] + 4'(heavy[4*group]);
      heavy_before[4*group+2] = group_before[group] + 4'(heavy[4*group]) + 4'(heavy[4*group+1]);
      heavy_before[4*group+3] = group_before[group] + 4'(heavy[4*group]) + 4'(heavy[4*group+1]) + 4'(heavy[4*group+2]);
    end
    for (int lane = 0; lane < 16; lane++) begin
      order[lane] = list_count + heavy_before_q[lane];
    end
    running = list_count + word_heavy_q;
    entry_write = '0;
    entry_value = '0;
    for (int entry = 0; entry < 8; entry++) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (heavy_q[lane] && order[lane] == 4'(entry)) begin
          entry_write[entry] = 1'b1;
          entry_value[entry] = entry_value[entry] | {heavy_word, 4'(lane), nibble_q[lane]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      heavy_valid <= 1'b0;
    end else begin
      heavy_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      heavy_q <= heavy;
      heavy_word <= word;
      heavy_before_q <= heavy_before;
      word_heavy_q <= group_before[3] + 4'(group_heavy[3]);
      for (int lane = 0; lane < 16; lane++) begin
        nibble_q[lane] <= count[lane][11:8];
      end
    end
    for (int entry = 0; entry < 8; entry++) begin
      if (heavy_valid && entry_write[entry] && !distance_word) begin
        literal_entry[entry] <= entry_value[entry];
      end
      if (heavy_valid && entry_write[entry] && distance_word) begin
        distance_entry[entry] <= entry_value[entry];
      end
    end
  end

  // WORK STORE WRITES
  always_comb begin
    w_request = 1'b0;
    w_address = {1'b0, region_q, 5'd0};
    w_data = '0;
    case (state)
      STATE_WORDS: begin
        w_request = word_valid;
        w_address = {1'b0, region_q, word};
        for (int lane = 0; lane < 16; lane++) begin
          w_data[8*lane +: 8] = count[lane][7:0];
        end
      end
      STATE_FLUSH_LITERAL: begin
        w_request = 1'b1;
        w_address = {1'b0, region_q, 5'd20};
        w_data = {16'd0, literal_count, 4'd0, literal_entry};
      end
      STATE_FLUSH_DISTANCE: begin
        w_request = 1'b1;
        w_address = {1'b0, region_q, 5'd21};
        w_data = {16'd0, distance_count, 4'd0, distance_entry};
      end
      default: begin
      end
    endcase
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      region_q <= '0;
      empty_q <= 1'b0;
      empty_word <= '0;
      literal_count <= '0;
      distance_count <= '0;
    end else begin
      if (heavy_valid) begin
        if (distance_word) begin
          distance_count <= running;
        end else begin
          literal_count <= running;
        end
      end
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_WORDS;
            region_q <= region;
            empty_q <= empty;
            empty_word <= '0;
            literal_count <= '0;
            distance_count <= '0;
          end
        end
        STATE_WORDS: begin
          if (empty_q) begin
            empty_word <= empty_word + 5'd1;
          end
          if (word_valid && word_last) begin
            state <= STATE_SETTLE;
          end
        end
        STATE_SETTLE: begin
          state <= STATE_FLUSH_LITERAL;
        end
        STATE_FLUSH_LITERAL: begin
          state <= STATE_FLUSH_DISTANCE;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign busy = state != STATE_IDLE;

endmodule
