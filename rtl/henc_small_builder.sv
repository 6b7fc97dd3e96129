// Length-limited canonical Huffman code builder for a small alphabet, in flops.
module henc_small_builder #(
  parameter int SYMBOLS = 30,
  parameter int LIMIT = 15,
  parameter int WEIGHT_BITS = 12
) (
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                start,
  input  logic [SYMBOLS-1:0][WEIGHT_BITS-1:0] weights,
  output logic                                done,
  output logic [SYMBOLS-1:0][3:0]             lengths,
  output logic [SYMBOLS-1:0][14:0]            codes,
  output logic                                busy
);

  // Node weights are WEIGHT_BITS wide, so the total weight must stay below 2^WEIGHT_BITS.
  localparam int COUNT_BITS = $clog2(SYMBOLS + 2);
  localparam int SLOTS = SYMBOLS / 2 + 1;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int PAIRS = (SYMBOLS + 1) / 2;
  localparam int LENGTH_BITS = $clog2(LIMIT + 1);
  localparam int RANKS = 4;
  localparam int RANK_STEPS = (2 * PAIRS + RANKS - 1) / RANKS;
  localparam int INDEX_BITS = $clog2(RANKS * RANK_STEPS + 1);
  // RANKS is a power of two, so a rank step is the symbol index without its low bits.
  localparam int RANK_BITS = $clog2(RANKS);
  localparam int STEP_BITS = INDEX_BITS - RANK_BITS;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_RANK,
    PHASE_BUILD,
    PHASE_LEVEL,
    PHASE_REDUCE,
    PHASE_BASE,
    PHASE_CODE
  } phase_t;

  // Slot index plus 0 to 3, wrapped at SLOTS.
  function automatic logic [SLOT_BITS-1:0] slot_plus(input logic [SLOT_BITS-1:0] slot, input logic [1:0] step);
    logic [SLOT_BITS:0] sum;
    sum = {1'b0, slot} + (SLOT_BITS+1)'(step);
    if (sum >= (SLOT_BITS+1)'(SLOTS)) begin
      sum = sum - (SLOT_BITS+1)'(SLOTS);
    end
    return sum[SLOT_BITS-1:0];
  endfunction

  function automatic logic [COUNT_BITS-1:0] count_ones(input logic [SYMBOLS-1:0] bits);
    logic [SYMBOLS-1:0][COUNT_BITS-1:0] partial;
    for (int j = 0; j < SYMBOLS; j++) begin
      partial[j] = COUNT_BITS'(bits[j]);
    end
    for (int span = 1; span < SYMBOLS; span = span * 2) begin
      for (int j = 0; j + span < SYMBOLS; j = j + 2 * span) begin
        partial[j] = partial[j] + partial[j + span];
      end
    end
    return partial[0];
  endfunction

  phase_t phase;

  // TWO-SYMBOL RULE
  logic [SYMBOLS-1:0]                  present;
  logic [COUNT_BITS-1:0]               present_count;
  logic [1:0]                          added_next;
  logic [1:0]                          added;
  logic [SYMBOLS-1:0]                  used;
  logic [SYMBOLS-1:0][WEIGHT_BITS-1:0] weight;

  always_comb begin
    for (int j = 0; j < SYMBOLS; j++) begin
      present[j] = |weights[j];
    end
  end

  assign present_count = count_ones(present);

  always_comb begin
    added_next[0] = !present[0] && present_count < COUNT_BITS'(2);
    added_next[1] = !present[1] && (present_count == '0 || (present_count == COUNT_BITS'(1) && present[0]));
  end

  always_comb begin
    used = present;
    weight = weights;
    for (int j = 0; j < 2; j++) begin
      if (added[j]) begin
        used[j] = 1'b1;
        weight[j] = WEIGHT_BITS'(1);
      end
    end
  end

  // RANK BY (WEIGHT, SYMBOL)
  // Four symbols a step; the rank of a symbol is the number of used symbols
  // ahead of it.
  logic [2*PAIRS-1:0][3:0]             length_store;
  logic [2*PAIRS-1:0][LIMIT-1:0]       code_store;
  // The symbol index is always a multiple of RANKS, so only its step is stored;
  // a register for the low bits would hold a constant that synthesis drops.
  logic [STEP_BITS-1:0]                rank_step;
  logic [STEP_BITS-1:0]                key_step;
  logic [STEP_BITS-1:0]                less_step;
  logic [INDEX_BITS-1:0]               symbol_index;
  logic [INDEX_BITS-1:0]               less_index;
  logic                                key_valid;
  logic [RANKS-1:0][WEIGHT_BITS-1:0]   key_weight;
  logic [RANKS-1:0][INDEX_BITS-1:0]    key_symbol;
  logic [RANKS-1:0]                    key_used;
  logic [2:0]                          key_used_count;
  logic                                less_valid;
  logic [RANKS-1:0][SYMBOLS-1:0]       less;
  logic [RANKS-1:0][SYMBOLS-1:0]       less_next;
  logic [COUNT_BITS-1:0]               used_total;
  logic                                rank_issue;
  logic                                rank_drained;

  assign symbol_index = {rank_step, RANK_BITS'(0)};
  assign less_index = {less_step, RANK_BITS'(0)};

  // Rank r of a step takes symbol symbol_index + r.
  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      key_symbol[r] = {key_step, RANK_BITS'(r)};
    end
  end

  assign rank_issue = phase == PHASE_RANK && symbol_index < INDEX_BITS'(RANKS * RANK_STEPS);
  assign rank_drained = phase == PHASE_RANK && !rank_issue && !key_valid && !less_valid;

  always_comb begin
    key_used_count = '0;
    for (int r = 0; r < RANKS; r++) begin
      key_used_count = key_used_count + 3'(key_used[r]);
      for (int j = 0; j < SYMBOLS; j++) begin
        less_next[r][j] = used[j] && (weight[j] < key_weight[r] || (weight[j] == key_weight[r] && INDEX_BITS'(j) < key_symbol[r]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rank_issue) begin
      for (int r = 0; r < RANKS; r++) begin
        key_weight[r] <= '0;
        key_used[r] <= 1'b0;
        for (int j = r; j < SYMBOLS; j += RANKS) begin
          if (symbol_index == INDEX_BITS'(j - r)) begin
            key_weight[r] <= weight[j];
            key_used[r] <= used[j];
          end
        end
      end
      key_step <= rank_step;
    end
    if (key_valid) begin
      less <= less_next;
      less_step <= key_step;
    end
  end

  // TWO-QUEUE MERGE
  logic [1:0][COUNT_BITS-1:0]          fetch_position;
  logic [1:0][WEIGHT_BITS-1:0]         fetched;
  logic [1:0][WEIGHT_BITS-1:0]         leaf_front;
  logic [1:0][WEIGHT_BITS-1:0]         node_front;
  logic [COUNT_BITS-1:0]               leaves_left;
  logic [COUNT_BITS-1:0]               queued;
  logic [SLOT_BITS-1:0]                head;
  logic [SLOT_BITS-1:0]                tail;
  logic [SLOTS-1:0][WEIGHT_BITS-1:0]   node_weight;
  logic [COUNT_BITS-1:0]               merges_left;
  logic [COUNT_BITS-1:0]               nodes_below;
  logic [COUNT_BITS-1:0]               nodes_below_next;
  logic [SYMBOLS-2:0][COUNT_BITS-1:0]  level_start;
  logic                                primed;
  logic                                merging;
  logic                                first_leaf;
  logic                                second_leaf;
  logic [1:0]                          leaves_taken;
  logic [1:0]                          nodes_taken;
  logic [WEIGHT_BITS-1:0]              merged;
  logic [3:0][WEIGHT_BITS-1:0]         node_candidate;

  always_comb begin
    fetched = '0;
    for (int j = 0; j < SYMBOLS; j++) begin
      for (int f = 0; f < 2; f++) begin
        if (used[j] && code_store[j][COUNT_BITS-1:0] == fetch_position[f]) begin
          fetched[f] = fetched[f] | weight[j];
        end
      end
    end
  end

  // A tie between the leaf and node fronts picks the leaf.
  always_comb begin
    first_leaf = leaves_left != '0 && (queued == '0 || leaf_front[0] <= node_front[0]);
    if (first_leaf) begin
      second_leaf = leaves_left > COUNT_BITS'(1) && (queued == '0 || leaf_front[1] <= node_front[0]);
    end else begin
      second_leaf = leaves_left != '0 && (queued < COUNT_BITS'(2) || leaf_front[0] <= node_front[1]);
    end
    leaves_taken = {1'b0, first_leaf} + {1'b0, second_leaf};
    nodes_taken = 2'd2 - leaves_taken;
    if (first_leaf && second_leaf) begin
      merged = leaf_front[0] + leaf_front[1];
    end else if (first_leaf || second_leaf) begin
      merged = leaf_front[0] + node_front[0];
    end else begin
      merged = node_front[0] + node_front[1];
    end
  end

  always_comb begin
    node_candidate[0] = (queued > COUNT_BITS'(0)) ? node_front[0] : merged;
    node_candidate[1] = (queued > COUNT_BITS'(1)) ? node_front[1] : merged;
    node_candidate[2] = (queued > COUNT_BITS'(2)) ? node_weight[slot_plus(head, 2'd2)] : merged;
    node_candidate[3] = (queued > COUNT_BITS'(3)) ? node_weight[slot_plus(head, 2'd3)] : merged;
  end

  assign merging = phase == PHASE_BUILD && primed;
  assign nodes_below_next = nodes_below - COUNT_BITS'(nodes_taken);

  always_ff @(posedge clk) begin
    if (phase == PHASE_BUILD && !primed) begin
      leaf_front[0] <= fetched[0];
      leaf_front[1] <= fetched[1];
    end
    if (merging) begin
      case (leaves_taken)
        2'd0: begin
          leaf_front[0] <= leaf_front[0];
          leaf_front[1] <= leaf_front[1];
        end
        2'd1: begin
          leaf_front[0] <= leaf_front[1];
          leaf_front[1] <= fetched[0];
        end
        default: begin
          leaf_front[0] <= fetched[0];
          leaf_front[1] <= fetched[1];
        end
      endcase
      node_front[0] <= node_candidate[nodes_taken];
      node_front[1] <= node_candidate[nodes_taken + 2'd1];
      node_weight[tail] <= merged;
      level_start <= {level_start[SYMBOLS-3:0], nodes_below_next};
    end
  end

  // LEVEL WALK
  // Internal nodes of one depth are a contiguous run counted from the root. The
  // run below starts where level_start of the node before this run points.
  logic [COUNT_BITS-1:0]   level_first;
  logic [COUNT_BITS-1:0]   level_first_plus;
  logic [COUNT_BITS-1:0]   level_nodes;
  logic [COUNT_BITS-1:0]   level_depth;
  logic [COUNT_BITS-1:0]   nodes_minus_two;
  logic                    level_walking;
  logic                    at_bottom;
  logic [COUNT_BITS-1:0]   child_first;
  logic [COUNT_BITS-1:0]   child_nodes;
  logic [COUNT_BITS-1:0]   child_leaves;

  assign at_bottom = level_first == nodes_minus_two;
  assign child_first = at_bottom ? nodes_minus_two : level_start[level_first_plus];
  assign child_nodes = child_first - level_first;
  assign child_leaves = (level_nodes << 1) - child_nodes;

  // DEPTH COUNTS AND CODE BASES
  logic                                        step_valid;
  logic                                        step_last;
  logic [COUNT_BITS-1:0]                       step_depth;
  logic [COUNT_BITS-1:0]                       step_leaves;
  logic [COUNT_BITS-1:0]                       step_nodes;
  logic [LIMIT:1][COUNT_BITS-1:0]              depth_count;
  logic [LIMIT-1:1][COUNT_BITS-1:0]            longer;
  logic [LIMIT:1][LIMIT-1:0]                   next_code;
  logic [COUNT_BITS-1:0]                       longer_total;
  logic [LIMIT-1:0]                            code_base;
  logic [COUNT_BITS-1:0]                       excess;
  logic [LENGTH_BITS-1:0]                      max_length;
  logic                                        reduced;
  logic [COUNT_BITS-1:0]                       base_depth;
  logic                                        accumulate;
  logic [COUNT_BITS-1:0]                       accumulate_depth;
  logic [COUNT_BITS-1:0]                       accumulate_leaves;
  logic [COUNT_BITS-1:0]                       longer_next;
  logic [LIMIT-1:0]                            code_base_next;

  always_comb begin
    if (phase == PHASE_BASE) begin
      accumulate = 1'b1;
      accumulate_depth = base_depth;
      accumulate_leaves = depth_count[base_depth];
    end else begin
      accumulate = step_valid && step_depth < COUNT_BITS'(LIMIT);
      accumulate_depth = step_depth;
      accumulate_leaves = step_leaves;
    end
    longer_next = longer_total - accumulate_leaves;
    code_base_next = (code_base + LIMIT'(accumulate_leaves)) << 1;
  end

  // LENGTH LIMIT
  logic [LENGTH_BITS-1:0]       split_depth;
  logic [LIMIT:1][COUNT_BITS-1:0] reduce_delta;

  always_comb begin
    split_depth = '0;
    for (int d = 1; d < LIMIT; d++) begin
      if (depth_count[d] != '0) begin
        split_depth = LENGTH_BITS'(d);
      end
    end
    for (int d = 1; d <= LIMIT; d++) begin
      reduce_delta[d] = '0;
      if (LENGTH_BITS'(d) == split_depth) begin
        reduce_delta[d] = reduce_delta[d] - COUNT_BITS'(1);
      end
      if (LENGTH_BITS'(d) == split_depth + LENGTH_BITS'(1)) begin
        reduce_delta[d] = reduce_delta[d] + COUNT_BITS'(2);
      end
      if (d == LIMIT) begin
        reduce_delta[d] = reduce_delta[d] - COUNT_BITS'(1);
      end
    end
  end

  // CANONICAL CODES
  logic [COUNT_BITS-1:0]                 pair_index;
  logic                                  pair_issue;
  logic                                  emit_valid;
  logic                                  emit_last;
  logic [1:0][LENGTH_BITS-1:0]           emit_length;
  logic [1:0][LENGTH_BITS-1:0]           pair_length;
  logic [1:0][COUNT_BITS-1:0]            pair_rank;
  logic [1:0]                            pair_used;
  logic [1:0][LIMIT-1:0]                 emit_code;
  logic [1:0][LIMIT-1:0]                 emit_reversed;

  assign pair_issue = phase == PHASE_CODE && pair_index < COUNT_BITS'(PAIRS);

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      pair_rank[x] = emit_valid ? code_store[2 + x][COUNT_BITS-1:0] : code_store[x][COUNT_BITS-1:0];
      pair_used[x] = 1'b0;
      for (int p = 0; p < PAIRS; p++) begin
        if (2 * p + x < SYMBOLS && pair_index == COUNT_BITS'(p)) begin
          pair_used[x] = used[2 * p + x];
        end
      end
      pair_length[x] = '0;
      if (pair_used[x]) begin
        pair_length[x] = LENGTH_BITS'(1);
        for (int d = 1; d < LIMIT; d++) begin
          if (LENGTH_BITS'(d) < max_length && pair_rank[x] < longer[d]) begin
            pair_length[x] = LENGTH_BITS'(d + 1);
          end
        end
      end
    end
  end

  always_comb begin
    emit_code[0] = '0;
    emit_code[1] = '0;
    for (int d = 1; d <= LIMIT; d++) begin
      if (emit_length[0] == LENGTH_BITS'(d)) begin
        emit_code[0] = next_code[d];
      end
      if (emit_length[1] == LENGTH_BITS'(d)) begin
        emit_code[1] = next_code[d];
      end
    end
    if (emit_length[0] == emit_length[1]) begin
      emit_code[1] = emit_code[1] + LIMIT'(1);
    end
    for (int x = 0; x < 2; x++) begin
      for (int i = 0; i < LIMIT; i++) begin
        emit_reversed[x][i] = emit_code[x][LIMIT-1-i];
      end
      emit_reversed[x] = emit_reversed[x] >> (LIMIT'(LIMIT) - LIMIT'(emit_length[x]));
      if (emit_length[x] == '0) begin
        emit_reversed[x] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_issue) begin
      emit_length <= pair_length;
    end
    // The ranks wait in the code store, which takes the codes as they come.
    if (less_valid) begin
      for (int j = 0; j < 2 * PAIRS; j++) begin
        if (less_index == INDEX_BITS'(j - j % RANKS)) begin
          code_store[j] <= LIMIT'(count_ones(less[j % RANKS]));
        end
      end
    end
    if (emit_valid) begin
      length_store <= {4'(emit_length[1]), 4'(emit_length[0]), length_store[2*PAIRS-1:2]};
      code_store <= {emit_reversed[1], emit_reversed[0], code_store[2*PAIRS-1:2]};
    end
  end

  always_comb begin
    for (int j = 0; j < SYMBOLS; j++) begin
      lengths[j] = length_store[j];
      codes[j] = 15'(code_store[j]);
    end
  end

  // DEPTH COUNT AND CODE REGISTERS
  always_ff @(posedge clk) begin
    if (phase == PHASE_BUILD && !primed) begin
      depth_count <= '0;
    end
    if (step_valid) begin
      if (step_depth < COUNT_BITS'(LIMIT)) begin
        depth_count[step_depth] <= step_leaves;
      end else begin
        depth_count[LIMIT] <= depth_count[LIMIT] + step_leaves;
      end
    end
    if (phase == PHASE_REDUCE && excess != '0) begin
      for (int d = 1; d <= LIMIT; d++) begin
        depth_count[d] <= depth_count[d] + reduce_delta[d];
      end
    end
    if (accumulate) begin
      longer[accumulate_depth] <= longer_next;
      next_code[accumulate_depth + COUNT_BITS'(1)] <= code_base_next;
    end
    if (emit_valid) begin
      for (int d = 1; d <= LIMIT; d++) begin
        next_code[d] <= next_code[d] + LIMIT'(emit_length[0] == LENGTH_BITS'(d)) + LIMIT'(emit_length[1] == LENGTH_BITS'(d));
      end
    end
    // Every entry, so no value from before power-up meets the load and increment logic
    if (phase == PHASE_BUILD && !primed) begin
      next_code <= '0;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
      added <= '0;
      rank_step <= '0;
      key_valid <= 1'b0;
      less_valid <= 1'b0;
      used_total <= '0;
      fetch_position <= '0;
      leaves_left <= '0;
      queued <= '0;
      head <= '0;
      tail <= '0;
      merges_left <= '0;
      nodes_below <= '0;
      primed <= 1'b0;
      level_first <= '0;
      level_first_plus <= '0;
      level_nodes <= '0;
      level_depth <= '0;
      nodes_minus_two <= '0;
      level_walking <= 1'b0;
      step_valid <= 1'b0;
      step_last <= 1'b0;
      step_depth <= '0;
      step_leaves <= '0;
      step_nodes <= '0;
      longer_total <= '0;
      code_base <= '0;
      excess <= '0;
      max_length <= '0;
      reduced <= 1'b0;
      base_depth <= '0;
      pair_index <= '0;
      emit_valid <= 1'b0;
      emit_last <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      key_valid <= rank_issue;
      less_valid <= key_valid;
      emit_valid <= pair_issue;
      emit_last <= pair_issue && pair_index == COUNT_BITS'(PAIRS - 1);
      step_valid <= level_walking;
      if (key_valid) begin
        used_total <= used_total + COUNT_BITS'(key_used_count);
      end
      if (rank_issue) begin
        rank_step <= rank_step + STEP_BITS'(1);
      end

      // leaf and node queues
      if (phase == PHASE_BUILD && !primed) begin
        primed <= 1'b1;
        fetch_position[0] <= COUNT_BITS'(2);
        fetch_position[1] <= COUNT_BITS'(3);
        leaves_left <= used_total;
        queued <= '0;
        head <= '0;
        tail <= '0;
        merges_left <= used_total - COUNT_BITS'(1);
        nodes_below <= used_total - COUNT_BITS'(2);
        nodes_minus_two <= used_total - COUNT_BITS'(2);
      end
      if (merging) begin
        fetch_position[0] <= fetch_position[0] + COUNT_BITS'(leaves_taken);
        fetch_position[1] <= fetch_position[1] + COUNT_BITS'(leaves_taken);
        leaves_left <= leaves_left - COUNT_BITS'(leaves_taken);
        queued <= queued + COUNT_BITS'(1) - COUNT_BITS'(nodes_taken);
        head <= slot_plus(head, nodes_taken);
        tail <= slot_plus(tail, 2'd1);
        merges_left <= merges_left - COUNT_BITS'(1);
        nodes_below <= nodes_below_next;
      end

      // level walk from the root
      if (level_walking) begin
        level_first <= child_first;
        level_first_plus <= child_first + COUNT_BITS'(1);
        level_nodes <= child_nodes;
        level_depth <= level_depth + COUNT_BITS'(1);
        step_depth <= level_depth + COUNT_BITS'(1);
        step_leaves <= child_leaves;
        step_nodes <= child_nodes;
        step_last <= at_bottom;
        if (at_bottom) begin
          level_walking <= 1'b0;
        end
      end
      if (step_valid) begin
        if (step_depth == COUNT_BITS'(LIMIT)) begin
          excess <= '0 - step_nodes;
        end else if (step_depth > COUNT_BITS'(LIMIT)) begin
          excess <= excess + step_leaves;
        end
        if (step_last) begin
          max_length <= (step_depth < COUNT_BITS'(LIMIT)) ? LENGTH_BITS'(step_depth) : LENGTH_BITS'(LIMIT);
        end
      end
      if (accumulate) begin
        longer_total <= longer_next;
        code_base <= code_base_next;
      end

      case (phase)
        PHASE_IDLE: begin
        end
        PHASE_RANK: begin
          if (rank_drained) begin
            phase <= PHASE_BUILD;
            primed <= 1'b0;
            fetch_position[0] <= '0;
            fetch_position[1] <= COUNT_BITS'(1);
          end
        end
        PHASE_BUILD: begin
          if (merging && merges_left == COUNT_BITS'(1)) begin
            phase <= PHASE_LEVEL;
            level_walking <= 1'b1;
            level_first <= '0;
            level_first_plus <= COUNT_BITS'(1);
            level_nodes <= COUNT_BITS'(1);
            level_depth <= '0;
            longer_total <= used_total;
            code_base <= '0;
            excess <= '0;
          end
        end
        PHASE_LEVEL: begin
          if (step_valid && step_last) begin
            phase <= PHASE_REDUCE;
            reduced <= 1'b0;
          end
        end
        PHASE_REDUCE: begin
          if (excess != '0) begin
            excess <= excess - COUNT_BITS'(1);
            reduced <= 1'b1;
          end else if (reduced) begin
            phase <= PHASE_BASE;
            base_depth <= COUNT_BITS'(1);
            longer_total <= used_total;
            code_base <= '0;
          end else begin
            phase <= PHASE_CODE;
            pair_index <= '0;
          end
        end
        PHASE_BASE: begin
          base_depth <= base_depth + COUNT_BITS'(1);
          if (base_depth == COUNT_BITS'(LIMIT - 1)) begin
            phase <= PHASE_CODE;
            pair_index <= '0;
          end
        end
        PHASE_CODE: begin
          if (pair_issue) begin
            pair_index <= pair_index + COUNT_BITS'(1);
          end
          if (emit_last) begin
            phase <= PHASE_IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase

      if (start) begin
        phase <= PHASE_RANK;
        added <= added_next;
        rank_step <= '0;
        used_total <= '0;
        key_valid <= 1'b0;
        less_valid <= 1'b0;
        level_walking <= 1'b0;
        step_valid <= 1'b0;
        emit_valid <= 1'b0;
        emit_last <= 1'b0;
      end
    end
  end

  assign busy = phase != PHASE_IDLE;

endmodule
