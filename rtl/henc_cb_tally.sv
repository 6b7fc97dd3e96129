// Weight tally of one alphabet of a block and its leaf stream in (weight, symbol) order.
module henc_cb_tally (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             start,
  input  logic [1:0]       region,
  input  logic             distance,
  output logic             tallied,
  output logic [8:0]       used_total,
  output logic [4:0]       highest,
  output logic [1:0]       added,

  input  logic             stream_start,
  input  logic [1:0]       leaf_take,
  output logic [1:0]       leaf_ready,
  output logic [1:0][11:0] leaf_weight,
  output logic [18:0]      leaf_key,
  output logic [7:0][8:0]  large_symbol,
  output logic [3:0]       large_total,
  output logic             idle,
  output logic             passing,

  output logic             w_request,
  output logic             w_write,
  output logic [7:0]       w_address,
  output logic [127:0]     w_data,
  input  logic             w_grant,
  input  logic [127:0]     w_read_data
);

  // Weights 1 to 62 are counted in flops (SMALL), 63 to 255 in work store
  // words 96 to 127 with a read-modify-write each (at most 32 symbols, as the
  // weights add up to 2,049 at most), and weights of 256 and more, at most
  // eight, in a list sorted by weight (LARGE). The leaf stream gives equal
  // weights in symbol order, so a leaf is named by its weight and its index
  // among equal weights, or by its place in LARGE.
  localparam logic [7:0] HISTOGRAM_BASE = 8'd96;
  localparam int SMALL_LIMIT = 62;

  typedef enum logic [3:0] {
    PHASE_SWEEP,
    PHASE_IDLE,
    PHASE_SIDE_READ,
    PHASE_SIDE_TAKE,
    PHASE_PASS,
    PHASE_RULE,
    PHASE_HELD,
    PHASE_STREAM
  } phase_t;

  typedef enum logic [1:0] {
    SPECIAL_NONE,
    SPECIAL_READ,
    SPECIAL_WRITE,
    SPECIAL_LARGE
  } special_t;

  typedef enum logic [2:0] {
    SOURCE_SMALL,
    SOURCE_MIDDLE_READ,
    SOURCE_MIDDLE_TAKE,
    SOURCE_MIDDLE,
    SOURCE_LARGE,
    SOURCE_DONE
  } source_t;

  phase_t   phase;
  special_t special;
  source_t  source;

  logic [1:0]                region_q;
  logic [4:0]                first_word;
  logic [7:0][12:0]          side_entry;
  logic [3:0]                side_total;
  logic [SMALL_LIMIT:1][8:0] small_count;
  logic [31:0]               histogram_words;
  logic                      used_zero;
  logic                      used_one;
  logic [8:0]                used_count;

  // PASS TAKE STAGE
  // Groups of eight lanes are taken from the word register, or from the read
  // data in the cycle after a read, and counted one cycle later. The next
  // word is read when the last group of a word is taken.
  logic [4:0]                take_word;
  logic                      take_group;
  logic [4:0]                take_place;
  logic                      take_more;
  logic [127:0]              word_data;
  logic                      word_ok;
  logic                      word_fresh;
  logic                      read_wanted;
  logic                      read_early;
  logic                      special_busy;
  logic [127:0]              lane_source;
  logic                      take_group_now;
  logic [7:0]                side_here;
  logic [7:0][3:0]           take_nibble;
  logic [7:0]                take_large;

  assign take_place = first_word + take_word;
  assign lane_source = word_fresh ? w_read_data : word_data;

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      side_here[entry] = 4'(entry) < side_total && side_entry[entry][12:8] == take_place
                         && side_entry[entry][7] == take_group;
    end
    for (int lane = 0; lane < 8; lane++) begin
      take_nibble[lane] = '0;
      take_large[lane] = 1'b0;
      for (int entry = 0; entry < 8; entry++) begin
        if (side_here[entry] && side_entry[entry][6:4] == 3'(lane)) begin
          take_large[lane] = 1'b1;
          take_nibble[lane] = side_entry[entry][3:0];
        end
      end
    end
  end

  // PASS COUNT STAGE
  logic                      count_valid;
  logic [4:0]                count_word;
  logic                      count_group;
  logic                      count_last;
  logic [7:0][7:0]           lane_byte;
  logic [7:0][3:0]           lane_nibble;
  logic [7:0]                lane_large;
  logic [7:0]                lane_special;
  logic [7:0]                lane_used;
  logic [7:0]                special_done;
  logic [7:0]                special_left;
  logic [2:0]                special_lane;
  logic [3:0]                used_step;
  logic [8:0]                lane_symbol;
  logic                      count_done;
  logic                      count_groups;

  always_comb begin
    used_step = '0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_special[lane] = lane_large[lane] || lane_byte[lane] > 8'(SMALL_LIMIT);
      lane_used[lane] = lane_large[lane] || lane_byte[lane] != '0;
      used_step = used_step + 4'(lane_used[lane]);
    end
    special_left = lane_special & ~special_done;
    special_lane = '0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (special_left[lane]) begin
        special_lane = 3'(lane);
      end
    end
    lane_symbol = {count_word, count_group, special_lane};
  end

  assign count_groups = count_valid && special == SPECIAL_NONE && special_done == '0;
  assign count_done = count_valid && special == SPECIAL_NONE && special_left == '0;
  assign take_group_now = phase == PHASE_PASS && take_more && (word_ok || word_fresh) && (!count_valid || count_done);
  assign read_wanted = phase == PHASE_PASS && take_more && !word_ok && !word_fresh;
  assign read_early = take_group_now && take_group && take_place != 5'd17 && take_place != 5'd19;
  assign special_busy = special == SPECIAL_READ || special == SPECIAL_WRITE;

  always_ff @(posedge clk) begin
    if (take_group_now) begin
      for (int lane = 0; lane < 8; lane++) begin
        lane_byte[lane] <= lane_source[8*{take_group, 3'(lane)} +: 8];
      end
      lane_large <= take_large;
      lane_nibble <= take_nibble;
      count_word <= take_word;
      count_group <= take_group;
      count_last <= take_group && (take_place == 5'd17 || take_place == 5'd19);
    end
  end

  // LARGE WEIGHT LIST
  // Entries stay sorted by weight. Symbols arrive in increasing order, so an
  // entry of equal weight stays ahead of the new one. A new entry is held for
  // a cycle before it is placed.
  logic [7:0][11:0] large_weight;
  logic [11:0]      insert_weight;
  logic [8:0]       insert_symbol;
  logic [7:0]       insert_after;
  logic [7:0]       insert_here;
  logic             large_insert;

  assign large_insert = special == SPECIAL_LARGE;

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      insert_after[entry] = 4'(entry) < large_total && large_weight[entry] <= insert_weight;
    end
    insert_here[0] = !insert_after[0];
    for (int entry = 1; entry < 8; entry++) begin
      insert_here[entry] = !insert_after[entry] && insert_after[entry-1];
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid && special == SPECIAL_NONE) begin
      insert_weight <= {lane_nibble[special_lane], lane_byte[special_lane]};
      insert_symbol <= lane_symbol;
    end
    if (large_insert) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (insert_here[entry]) begin
          large_weight[entry] <= insert_weight;
          large_symbol[entry] <= insert_symbol;
        end else if (!insert_after[entry]) begin
          large_weight[entry] <= large_weight[(entry+7)%8];
          large_symbol[entry] <= large_symbol[(entry+7)%8];
        end
      end
    end
  end

  // MIDDLE WEIGHT HISTOGRAM IN THE WORK STORE
  logic [7:0]   middle_value;
  logic [127:0] middle_word;

  assign middle_value = lane_byte[special_lane];

  // Each slot has its own incrementer so the read data meets the write port fast.
  always_comb begin
    middle_word = '0;
    for (int slot = 0; slot < 8; slot++) begin
      middle_word[16*slot +: 6] = w_read_data[16*slot +: 6] + 6'(middle_value[2:0] == 3'(slot));
    end
  end

  // SMALL WEIGHT HISTOGRAM
  logic [7:0][63:0]          lane_hot;
  logic [SMALL_LIMIT:1][3:0] small_step;
  logic [SMALL_LIMIT:1][8:0] small_addend;
  logic                      small_clear;
  logic                      rule_add;
  logic [1:0]                rule_count;
  logic                      count_clk;
  logic                      count_load;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      // Bit 0 and bit 63 of the decode are never counted.
      lane_hot[lane] = (lane_byte[lane][7:6] == 2'd0 && !lane_large[lane]) ? (64'd1 << lane_byte[lane][5:0]) : '0;
    end
    for (int value = 1; value <= SMALL_LIMIT; value++) begin
      small_step[value] = '0;
      for (int lane = 0; lane < 8; lane++) begin
        small_step[value] = small_step[value] + 4'(lane_hot[lane][value]);
      end
      small_addend[value] = count_groups ? 9'(small_step[value]) : '0;
    end
    small_addend[1] = small_addend[1] | (rule_add ? 9'(rule_count) : '0);
  end

  assign small_clear = phase == PHASE_IDLE && start;
  assign rule_add = phase == PHASE_RULE && used_count < 9'd2;
  assign rule_count = 2'(!used_zero) + 2'(!used_one && (used_count == '0 || used_zero));
  assign count_load = small_clear || count_groups || rule_add;

  henc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int value = 1; value <= SMALL_LIMIT; value++) begin
      small_count[value] <= (small_clear ? '0 : small_count[value]) + small_addend[value];
    end
  end

  // COUNT WORD
  logic word_clk;
  logic word_load;

  assign word_load = word_fresh;

  henc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= w_read_data;
  end

  // LEAF STREAM
  // The current bucket (CURRENT) and the one after it (FOLLOWING) are kept in
  // registers, so two leaves can be taken every cycle. The lowest bucket not
  // yet loaded is found meanwhile for FOLLOWING.
  function automatic logic [5:0] lowest_word(input logic [31:0] bits);
    logic [31:0]      found;
    logic [31:0][4:0] place;
    for (int i = 0; i < 32; i++) begin
      found[i] = bits[i];
      place[i] = '0;
    end
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 0; i + span < 32; i = i + 2 * span) begin
        if (!found[i]) begin
          place[i] = place[i + span] | 5'(span);
        end
        found[i] = found[i] | found[i + span];
      end
    end
    return {found[0], place[0]};
  endfunction

  logic                   current_open;
  logic                   current_multi;
  logic [7:0]             current_value;
  logic [8:0]             current_index;
  logic [8:0]             current_left;
  logic                   following_valid;
  logic [7:0]             following_value;
  logic [8:0]             following_count;
  logic [SMALL_LIMIT:1]   small_left;
  logic [7:0]             middle_left;
  logic [63:0]            small_candidates;
  logic [7:0]             group_any;
  logic [7:0]             group_first;
  logic [63:0]            small_first_hot;
  logic [8:0]             small_first_count;
  logic [5:0]             small_first_value;
  logic [4:0]             middle_word_index;
  logic [4:0]             middle_next;
  logic                   middle_found;
  logic [7:0][5:0]        middle_count;
  logic [7:0]             middle_candidates;
  logic [2:0]             middle_first_slot;
  logic [5:0]             middle_first_count;
  logic [7:0]             middle_first_hot;
  logic [3:0]             large_index;
  logic [1:0][11:0]       large_head;
  logic                   clear_pending;
  logic                   candidate_found;
  logic                   exhausted;
  logic [7:0]             candidate_value;
  logic [8:0]             candidate_count;
  logic [5:0]             word_first;

  always_comb begin
    small_candidates = {1'b0, small_left, 1'b0};
    // The first candidate is found with a prefix OR, which also selects its
    // count, so no index has to be formed before the count is read.
    // Groups of eight keep the search for the lowest bit shallow.
    for (int group = 0; group < 8; group++) begin
      group_any[group] = |small_candidates[8*group +: 8];
    end
    for (int group = 0; group < 8; group++) begin
      group_first[group] = group_any[group] && ((group_any & ((8'd1 << group) - 8'd1)) == '0);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        small_first_hot[8*group + bit_index] = group_first[group] && small_candidates[8*group + bit_index]
          && ((small_candidates[8*group +: 8] & ((8'd1 << bit_index) - 8'd1)) == '0);
      end
    end
    small_first_count = '0;
    small_first_value = '0;
    for (int value = 1; value <= SMALL_LIMIT; value++) begin
      if (small_first_hot[value]) begin
        small_first_count = small_first_count | small_count[value];
        small_first_value = small_first_value | 6'(value);
      end
    end
    word_first = lowest_word(histogram_words);
    middle_found = word_first[5];
    middle_next = word_first[4:0];
    middle_candidates = middle_left;
    middle_first_hot = middle_candidates & ~(middle_candidates << 1) & ~(middle_candidates << 2) & ~(middle_candidates << 3)
                       & ~(middle_candidates << 4) & ~(middle_candidates << 5) & ~(middle_candidates << 6) & ~(middle_candidates << 7);
    middle_first_slot = '0;
    middle_first_count = '0;
    for (int slot = 0; slot < 8; slot++) begin
      if (middle_first_hot[slot]) begin
        middle_first_slot = middle_first_slot | 3'(slot);
        middle_first_count = middle_first_count | middle_count[slot];
      end
    end
    if (source == SOURCE_SMALL) begin
      candidate_found = |small_left;
      candidate_value = {2'd0, small_first_value};
      candidate_count = small_first_count;
    end else begin
      candidate_found = source == SOURCE_MIDDLE && middle_candidates != '0;
      candidate_value = {middle_word_index, middle_first_slot};
      candidate_count = {3'd0, middle_first_count};
    end
  end

  // A leaf that ends its source with no second leaf in sight moves to CARRY,
  // so that the search for the next bucket can go on under it.
  logic [1:0]        head_ready;
  logic [1:0][11:0]  head_weight;
  logic [18:0]       head_key;
  logic [1:0]        head_take;
  logic              carry_valid;
  logic [11:0]       carry_weight;
  logic [18:0]       carry_key;
  logic              capture;
  logic              stream_large;

  always_comb begin
    head_ready = '0;
    head_weight[0] = {4'd0, current_value};
    head_weight[1] = current_multi ? {4'd0, current_value} : {4'd0, following_value};
    head_key = {2'd1, current_value, current_index};
    if (stream_large) begin
      head_ready[0] = large_index < large_total;
      head_ready[1] = large_index + 4'd1 < large_total;
      head_weight[0] = large_head[0];
      head_weight[1] = large_head[1];
      head_key = {2'd2, 14'd0, large_index[2:0]};
    end else if (current_open) begin
      head_ready[0] = 1'b1;
      head_ready[1] = current_multi || following_valid;
    end
    leaf_ready[0] = carry_valid || head_ready[0];
    leaf_ready[1] = carry_valid ? head_ready[0] : head_ready[1];
    leaf_weight[0] = carry_valid ? carry_weight : head_weight[0];
    leaf_weight[1] = carry_valid ? head_weight[0] : head_weight[1];
    leaf_key = carry_valid ? carry_key : head_key;
    capture = head_ready[0] && !head_ready[1] && (carry_valid ? leaf_take == 2'd1 : leaf_take == 2'd0);
    if (carry_valid) begin
      head_take = (leaf_take == 2'd2) ? 2'd1 : 2'd0;
    end else begin
      head_take = leaf_take;
    end
    if (capture) begin
      head_take = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      carry_weight <= head_weight[0];
      carry_key <= head_key;
    end
  end

  // The two front weights of LARGE are kept in registers, ahead of the take.
  logic [3:0][11:0] large_ahead;

  always_comb begin
    for (int step = 0; step < 4; step++) begin
      large_ahead[step] = large_weight[large_index[2:0] + 3'(step)];
    end
  end

  always_ff @(posedge clk) begin
    if (!stream_large) begin
      large_head[0] <= large_weight[0];
      large_head[1] <= large_weight[1];
    end else begin
      large_head[0] <= large_ahead[head_take];
      large_head[1] <= large_ahead[head_take + 2'd1];
    end
  end

  // A source found empty moves on a cycle later, as nothing refills it meanwhile.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      exhausted <= 1'b0;
    end else begin
      exhausted <= phase == PHASE_STREAM && (source == SOURCE_SMALL || source == SOURCE_MIDDLE)
                   && !current_open && !following_valid && !candidate_found && !exhausted;
    end
  end

  // Bucket moves for the taken leaves
  logic       current_spent;
  logic       following_used;
  logic       split_take;
  logic       current_one;
  logic       current_two;

  assign current_one = current_open && !current_multi;
  assign current_two = current_left == 9'd2;

  assign split_take = current_open && head_take == 2'd2 && current_one;
  assign current_spent = !current_open || split_take || (head_take == 2'd1 && current_one) || (head_take == 2'd2 && current_two);
  assign following_used = current_spent && following_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_open <= 1'b0;
      current_multi <= 1'b0;
      following_valid <= 1'b0;
    end else if (phase == PHASE_HELD && stream_start) begin
      current_open <= 1'b0;
      following_valid <= 1'b0;
      for (int value = 1; value <= SMALL_LIMIT; value++) begin
        small_left[value] <= small_count[value] != '0;
      end
    end else if (phase == PHASE_STREAM && source == SOURCE_MIDDLE_TAKE) begin
      for (int slot = 0; slot < 8; slot++) begin
        middle_left[slot] <= w_read_data[16*slot +: 6] != '0;
      end
    end else if (phase == PHASE_STREAM && (source == SOURCE_SMALL || source == SOURCE_MIDDLE)) begin
      if (current_spent) begin
        // CURRENT is used up, so FOLLOWING moves in
        current_open <= following_valid;
        current_value <= following_value;
        current_index <= '0;
        current_left <= following_count;
        current_multi <= following_count > 9'd1;
        if (split_take) begin
          current_index <= 9'd1;
          current_left <= following_count - 9'd1;
          current_open <= following_count != 9'd1;
          current_multi <= following_count > 9'd2;
        end
      end else begin
        current_index <= current_index + 9'(head_take);
        current_left <= current_left - 9'(head_take);
        current_multi <= current_left > 9'(head_take) + 9'd1;
      end
      // FOLLOWING is refilled in the cycle after it empties, so the refill does
      // not wait for the take, which comes late from the tree stage.
      if (following_used) begin
        following_valid <= 1'b0;
      end
      if (!following_valid) begin
        following_valid <= candidate_found;
        if (candidate_found) begin
          following_value <= candidate_value;
          following_count <= candidate_count;
          if (source == SOURCE_SMALL) begin
            small_left <= small_left & ~small_first_hot[SMALL_LIMIT:1];
          end else begin
            middle_left <= middle_left & ~middle_first_hot;
          end
        end
      end
    end
  end

  // WORK STORE ACCESS
  always_comb begin
    w_request = 1'b0;
    w_write = 1'b0;
    w_address = {1'b0, region_q, take_place};
    w_data = middle_word;
    case (phase)
      PHASE_SWEEP: begin
        // The middle histogram words must start at zero, whatever the store
        // held before the reset.
        w_request = 1'b1;
        w_write = 1'b1;
        w_address = HISTOGRAM_BASE + {3'd0, middle_word_index};
        w_data = '0;
      end
      PHASE_SIDE_READ: begin
        w_request = 1'b1;
        w_address = {1'b0, region_q, (first_word == '0) ? 5'd20 : 5'd21};
      end
      PHASE_PASS: begin
        if (special == SPECIAL_READ || special == SPECIAL_WRITE) begin
          w_request = 1'b1;
          w_write = special == SPECIAL_WRITE;
          w_address = HISTOGRAM_BASE + {3'd0, middle_value[7:3]};
        end else if (read_wanted || read_early) begin
          w_request = 1'b1;
          w_address = {1'b0, region_q, read_early ? take_place + 5'd1 : take_place};
        end
      end
      PHASE_STREAM: begin
        // A streamed word is cleared for the next block before another is read.
        w_request = source == SOURCE_MIDDLE_READ || clear_pending;
        w_write = clear_pending;
        w_address = HISTOGRAM_BASE + {3'd0, middle_word_index};
        w_data = '0;
      end
      default: begin
      end
    endcase
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= PHASE_SWEEP;
      special <= SPECIAL_NONE;
      source <= SOURCE_DONE;
      stream_large <= 1'b0;
      region_q <= '0;
      first_word <= '0;
      side_total <= '0;
      take_word <= '0;
      take_group <= '0;
      take_more <= 1'b0;
      word_ok <= 1'b0;
      word_fresh <= 1'b0;
      count_valid <= 1'b0;
      special_done <= '0;
      histogram_words <= '0;
      used_zero <= 1'b0;
      used_one <= 1'b0;
      used_count <= '0;
      highest <= '0;
      added <= '0;
      large_total <= '0;
      middle_word_index <= '0;
      large_index <= '0;
      clear_pending <= 1'b0;
      carry_valid <= 1'b0;
      tallied <= 1'b0;
    end else begin
      tallied <= 1'b0;
      word_fresh <= 1'b0;
      if (clear_pending && w_grant) begin
        clear_pending <= 1'b0;
      end
      if (capture) begin
        carry_valid <= 1'b1;
      end else if (leaf_take != '0) begin
        carry_valid <= 1'b0;
      end
      case (phase)
        PHASE_SWEEP: begin
          if (w_grant) begin
            middle_word_index <= middle_word_index + 5'd1;
            if (middle_word_index == 5'd31) begin
              phase <= PHASE_IDLE;
            end
          end
        end
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_SIDE_READ;
            region_q <= region;
            first_word <= distance ? 5'd18 : 5'd0;
            histogram_words <= '0;
            used_count <= '0;
            used_zero <= 1'b0;
            used_one <= 1'b0;
            highest <= '0;
            added <= '0;
            large_total <= '0;
          end
        end
        PHASE_SIDE_READ: begin
          if (w_grant) begin
            phase <= PHASE_SIDE_TAKE;
          end
        end
        PHASE_SIDE_TAKE: begin
          side_entry <= w_read_data[103:0];
          side_total <= w_read_data[111:108];
          take_word <= '0;
          take_group <= '0;
          take_more <= 1'b1;
          word_ok <= 1'b0;
          count_valid <= 1'b0;
          special_done <= '0;
          special <= SPECIAL_NONE;
          phase <= PHASE_PASS;
        end
        PHASE_PASS: begin
          if ((read_wanted || read_early) && w_grant && !special_busy) begin
            word_fresh <= 1'b1;
          end
          if (word_fresh) begin
            word_ok <= 1'b1;
          end
          if (take_group_now) begin
            take_group <= !take_group;
            if (take_group) begin
              word_ok <= 1'b0;
              take_word <= take_word + 5'd1;
              if (take_place == 5'd17 || take_place == 5'd19) begin
                take_more <= 1'b0;
              end
            end
          end
          if (count_groups) begin
            used_count <= used_count + 9'(used_step);
            for (int lane = 0; lane < 8; lane++) begin
              if (lane_used[lane]) begin
                highest <= 5'({count_word, count_group, 3'(lane)});
              end
            end
            if (count_word == '0 && !count_group) begin
              used_zero <= lane_used[0];
              used_one <= lane_used[1];
            end
          end
          case (special)
            SPECIAL_NONE: begin
              if (count_valid && special_left != '0) begin
                special <= lane_large[special_lane] ? SPECIAL_LARGE : SPECIAL_READ;
              end
            end
            SPECIAL_LARGE: begin
              large_total <= large_total + 4'd1;
              special_done[special_lane] <= 1'b1;
              special <= SPECIAL_NONE;
            end
            SPECIAL_READ: begin
              if (w_grant) begin
                special <= SPECIAL_WRITE;
              end
            end
            SPECIAL_WRITE: begin
              // The read data is only sure in the cycle after the read.
              if (w_grant) begin
                special <= SPECIAL_NONE;
                special_done[special_lane] <= 1'b1;
                histogram_words[middle_value[7:3]] <= 1'b1;
              end else begin
                special <= SPECIAL_READ;
              end
            end
          endcase
          if (count_done) begin
            special_done <= '0;
            if (count_last) begin
              phase <= PHASE_RULE;
            end
          end
          if (take_group_now) begin
            count_valid <= 1'b1;
          end else if (count_done) begin
            count_valid <= 1'b0;
          end
        end
        PHASE_RULE: begin
          if (rule_add) begin
            added[0] <= !used_zero;
            added[1] <= !used_one && (used_count == '0 || used_zero);
            used_count <= 9'd2;
          end
          tallied <= 1'b1;
          phase <= PHASE_HELD;
        end
        PHASE_HELD: begin
          if (stream_start) begin
            phase <= PHASE_STREAM;
            source <= SOURCE_SMALL;
            middle_word_index <= '0;
            large_index <= '0;
          end
        end
        PHASE_STREAM: begin
          case (source)
            SOURCE_LARGE: begin
              large_index <= large_index + 4'(head_take);
              if (large_index >= large_total) begin
                source <= SOURCE_DONE;
                stream_large <= 1'b0;
              end
            end
            SOURCE_MIDDLE_READ: begin
              if (w_grant && !clear_pending) begin
                source <= SOURCE_MIDDLE_TAKE;
              end
            end
            SOURCE_MIDDLE_TAKE: begin
              for (int slot = 0; slot < 8; slot++) begin
                middle_count[slot] <= w_read_data[16*slot +: 6];
              end
              clear_pending <= 1'b1;
              source <= SOURCE_MIDDLE;
            end
            SOURCE_DONE: begin
              if (!clear_pending && !carry_valid) begin
                phase <= PHASE_IDLE;
              end
            end
            default: begin
              if (exhausted) begin
                if (source == SOURCE_SMALL) begin
                  if (middle_found) begin
                    source <= SOURCE_MIDDLE_READ;
                    middle_word_index <= middle_next;
                  end else begin
                    source <= SOURCE_LARGE;
                    stream_large <= 1'b1;
                  end
                end else if (!clear_pending) begin
                  histogram_words[middle_word_index] <= 1'b0;
                  source <= SOURCE_SMALL;
                end
              end
            end
          endcase
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  assign used_total = used_count;
  assign idle = phase == PHASE_IDLE;
  assign passing = phase != PHASE_IDLE && phase != PHASE_HELD && phase != PHASE_STREAM && phase != PHASE_SWEEP;

endmodule
