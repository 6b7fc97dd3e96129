// Code builder from block counts to the code tables and the header encoder's length stream.
module henc_cb
  import henc_pkg::*;
(
  input  logic           clk,
  input  logic           reset_n,
  input  logic           scan_en,

  input  logic           blk_valid,
  output logic           blk_ready,
  input  block_t         blk,

  output logic           cq_valid,
  input  logic           cq_ready,
  output logic [2:0]     cq_start,
  output logic [2:0]     cq_end,
  input  logic           cr_valid,
  input  logic [4:0]     cr_word,
  input  logic [255:0]   cr_data,
  input  logic           cr_last,

  output logic           kc_claim,
  output logic           kc_bank,
  input  logic [1:0]     k_busy,
  output logic           k_wr_en,
  output logic           k_bank,
  output logic [7:0]     k_addr,
  output logic [63:0]    k_data,

  output logic           cd_wr_en,
  output logic           cd_bank,
  output logic [4:0]     cd_symbol,
  output logic [18:0]    cd_entry,

  output logic           ln_valid,
  input  logic           ln_ready,
  output logic           ln_first,
  output logic           ln_last,
  output logic [7:0]     ln_lengths,
  output length_info_t   ln_info,

  output logic           idle
);

  // Each block goes in order through INTAKE (count read), the weight tally and
  // the tree stage, once for the literal/length alphabet and once for the
  // distance alphabet, and then the emit. A count read is held off during a
  // tally pass, so that twenty store writes in a row do not stall the pass.
  // Work store words:
  //   32s to 32s + 21   block slot s: count bytes, then the two side lists
  //   96 to 127         weights 63 to 255, eight counts a word
  //   128 to 163        tree nodes, eight a word
  //   164 to 236        literal/length merge log, four entries a word
  //   240 to 247        distance merge log

  function automatic logic [1:0] slot_after(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // BLOCK SLOTS
  block_t [2:0]      slot_block;
  logic [2:0]        slot_used;
  logic [2:0]        slot_read;
  logic [2:0]        slot_filled;
  logic [2:0]        slot_tallied;
  logic [1:0]        accept_slot;
  logic [1:0]        read_slot;
  logic [1:0]        filled_slot;
  logic [1:0]        tally_slot;
  logic              tally_distance;
  logic [1:0]        emit_slot;
  logic [1:0]        emitted_slot;
  logic              intake_busy_q;
  logic              intake_filled;
  logic              tally_passing;
  logic              tally_start;
  logic              tally_distance_q;
  logic              emit_idle_q;
  logic              emit_done;

  // WORK STORE CLIENTS
  logic              intake_request;
  logic [7:0]        intake_address;
  logic [127:0]      intake_data;
  logic              tree_request;
  logic              tree_write;
  logic [7:0]        tree_address;
  logic [127:0]      tree_data;
  logic              tree_grant;
  logic              tally_request;
  logic              tally_write;
  logic [7:0]        tally_address;
  logic [127:0]      tally_data;
  logic              tally_grant;
  logic              emit_request;
  logic [7:0]        emit_address;
  logic              emit_grant;
  logic              work_enable;
  logic              work_write;
  logic [7:0]        work_address;
  logic [127:0]      work_write_data;
  logic [127:0]      work_read_data;

  // Count words arrive one a cycle with no back-pressure, so INTAKE always wins.
  // The emit comes next: it reads once in eight beats, and every cycle it
  // waits delays the block's length stream and its header.
  always_comb begin
    emit_grant = emit_request && !intake_request;
    tree_grant = tree_request && !intake_request && !emit_request;
    tally_grant = tally_request && !intake_request && !emit_request && !tree_request;
    work_enable = intake_request || tree_request || tally_request || emit_request;
    if (intake_request) begin
      work_write = 1'b1;
      work_address = intake_address;
      work_write_data = intake_data;
    end else if (emit_request) begin
      work_write = 1'b0;
      work_address = emit_address;
      work_write_data = tally_data;
    end else if (tree_request) begin
      work_write = tree_write;
      work_address = tree_address;
      work_write_data = tree_data;
    end else if (tally_request) begin
      work_write = tally_write;
      work_address = tally_address;
      work_write_data = tally_data;
    end else begin
      work_write = 1'b0;
      work_address = emit_address;
      work_write_data = tally_data;
    end
  end

  henc_sram_256x128 u_work (
    .clk        (clk),
    .enable     (work_enable),
    .write      (work_write),
    .address    (work_address),
    .write_data (work_write_data),
    .read_data  (work_read_data)
  );

  // BLOCK ACCEPT
  assign blk_ready = !slot_used[accept_slot];

  // COUNT READ
  logic intake_busy;
  logic intake_start;
  logic request_open;

  assign request_open = slot_used[read_slot] && !slot_read[read_slot] && !intake_busy && !intake_filled
                        && !tally_passing && !tally_start;
  assign cq_valid = request_open && !slot_block[read_slot].empty;
  assign cq_start = slot_block[read_slot].start_window;
  assign cq_end = slot_block[read_slot].end_window;
  assign intake_start = request_open && (slot_block[read_slot].empty || cq_ready);
  assign intake_filled = intake_busy_q && !intake_busy;

  henc_cb_intake u_intake (
    .clk       (clk),
    .reset_n   (reset_n),
    .start     (intake_start),
    .region    (read_slot),
    .empty     (slot_block[read_slot].empty),
    .cr_valid  (cr_valid),
    .cr_word   (cr_word),
    .cr_data   (cr_data),
    .cr_last   (cr_last),
    .w_request (intake_request),
    .w_address (intake_address),
    .w_data    (intake_data),
    .busy      (intake_busy)
  );

  // WEIGHT TALLY
  logic              tallied;
  logic              tally_held;
  logic              tally_held_distance;
  logic [8:0]        leaf_total;
  logic [4:0]        highest;
  logic [1:0]        added;
  logic              stream_start;
  logic [1:0]        leaf_take;
  logic [1:0]        leaf_ready;
  logic [1:0][11:0]  leaf_weight;
  logic [18:0]       leaf_key;
  logic [7:0][8:0]   large_symbol;
  logic [3:0]        large_total;
  logic              tally_idle;

  assign tally_start = tally_idle && !tally_held && slot_filled[tally_slot] && (tally_distance || !slot_tallied[tally_slot]);

  henc_cb_tally u_tally (
    .clk          (clk),
    .reset_n      (reset_n),
    .start        (tally_start),
    .region       (tally_slot),
    .distance     (tally_distance),
    .scan_en      (scan_en),
    .tallied      (tallied),
    .used_total   (leaf_total),
    .highest      (highest),
    .added        (added),
    .stream_start (stream_start),
    .leaf_take    (leaf_take),
    .leaf_ready   (leaf_ready),
    .leaf_weight  (leaf_weight),
    .leaf_key     (leaf_key),
    .large_symbol (large_symbol),
    .large_total  (large_total),
    .idle         (tally_idle),
    .passing      (tally_passing),
    .w_request    (tally_request),
    .w_write      (tally_write),
    .w_address    (tally_address),
    .w_data       (tally_data),
    .w_grant      (tally_grant),
    .w_read_data  (work_read_data)
  );

  // TREE STAGE
  // An alphabet's tally is kept as a record from the start of its tree until
  // the emit loads it, so the tally can move on to the next alphabet.
  typedef struct packed {
    logic [7:0][8:0] large_symbol;
    logic [3:0]      large_total;
    logic [1:0]      added;
    logic [4:0]      highest;
  } record_t;

  logic              tree_start;
  logic              tree_idle;
  logic              walk_idle;
  logic              built;
  logic              building_distance;
  logic              literal_built;
  logic              distance_built;
  logic              walk_start;
  logic              walk_distance;
  logic              walking_distance;
  logic              walked;
  logic [3:0]        longest;
  logic [3:0]        literal_longest;
  logic [3:0]        distance_longest;
  logic              literal_walked;
  logic              distance_walked;
  logic              block_open;
  logic              result_write;
  logic [3:0]        result_depth;
  logic [18:0]       result_threshold;
  logic [14:0]       result_base;
  logic              results_free;
  logic              literal_done;
  record_t           literal_record;
  record_t           distance_record;
  logic              literal_held;
  logic              distance_held;
  logic              launch;
  logic              alphabet_load;
  logic              distance_load;
  logic              emit_idle;

  assign tree_start = tally_held && tree_idle && (tally_held_distance ? !distance_held : !literal_held);
  // The distance walk runs under the literal emit of its own block, into the
  // emit's distance bank, which is free from the block's launch to its switch.
  assign walk_distance = distance_built && block_open && !distance_walked;
  assign walk_start = walk_idle && !walked && !literal_walked && ((literal_built && results_free) || walk_distance);

  henc_cb_tree u_tree (
    .clk              (clk),
    .reset_n          (reset_n),
    .start            (tree_start),
    .distance         (tally_held_distance),
    .leaf_total       (leaf_total),
    .stream_start     (stream_start),
    .leaf_take        (leaf_take),
    .leaf_ready       (leaf_ready),
    .leaf_weight      (leaf_weight),
    .leaf_key         (leaf_key),
    .built            (built),
    .walk_start       (walk_start),
    .walk_distance    (walk_distance),
    .result_write     (result_write),
    .result_depth     (result_depth),
    .result_threshold (result_threshold),
    .result_base      (result_base),
    .walked           (walked),
    .longest          (longest),
    .idle             (tree_idle),
    .walk_idle        (walk_idle),
    .w_request        (tree_request),
    .w_write          (tree_write),
    .w_address        (tree_address),
    .w_data           (tree_data),
    .w_grant          (tree_grant),
    .w_read_data      (work_read_data)
  );

  // EMIT
  logic [4:0]   distance_highest;
  length_info_t launch_info;

  assign distance_highest = (distance_record.highest == '0) ? 5'd1 : distance_record.highest;

  always_comb begin
    launch_info.kbank = 1'b0;
    launch_info.hlit = literal_record.highest;
    launch_info.hdist = distance_highest;
    launch_info.token_start = slot_block[emit_slot].token_start;
    launch_info.token_end = slot_block[emit_slot].token_end;
    launch_info.tbank = slot_block[emit_slot].tbank;
    launch_info.bfinal = slot_block[emit_slot].bfinal;
    launch_info.group_last = slot_block[emit_slot].group_last;
  end
  assign launch = literal_walked && emit_idle && distance_held;
  assign distance_load = distance_walked && literal_done;
  assign alphabet_load = launch || distance_load;

  henc_cb_emit u_emit (
    .clk                   (clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .result_write          (result_write),
    .result_depth          (result_depth),
    .result_threshold      (result_threshold),
    .result_base           (result_base),
    .results_free          (results_free),
    .launch                (launch),
    .launch_region         (emit_slot),
    .launch_info           (launch_info),
    .alphabet_load         (alphabet_load),
    .result_distance       (walking_distance),
    .alphabet_longest      (launch ? literal_longest : distance_longest),
    .alphabet_large_symbol (launch ? literal_record.large_symbol : distance_record.large_symbol),
    .alphabet_large_total  (launch ? literal_record.large_total : distance_record.large_total),
    .alphabet_added        (launch ? literal_record.added : distance_record.added),
    .literal_done          (literal_done),
    .block_open            (block_open),
    .idle                  (emit_idle),
    .kc_claim              (kc_claim),
    .kc_bank               (kc_bank),
    .k_busy                (k_busy),
    .k_wr_en               (k_wr_en),
    .k_bank                (k_bank),
    .k_addr                (k_addr),
    .k_data                (k_data),
    .cd_wr_en              (cd_wr_en),
    .cd_bank               (cd_bank),
    .cd_symbol             (cd_symbol),
    .cd_entry              (cd_entry),
    .ln_valid              (ln_valid),
    .ln_ready              (ln_ready),
    .ln_first              (ln_first),
    .ln_last               (ln_last),
    .ln_lengths            (ln_lengths),
    .ln_info               (ln_info),
    .w_request             (emit_request),
    .w_address             (emit_address),
    .w_grant               (emit_grant),
    .w_read_data           (work_read_data)
  );

  // RECORDS AND DESCRIPTORS
  always_ff @(posedge clk) begin
    if (tree_start && !tally_held_distance) begin
      literal_record.large_symbol <= large_symbol;
      literal_record.large_total <= large_total;
      literal_record.added <= added;
      literal_record.highest <= highest;
    end
    if (tree_start && tally_held_distance) begin
      distance_record.large_symbol <= large_symbol;
      distance_record.large_total <= large_total;
      distance_record.added <= added;
      distance_record.highest <= highest;
    end
    if (walked && !walking_distance) begin
      literal_longest <= longest;
    end
    if (walked && walking_distance) begin
      distance_longest <= longest;
    end
    for (int slot = 0; slot < 3; slot++) begin
      if (accept_slot == 2'(slot) && blk_valid && blk_ready) begin
        slot_block[slot] <= blk;
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_used <= '0;
      slot_read <= '0;
      slot_filled <= '0;
      slot_tallied <= '0;
      accept_slot <= '0;
      read_slot <= '0;
      filled_slot <= '0;
      tally_slot <= '0;
      tally_distance <= 1'b0;
      emit_slot <= '0;
      emitted_slot <= '0;
      intake_busy_q <= 1'b0;
      tally_held <= 1'b0;
      tally_held_distance <= 1'b0;
      building_distance <= 1'b0;
      literal_built <= 1'b0;
      distance_built <= 1'b0;
      walking_distance <= 1'b0;
      literal_walked <= 1'b0;
      distance_walked <= 1'b0;
      literal_held <= 1'b0;
      distance_held <= 1'b0;
    end else begin
      intake_busy_q <= intake_busy;
      if (blk_valid && blk_ready) begin
        slot_used[accept_slot] <= 1'b1;
        accept_slot <= slot_after(accept_slot);
      end
      if (intake_start) begin
        slot_read[read_slot] <= 1'b1;
        filled_slot <= read_slot;
        read_slot <= slot_after(read_slot);
      end
      if (intake_filled) begin
        slot_filled[filled_slot] <= 1'b1;
      end
      if (tally_start) begin
        slot_tallied[tally_slot] <= 1'b1;
        tally_distance <= !tally_distance;
        if (tally_distance) begin
          tally_slot <= slot_after(tally_slot);
        end
      end
      if (tallied) begin
        tally_held <= 1'b1;
        tally_held_distance <= tally_distance_q;
      end
      if (tree_start) begin
        tally_held <= 1'b0;
        building_distance <= tally_held_distance;
        if (tally_held_distance) begin
          distance_held <= 1'b1;
        end else begin
          literal_held <= 1'b1;
        end
      end
      if (built) begin
        if (building_distance) begin
          distance_built <= 1'b1;
        end else begin
          literal_built <= 1'b1;
        end
      end
      if (walk_start) begin
        walking_distance <= walk_distance;
        if (walk_distance) begin
          distance_built <= 1'b0;
        end else begin
          literal_built <= 1'b0;
        end
      end
      if (walked && !walking_distance) begin
        literal_walked <= 1'b1;
      end
      if (walked && walking_distance) begin
        distance_walked <= 1'b1;
      end
      if (launch) begin
        literal_walked <= 1'b0;
        literal_held <= 1'b0;
        emitted_slot <= emit_slot;
        emit_slot <= slot_after(emit_slot);
      end
      if (distance_load) begin
        distance_held <= 1'b0;
        distance_walked <= 1'b0;
      end
      if (emit_done) begin
        slot_used[emitted_slot] <= 1'b0;
        slot_read[emitted_slot] <= 1'b0;
        slot_filled[emitted_slot] <= 1'b0;
        slot_tallied[emitted_slot] <= 1'b0;
      end
    end
  end

  // Mode of the block the tally ran last, for the record it leaves.

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tally_distance_q <= 1'b0;
      emit_idle_q <= 1'b1;
    end else begin
      emit_idle_q <= emit_idle;
      if (tally_start) begin
        tally_distance_q <= tally_distance;
      end
    end
  end

  assign emit_done = emit_idle && !emit_idle_q;

  assign idle = slot_used == '0 && !intake_busy && tally_idle && !tally_held && tree_idle && walk_idle && emit_idle;

endmodule
