// Window histograms: literal/length counts in two register files, distance counts in flops.
module henc_hist
  import henc_pkg::*;
(
  input  logic           clk,
  input  logic           reset_n,
  input  logic           scan_en,

  // TOKENS AND CLOSES
  input  logic           ht_valid,
  input  logic [8:0]     ht_symbol,
  input  logic [4:0]     ht_dcode,
  input  logic           ht_match,
  input  logic           hc_valid,
  input  window_record_t hc_record,
  output logic           hist_next_free,

  // DRAIN
  output logic           dr_valid,
  input  logic           dr_ready,
  output logic [4:0]     dr_word,
  output logic [255:0]   dr_data,
  output logic           dr_last,
  output window_record_t dr_record,

  output logic           idle
);

  // Sources of one drain: eight distance quarters, then the 72 histogram words
  localparam logic [6:0] DISTANCE_SOURCES = 7'd8;
  localparam logic [6:0] SOURCES = 7'd80;

  // BANK STATE
  logic       count_bank_q;            // bank of the open or next window
  logic [1:0] busy_q;                  // counted and not yet drained
  logic       clearing_q;              // clearing both banks after reset
  logic       drain_bank_q;
  logic [6:0] source_index_q;          // next drain source to issue

  assign hist_next_free = !(busy_q[0] & busy_q[1]);

  // CLOSE QUEUE
  window_record_t record_q [4];
  logic [1:0]     write_pointer_q;
  logic [1:0]     read_pointer_q;
  logic [2:0]     record_count_q;
  logic           head_valid;
  window_record_t head;
  logic           record_done;

  assign head_valid = record_count_q != 3'd0;
  assign head = record_q[read_pointer_q];

  for (genvar entry = 0; entry < 4; entry++) begin : g_record
    logic           entry_clock;
    window_record_t entry_q;

    henc_clock_gate u_gate (
      .clk         (clk),
      .enable      (hc_valid & (write_pointer_q == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= hc_record;
    end

    assign record_q[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= 2'd0;
      read_pointer_q <= 2'd0;
      record_count_q <= 3'd0;
    end else begin
      if (hc_valid) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (record_done) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      if (hc_valid && !record_done) begin
        record_count_q <= record_count_q + 3'd1;
      end else if (record_done && !hc_valid) begin
        record_count_q <= record_count_q - 3'd1;
      end
    end
  end

  // BANK SELECTION
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_bank_q <= 1'b0;
      busy_q <= 2'b11;
    end else begin
      if (hc_valid && !hc_record.empty) begin
        count_bank_q <= !count_bank_q;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (clearing_q && source_index_q == SOURCES - 7'd1) begin
          busy_q[bank] <= 1'b0;
        end else if (ht_valid && count_bank_q == 1'(bank)) begin
          busy_q[bank] <= 1'b1;
        end else if (record_done && !head.empty && drain_bank_q == 1'(bank)) begin
          busy_q[bank] <= 1'b0;
        end
      end
    end
  end

  // REGISTER FILE PORTS
  logic [1:0]  read_enable;
  logic [6:0]  read_address [2];
  logic [63:0] read_data [2];
  logic [1:0]  write_enable;
  logic [6:0]  write_address [2];
  logic [63:0] write_data [2];

  // UPDATE STAGE
  // The read is issued with the token; the next cycle adds one to the word and
  // writes it back. A token that reads the word written in that same cycle gets
  // the old word, so it takes the forwarded one instead.
  logic        update_valid_q;
  logic        update_bank_q;
  logic [6:0]  update_word_q;
  logic [1:0]  update_field_q;
  logic        update_match_q;
  logic [4:0]  update_code_q;
  logic        forward_valid_q;
  logic        forward_bank_q;
  logic [6:0]  forward_word_q;
  logic [63:0] forward_data_q;
  logic        forward_hit;
  logic [63:0] update_read;
  logic [63:0] update_old;
  logic [63:0] update_new;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid_q <= 1'b0;
      forward_valid_q <= 1'b0;
    end else begin
      update_valid_q <= ht_valid;
      forward_valid_q <= update_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    update_bank_q <= count_bank_q;
    update_word_q <= ht_symbol[8:2];
    update_field_q <= ht_symbol[1:0];
    update_match_q <= ht_match;
    update_code_q <= ht_dcode;
    forward_bank_q <= update_bank_q;
    forward_word_q <= update_word_q;
    forward_data_q <= update_new;
  end

  assign forward_hit = forward_valid_q && forward_bank_q == update_bank_q && forward_word_q == update_word_q;
  assign update_read = update_bank_q ? read_data[1] : read_data[0];
  assign update_old = forward_hit ? forward_data_q : update_read;

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      update_new[16 * field +: 16] = update_old[16 * field +: 16] + {15'd0, update_field_q == 2'(field)};
    end
  end

  // DISTANCE COUNTS
  logic [1:0]            distance_shift;
  logic                  hold_third_lane;
  logic [1:0][3:0][8:0]  distance_tails;

  henc_hist_dist u_distance0 (
    .clk             (clk),
    .count_enable    (update_valid_q & update_match_q & !update_bank_q),
    .code            (update_code_q),
    .shift           (distance_shift[0]),
    .hold_third_lane (hold_third_lane),
    .tails           (distance_tails[0])
  );

  henc_hist_dist u_distance1 (
    .clk             (clk),
    .count_enable    (update_valid_q & update_match_q & update_bank_q),
    .code            (update_code_q),
    .shift           (distance_shift[1]),
    .hold_third_lane (hold_third_lane),
    .tails           (distance_tails[1])
  );

  // DRAIN CONTROL
  // Sources are issued one a cycle: a histogram word is read and cleared, a
  // distance quarter needs nothing. The issued source waits, on the read port or
  // in the distance chain, until it is taken. Three quarters of a word collect
  // in the staging register and the fourth loads the word into the output
  // register, so the next word collects while the present one waits for its ready.
  logic       draining;
  logic       source_pending_q;
  logic [1:0] staged_quarters_q;
  logic       output_valid_q;
  logic [4:0] drained_words_q;
  logic       staging_full;
  logic       accept;
  logic       staging_shift;
  logic       output_load;
  logic       source_taken;
  logic       issue;
  logic       issue_read;
  logic       pending_distance;
  logic [6:0] drain_address;
  logic [1:0] drain_owns;

  assign draining = head_valid & !head.empty & !clearing_q;
  assign staging_full = staged_quarters_q == 2'd3;

  assign dr_valid = head_valid & (head.empty | output_valid_q);
  assign accept = dr_valid & dr_ready;
  assign staging_shift = source_pending_q & !staging_full;
  assign output_load = source_pending_q & staging_full & (!output_valid_q | accept);
  assign source_taken = staging_shift | output_load;

  // Issue ignores dr_ready, which keeps the ready off the register-file pins
  assign issue = draining & source_index_q != SOURCES & (!source_pending_q | !staging_full | !output_valid_q);
  assign issue_read = issue & source_index_q >= DISTANCE_SOURCES;
  assign pending_distance = source_index_q <= DISTANCE_SOURCES;
  assign drain_address = source_index_q - DISTANCE_SOURCES;
  assign hold_third_lane = source_index_q == 7'd4;

  assign dr_last = head_valid & (head.empty | drained_words_q == 5'd19);
  assign record_done = accept & dr_last;

  always_comb begin
    if (head.empty) begin
      dr_word = 5'd17;
    end else if (drained_words_q == 5'd0) begin
      dr_word = 5'd19;
    end else if (drained_words_q == 5'd1) begin
      dr_word = 5'd18;
    end else begin
      dr_word = drained_words_q - 5'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing_q <= 1'b1;
      source_index_q <= 7'd0;
      source_pending_q <= 1'b0;
      staged_quarters_q <= 2'd0;
      output_valid_q <= 1'b0;
      drained_words_q <= 5'd0;
      drain_bank_q <= 1'b0;
    end else begin
      if (clearing_q) begin
        if (source_index_q == SOURCES - 7'd1) begin
          clearing_q <= 1'b0;
          source_index_q <= 7'd0;
        end else begin
          source_index_q <= source_index_q + 7'd1;
        end
      end else if (record_done && !head.empty) begin
        source_index_q <= 7'd0;
      end else if (issue) begin
        source_index_q <= source_index_q + 7'd1;
      end
      source_pending_q <= issue | (source_pending_q & !source_taken);
      if (staging_shift) begin
        staged_quarters_q <= staged_quarters_q + 2'd1;
      end else if (output_load) begin
        staged_quarters_q <= 2'd0;
      end
      output_valid_q <= output_load | (output_valid_q & !(accept & !head.empty));
      if (accept && !head.empty) begin
        drained_words_q <= dr_last ? 5'd0 : drained_words_q + 5'd1;
      end
      if (record_done && !head.empty) begin
        drain_bank_q <= !drain_bank_q;
      end
    end
  end

  // Clearing after reset walks the same sources on both banks at once
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (clearing_q) begin
        distance_shift[bank] = source_index_q < DISTANCE_SOURCES;
        drain_owns[bank] = 1'b1;
      end else begin
        distance_shift[bank] = source_taken & pending_distance & (drain_bank_q == 1'(bank));
        drain_owns[bank] = draining & busy_q[bank] & (drain_bank_q == 1'(bank));
      end
    end
  end

  // PORT SELECTION
  // The drain owns a bank from its first read to its last; tokens then go to the other bank.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic update_here;
      logic clear_here;
      update_here = update_valid_q & (update_bank_q == 1'(bank));
      if (clearing_q) begin
        clear_here = source_index_q >= DISTANCE_SOURCES;
      end else begin
        clear_here = issue_read & (drain_bank_q == 1'(bank));
      end
      read_enable[bank] = (ht_valid & (count_bank_q == 1'(bank))) | (issue_read & (drain_bank_q == 1'(bank)));
      read_address[bank] = drain_owns[bank] ? drain_address : ht_symbol[8:2];
      write_enable[bank] = update_here | clear_here;
      write_address[bank] = update_here ? update_word_q : drain_address;
      write_data[bank] = update_here ? update_new : 64'd0;
    end
  end

  henc_regfile_128x64 u_bank0 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0])
  );

  henc_regfile_128x64 u_bank1 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1])
  );

  // STAGING AND OUTPUT REGISTERS
  // Quarters enter the staging register at the top and move down, so the first
  // lands in bits [63:0] of the word
  logic [3:0][8:0]  drain_tails;
  logic [3:0][15:0] distance_quarter;
  logic [63:0]      drain_read;
  logic [63:0]      staging_input;
  logic [191:0]     staging_q;
  logic [255:0]     output_q;
  logic             staging_clock;
  logic             output_clock;

  assign drain_tails = drain_bank_q ? distance_tails[1] : distance_tails[0];
  assign drain_read = drain_bank_q ? read_data[1] : read_data[0];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      distance_quarter[lane] = {7'd0, drain_tails[lane]};
    end
    if (hold_third_lane) begin
      distance_quarter[2] = {7'd0, head.tokens};
    end
  end

  assign staging_input = pending_distance ? distance_quarter : drain_read;

  henc_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_shift),
    .test_enable (scan_en),
    .gated_clk   (staging_clock)
  );

  henc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge staging_clock) begin
    staging_q <= {staging_input, staging_q[191:64]};
  end

  always_ff @(posedge output_clock) begin
    output_q <= {staging_input, staging_q};
  end

  assign dr_data = output_q;
  assign dr_record = head;

  assign idle = !clearing_q & busy_q == 2'b00 & !head_valid & !update_valid_q;

endmodule
