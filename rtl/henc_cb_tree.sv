// Two-queue Huffman merge of the leaf stream, then leaf counts and length thresholds by depth.
module henc_cb_tree (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             start,
  input  logic             distance,
  input  logic [8:0]       leaf_total,
  output logic             stream_start,
  output logic [1:0]       leaf_take,
  input  logic [1:0]       leaf_ready,
  input  logic [1:0][11:0] leaf_weight,
  input  logic [18:0]      leaf_key,
  output logic             built,

  input  logic             walk_start,
  input  logic             walk_distance,
  output logic             result_write,
  output logic [3:0]       result_depth,
  output logic [18:0]      result_threshold,
  output logic [14:0]      result_base,
  output logic             walked,
  output logic [3:0]       longest,
  output logic             idle,
  output logic             walk_idle,

  output logic             w_request,
  output logic             w_write,
  output logic [7:0]       w_address,
  output logic [127:0]     w_data,
  input  logic             w_grant,
  input  logic [127:0]     w_read_data
);

  // Node k of an alphabet's n - 1 merges is kept at work store word 128 + k/8.
  // Merge k logs its head (the number of nodes taken before it) and its front
  // leaf (the lightest leaf not yet taken) at word 164 + (k + 2)/4, or 240 +
  // (k + 2)/4 for distances. The offset keeps log and node writes apart.
  // The internal nodes of one depth are a run of merge indices, and the run
  // below the one that starts at merge a ends where the head of merge a
  // points, so one log read per depth gives the leaf count of the next depth
  // and the lightest leaf that gets a code of that length or shorter.
  // No code exceeds 15 bits: that needs a total weight of at least 2,584 (the
  // Fibonacci bound), and a block weighs at most 2,049, so there is no limiter.
  localparam logic [7:0] NODE_BASE = 8'd128;
  localparam logic [7:0] LOG_BASE = 8'd164;
  localparam logic [7:0] DISTANCE_LOG_BASE = 8'd240;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_MERGE,
    PHASE_FLUSH
  } phase_t;

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_READ,
    WALK_TAKE,
    WALK_LEVEL
  } walk_t;

  phase_t phase;
  walk_t  walk;
  logic   build_distance;
  logic [7:0] build_log_base;
  logic [7:0] walk_log_base;
  logic [8:0] literal_root;
  logic [8:0] distance_root;
  logic   build_request;
  logic   walk_distance_q;

  // MERGE STATE
  logic [8:0]        merge_index;
  logic [8:0]        merges_left;
  logic [8:0]        leaves_left;
  logic [8:0]        head;
  logic [8:0]        queued;
  logic [1:0][11:0]  node_front;
  logic [8:0]        walk_first;

  // NODE STORE
  logic [7:0][11:0]  tail_block;
  logic [7:0][11:0]  head_block;
  logic [7:0][11:0]  next_block;
  logic [5:0]        tail_index;
  logic [5:0]        head_index;
  logic              tail_full;
  logic              head_ok;
  logic              next_ok;
  logic              load_pending;
  logic [5:0]        load_index;

  // LOG BUFFER
  logic [3:0][27:0]  log_entry;
  logic              log_full;
  logic [6:0]        log_index;
  logic [1:0]        log_slot;
  logic [8:0]        walk_place;

  // LEVEL WALK STATE
  logic [8:0]        walk_nodes;
  logic [3:0]        walk_depth;
  logic [27:0]       walk_entry;
  logic [1:0]        walk_slot;
  logic [6:0]        child_word;
  logic [8:0]        child_first;
  logic [8:0]        child_nodes;
  logic [8:0]        child_leaves;
  logic [14:0]       code_base;
  logic [14:0]       code_base_next;

  // NODE READS
  function automatic logic node_readable(input logic [5:0] block, input logic [5:0] tail_at,
                                         input logic [5:0] head_at, input logic head_valid,
                                         input logic next_valid);
    if (block == tail_at) begin
      return 1'b1;
    end else if (block == head_at) begin
      return head_valid;
    end else if (block == head_at + 6'd1) begin
      return next_valid;
    end
    return 1'b0;
  endfunction

  logic [1:0][8:0]   read_index;
  logic [1:0][11:0]  read_weight;
  logic [1:0]        read_ok;

  always_comb begin
    read_index[0] = head + 9'd2;
    read_index[1] = head + 9'd3;
    for (int port = 0; port < 2; port++) begin
      read_ok[port] = node_readable(read_index[port][8:3], tail_index, head_index, head_ok, next_ok);
      if (read_index[port][8:3] == tail_index) begin
        read_weight[port] = tail_block[read_index[port][2:0]];
      end else if (read_index[port][8:3] == head_index) begin
        read_weight[port] = head_block[read_index[port][2:0]];
      end else begin
        read_weight[port] = next_block[read_index[port][2:0]];
      end
    end
  end

  // PICKS
  // A tie between the leaf and node fronts picks the leaf.
  logic              first_leaf;
  logic              second_leaf;
  logic [1:0]        leaves_taken;
  logic [1:0]        nodes_taken;
  logic [11:0]       merged;
  logic [11:0]       sum_leaves;
  logic [11:0]       sum_mixed;
  logic [11:0]       sum_nodes;
  logic [3:0][11:0]  node_candidate;
  logic              leaves_in;
  logic              nodes_in;
  logic              log_room;
  logic              tail_room;
  logic              tail_grant;
  logic              log_grant;
  logic              merging;
  logic [8:0]        head_next;

  // Count tests are kept as flags beside the counts, off the compare path.
  logic leaves_any;
  logic leaves_two;
  logic nodes_any;
  logic nodes_two;
  logic nodes_three;
  logic nodes_four;

  always_comb begin
    first_leaf = leaves_any && (!nodes_any || leaf_weight[0] <= node_front[0]);
    if (first_leaf) begin
      second_leaf = leaves_two && (!nodes_any || leaf_weight[1] <= node_front[0]);
    end else begin
      second_leaf = leaves_any && (!nodes_two || leaf_weight[0] <= node_front[1]);
    end
    leaves_taken = {1'b0, first_leaf} + {1'b0, second_leaf};
    nodes_taken = 2'd2 - leaves_taken;
    // The three sums are formed beside the compares and picked by AND-OR.
    sum_leaves = leaf_weight[0] + leaf_weight[1];
    sum_mixed = leaf_weight[0] + node_front[0];
    sum_nodes = node_front[0] + node_front[1];
    merged = ({12{first_leaf && second_leaf}} & sum_leaves) | ({12{first_leaf ^ second_leaf}} & sum_mixed)
             | ({12{!first_leaf && !second_leaf}} & sum_nodes);
    node_candidate[0] = nodes_any ? node_front[0] : merged;
    node_candidate[1] = nodes_two ? node_front[1] : merged;
    node_candidate[2] = nodes_three ? read_weight[0] : merged;
    node_candidate[3] = nodes_four ? read_weight[1] : merged;
  end

  // The second leaf is only looked at when the first pick is a leaf.
  assign leaves_in = !leaves_any || (leaf_ready[0] && (leaf_ready[1] || !leaves_two || !first_leaf));
  assign nodes_in = (!nodes_three || read_ok[0]) && (!nodes_four || read_ok[1]);
  assign tail_room = !tail_full || tail_grant;
  assign log_room = !log_full || log_grant;
  assign merging = phase == PHASE_MERGE && merges_left != '0 && leaves_in && nodes_in && tail_room && log_room;
  assign leaf_take = merging ? leaves_taken : 2'd0;
  assign head_next = head + 9'(nodes_taken);

  // Counts after this cycle
  logic [8:0] leaves_left_next;
  logic [8:0] queued_next;

  always_comb begin
    leaves_left_next = leaves_left;
    queued_next = queued;
    if (phase == PHASE_IDLE && start) begin
      leaves_left_next = leaf_total;
      queued_next = '0;
    end else if (merging) begin
      leaves_left_next = leaves_left - 9'(leaves_taken);
      queued_next = queued + 9'd1 - 9'(nodes_taken);
    end
  end

  // WORK STORE ACCESS
  logic              load_request;
  logic              log_flush;

  assign load_request = !next_ok && !load_pending && head_index + 6'd1 < tail_index;
  assign log_slot = merge_index[1:0] + 2'd2;
  assign log_flush = log_full || (phase == PHASE_FLUSH && log_slot != 2'd0);

  assign build_log_base = build_distance ? DISTANCE_LOG_BASE : LOG_BASE;
  assign walk_log_base = walk_distance_q ? DISTANCE_LOG_BASE : LOG_BASE;
  assign build_request = (phase == PHASE_MERGE && (tail_full || load_request)) || ((phase == PHASE_MERGE || phase == PHASE_FLUSH) && log_flush);

  always_comb begin
    w_request = 1'b0;
    w_write = 1'b0;
    w_address = NODE_BASE + {2'd0, tail_index};
    w_data = '0;
    tail_grant = 1'b0;
    log_grant = 1'b0;
    for (int slot = 0; slot < 8; slot++) begin
      w_data[16*slot +: 12] = tail_block[slot];
    end
    if (phase == PHASE_MERGE && tail_full) begin
      w_request = 1'b1;
      w_write = 1'b1;
      tail_grant = w_grant;
    end else if ((phase == PHASE_MERGE || phase == PHASE_FLUSH) && log_flush) begin
      w_request = 1'b1;
      w_write = 1'b1;
      w_address = build_log_base + {1'b0, log_index};
      w_data = '0;
      for (int slot = 0; slot < 4; slot++) begin
        w_data[32*slot +: 28] = log_entry[slot];
      end
      log_grant = w_grant;
    end else if (phase == PHASE_MERGE && load_request) begin
      w_request = 1'b1;
      w_address = NODE_BASE + {2'd0, head_index + 6'd1};
    end else if (walk == WALK_READ) begin
      w_request = 1'b1;
      w_address = walk_log_base + {1'b0, walk_place[8:2]};
    end else if (walk == WALK_LEVEL && child_nodes != '0) begin
      // The log word of the next depth is read while this depth is counted.
      w_request = 1'b1;
      w_address = walk_log_base + {1'b0, child_word};
    end
  end

  // NODE STORE UPDATE
  // A block reaches the head or next buffer from the tail buffer when that is
  // written out, from a store read, or by the head moving one block on.
  logic              advance;
  logic [127:0]      load_data;
  logic              head_from_tail;
  logic              head_from_load;
  logic              next_from_tail;
  logic              next_from_load;

  // Block matches are formed from registers for both head positions and
  // chosen by the advance, which comes late in the cycle.
  logic [2:0] tail_match;
  logic [2:0] load_match;

  assign head_index = head[8:3];
  assign advance = merging && ((head[2:0] == 3'd7 && nodes_taken != 2'd0) || (head[2:0] == 3'd6 && nodes_taken == 2'd2));
  assign load_data = w_read_data;

  always_comb begin
    for (int step = 0; step < 3; step++) begin
      tail_match[step] = tail_index == head_index + 6'(step);
      load_match[step] = load_index == head_index + 6'(step);
    end
  end

  assign head_from_tail = tail_grant && (advance ? tail_match[1] : tail_match[0]);
  assign head_from_load = load_pending && (advance ? load_match[1] : load_match[0]);
  assign next_from_tail = tail_grant && (advance ? tail_match[2] : tail_match[1]);
  assign next_from_load = load_pending && (advance ? load_match[2] : load_match[1]);

  always_ff @(posedge clk) begin
    if (merging) begin
      tail_block[merge_index[2:0]] <= merged;
      node_front[0] <= node_candidate[nodes_taken];
      node_front[1] <= node_candidate[nodes_taken + 2'd1];
      log_entry[log_slot] <= {head, leaves_any ? leaf_key : 19'd0};
    end
    if (head_from_tail) begin
      head_block <= tail_block;
    end else if (head_from_load) begin
      for (int slot = 0; slot < 8; slot++) begin
        head_block[slot] <= load_data[16*slot +: 12];
      end
    end else if (advance) begin
      head_block <= next_block;
    end
    if (next_from_tail) begin
      next_block <= tail_block;
    end else if (next_from_load) begin
      for (int slot = 0; slot < 8; slot++) begin
        next_block[slot] <= load_data[16*slot +: 12];
      end
    end
  end

  // LEVEL WALK
  assign walk_place = walk_first + 9'd2;
  assign child_word = 7'((child_first + 9'd2) >> 2);
  assign walk_slot = walk_place[1:0];
  assign child_first = walk_entry[27:19];
  assign child_nodes = walk_first - child_first;
  assign child_leaves = (walk_nodes << 1) - child_nodes;
  assign code_base_next = (code_base + 15'(child_leaves)) << 1;

  always_comb begin
    result_write = 1'b0;
    result_depth = walk_depth + 4'd1;
    result_threshold = walk_entry[18:0];
    result_base = code_base_next;
    if (walk == WALK_LEVEL) begin
      result_write = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    leaves_any <= leaves_left_next != '0;
    leaves_two <= leaves_left_next > 9'd1;
    nodes_any <= queued_next != '0;
    nodes_two <= queued_next > 9'd1;
    nodes_three <= queued_next > 9'd2;
    nodes_four <= queued_next > 9'd3;
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
      merge_index <= '0;
      merges_left <= '0;
      leaves_left <= '0;
      head <= '0;
      queued <= '0;
      tail_index <= '0;
      tail_full <= 1'b0;
      head_ok <= 1'b0;
      next_ok <= 1'b0;
      load_pending <= 1'b0;
      load_index <= '0;
      log_full <= 1'b0;
      log_index <= '0;
      build_distance <= 1'b0;
      literal_root <= '0;
      distance_root <= '0;
      stream_start <= 1'b0;
      built <= 1'b0;
    end else begin
      stream_start <= 1'b0;
      built <= 1'b0;
      load_pending <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_MERGE;
            stream_start <= 1'b1;
            build_distance <= distance;
            merge_index <= '0;
            merges_left <= leaf_total - 9'd1;
            leaves_left <= leaf_total;
            head <= '0;
            queued <= '0;
            tail_index <= '0;
            tail_full <= 1'b0;
            head_ok <= 1'b0;
            next_ok <= 1'b0;
            log_full <= 1'b0;
            log_index <= '0;
            if (distance) begin
              distance_root <= leaf_total - 9'd2;
            end else begin
              literal_root <= leaf_total - 9'd2;
            end
          end
        end
        PHASE_MERGE: begin
          if (tail_grant) begin
            tail_full <= 1'b0;
            tail_index <= tail_index + 6'd1;
          end
          if (log_grant) begin
            log_full <= 1'b0;
            log_index <= log_index + 7'd1;
          end
          if (!tail_full && !log_flush && load_request && w_grant) begin
            load_pending <= 1'b1;
            load_index <= head_index + 6'd1;
          end
          if (merging) begin
            merge_index <= merge_index + 9'd1;
            merges_left <= merges_left - 9'd1;
            leaves_left <= leaves_left - 9'(leaves_taken);
            head <= head_next;
            queued <= queued + 9'd1 - 9'(nodes_taken);
            if (merge_index[2:0] == 3'd7) begin
              tail_full <= 1'b1;
            end
            if (log_slot == 2'd3) begin
              log_full <= 1'b1;
            end
            if (merges_left == 9'd1) begin
              phase <= PHASE_FLUSH;
            end
          end
          if (head_from_tail || head_from_load) begin
            head_ok <= 1'b1;
          end else if (advance) begin
            head_ok <= next_ok;
          end
          if (next_from_tail || next_from_load) begin
            next_ok <= 1'b1;
          end else if (advance) begin
            next_ok <= 1'b0;
          end
        end
        default: begin
          if (!log_flush || w_grant) begin
            phase <= PHASE_IDLE;
            built <= 1'b1;
          end
        end
      endcase
    end
  end

  // The walk shares the store port with a build of the next alphabet and waits for it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk <= WALK_IDLE;
      walk_distance_q <= 1'b0;
      walked <= 1'b0;
      walk_first <= '0;
      walk_nodes <= '0;
      walk_depth <= '0;
      code_base <= '0;
      longest <= '0;
    end else begin
      walked <= 1'b0;
      case (walk)
        WALK_IDLE: begin
          if (walk_start) begin
            walk <= WALK_READ;
            walk_distance_q <= walk_distance;
            walk_first <= walk_distance ? distance_root : literal_root;
            walk_nodes <= 9'd1;
            walk_depth <= '0;
            code_base <= '0;
          end
        end
        WALK_READ: begin
          if (w_grant && !build_request) begin
            walk <= WALK_TAKE;
          end
        end
        WALK_TAKE: begin
          walk_entry <= w_read_data[32*walk_slot +: 28];
          walk <= WALK_LEVEL;
        end
        default: begin
          walk_first <= child_first;
          walk_nodes <= child_nodes;
          walk_depth <= walk_depth + 4'd1;
          code_base <= code_base_next;
          if (child_nodes == '0) begin
            walk <= WALK_IDLE;
            walked <= 1'b1;
            longest <= walk_depth + 4'd1;
          end else if (w_grant && !build_request) begin
            walk <= WALK_TAKE;
          end else begin
            walk <= WALK_READ;
          end
        end
      endcase
    end
  end

  assign idle = phase == PHASE_IDLE;
  assign walk_idle = walk == WALK_IDLE;

endmodule
