// Cost lanes: prices run words and keeps one accumulator per run of a window.
module henc_cost
  import henc_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic           clk,
  input  logic           reset_n,
  input  logic           scan_en,

  // RUN WORDS
  input  logic           rw_valid,
  output logic           rw_ready,
  input  logic [2:0]     rw_run,
  input  logic [4:0]     rw_word,
  input  logic [255:0]   rw_data,
  input  logic           rw_last,
  input  window_record_t rw_record,

  // RUN COSTS
  output logic           cs_valid,
  output logic [2:0]     cs_start,
  output logic [2:0]     cs_end,
  output logic [19:0]    cs_cost,
  output logic           cs_window_done,
  output window_record_t cs_record,

  output logic           idle
);

  localparam int SLICES = (PREFIX_FIELDS + LANES - 1) / LANES;
  localparam int SLICE_BITS = (SLICES > 1) ? $clog2(SLICES) : 1;
  localparam int RUNS = GROUP_WINDOWS;

  // SLICE SEQUENCE
  logic [SLICE_BITS-1:0] slice;
  logic                  last_slice;
  logic                  closing;        // window's last word taken, costs not yet sent
  logic                  fire;
  logic                  price;
  logic                  take;
  window_record_t        record;

  assign last_slice = (slice == SLICE_BITS'(SLICES - 1));
  assign fire = rw_valid & ~closing;
  assign price = fire & ~rw_record.empty;
  assign rw_ready = last_slice & ~closing;
  assign take = rw_valid & rw_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice <= '0;
    end else if (take) begin
      slice <= '0;
    end else if (fire) begin
      slice <= slice + 1'b1;
    end
  end

  // The record is reloaded on every slice so that the first slice of a window
  // already sees the group's header settings in the next stage.
  always_ff @(posedge clk) begin
    if (fire) begin
      record <= rw_record;
    end
  end

  // RUN TOTALS
  // Word 19 comes first for every run; its own distance fields use the D it carries.
  logic [6:0]  tokens_log;
  logic [6:0]  matches_log;
  logic [6:0]  run_tokens_log [RUNS];
  logic [6:0]  run_matches_log [RUNS];
  logic [6:0]  beat_total_log;
  logic        totals_write;
  logic [11:0] tokens_plus_end;

  assign tokens_plus_end = rw_data[16*FIELD_TOKENS +: 12] + 12'd1;

  henc_cost_log u_tokens_log (
    .value (tokens_plus_end),
    .log   (tokens_log)
  );

  henc_cost_log u_matches_log (
    .value (rw_data[16*FIELD_MATCHES +: 12]),
    .log   (matches_log)
  );

  assign totals_write = price & (rw_word == 5'(WORD_DIST_HIGH)) & (slice == '0);

  for (genvar run = 0; run < RUNS; run++) begin : g_run_totals
    logic totals_clk;

    henc_clock_gate u_totals_gate (
      .clk         (clk),
      .enable      (totals_write & (rw_run == 3'(run))),
      .test_enable (scan_en),
      .gated_clk   (totals_clk)
    );

    logic [6:0] tokens_log_held;
    logic [6:0] matches_log_held;

    always_ff @(posedge totals_clk) begin
      tokens_log_held <= tokens_log;
      matches_log_held <= matches_log;
    end

    assign run_tokens_log[run] = tokens_log_held;
    assign run_matches_log[run] = matches_log_held;
  end

  always_comb begin
    if (rw_word == 5'(WORD_DIST_HIGH)) begin
      beat_total_log = matches_log;
    end else if (rw_word == 5'(WORD_DIST_LOW)) begin
      beat_total_log = run_matches_log[rw_run];
    end else begin
      beat_total_log = run_tokens_log[rw_run];
    end
  end

  // LANE COUNTS
  // End-of-block is counted once, symbols 286 and 287 and the N and D fields are not priced.
  logic [11:0] lane_count [LANES];
  logic [11:0] part_count [LANES][SLICES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_count
    for (genvar part = 0; part < SLICES; part++) begin : g_part
      localparam int FIELD = part * LANES + lane;

      if (FIELD == 0) begin : g_end_of_block
        assign part_count[lane][part] = (rw_word == 5'd16) ? 12'd1 : rw_data[11:0];
      end else if (FIELD >= FIELD_TOKENS && FIELD < PREFIX_FIELDS) begin : g_unused
        assign part_count[lane][part] = (rw_word == 5'd17 || rw_word == 5'(WORD_DIST_HIGH)) ? 12'd0 : rw_data[16*FIELD +: 12];
      end else if (FIELD < PREFIX_FIELDS) begin : g_plain
        assign part_count[lane][part] = rw_data[16*FIELD +: 12];
      end else begin : g_none
        assign part_count[lane][part] = '0;
      end
    end

    if (SLICES > 1) begin : g_select
      assign lane_count[lane] = part_count[lane][slice];
    end else begin : g_single
      assign lane_count[lane] = part_count[lane][0];
    end
  end

  // LENGTH STAGE
  logic       length_valid;
  logic       length_end;                 // window's last slice, priced or empty
  logic [2:0] length_run;
  logic       length_load;                // first word of the run
  logic       length_final;               // last word of the run
  logic       length_clk;

  henc_clock_gate u_length_gate (
    .clk         (clk),
    .enable      (price),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      length_valid <= 1'b0;
      length_end <= 1'b0;
    end else begin
      length_valid <= price;
      length_end <= take & rw_last;
    end
  end

  always_ff @(posedge length_clk) begin
    length_run <= rw_run;
    length_load <= (rw_word == 5'(WORD_DIST_HIGH)) & (slice == '0);
    length_final <= (rw_word == 5'd17) & last_slice;
  end

  // PRODUCT STAGE
  logic        product_valid;
  logic        product_end;
  logic [2:0]  product_run;
  logic        product_load;
  logic        product_final;
  logic        product_clk;
  logic [LANES-1:0] lane_nonzero;
  logic [14:0] lane_product [LANES];
  logic [4:0]  used_count;
  logic [4:0]  used_symbols;

  henc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (length_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    henc_cost_lane u_lane (
      .length_clk    (length_clk),
      .product_clk   (product_clk),
      .count         (lane_count[lane]),
      .total_log     (beat_total_log),
      .count_nonzero (lane_nonzero[lane]),
      .product       (lane_product[lane])
    );
  end

  always_comb begin
    used_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      used_count = used_count + 5'(lane_nonzero[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      product_end <= 1'b0;
    end else begin
      product_valid <= length_valid;
      product_end <= length_end;
    end
  end

  always_ff @(posedge product_clk) begin
    product_run <= length_run;
    product_load <= length_load;
    product_final <= length_final;
    used_symbols <= used_count;
  end

  // PARTIAL SUM STAGE
  // One word of a run weighs at most 2,049 x 11 plus 16 header terms, below 2^15,
  // and so does every partial sum of it.
  localparam int GROUPS = (LANES + 3) / 4;

  logic        partial_valid;
  logic        partial_end;
  logic [2:0]  partial_run;
  logic        partial_load;
  logic        partial_final;
  logic        partial_clk;
  logic [14:0] group_sum [GROUPS];
  logic [14:0] partial_sum [GROUPS];
  logic [11:0] header_term;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always_comb begin
      group_sum[group] = '0;
      for (int lane = 4 * group; lane < 4 * group + 4 && lane < LANES; lane++) begin
        group_sum[group] = group_sum[group] + lane_product[lane];
      end
    end
  end

  henc_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partial_valid <= 1'b0;
      partial_end <= 1'b0;
    end else begin
      partial_valid <= product_valid;
      partial_end <= product_end;
    end
  end

  always_ff @(posedge partial_clk) begin
    partial_run <= product_run;
    partial_load <= product_load;
    partial_final <= product_final;
    partial_sum <= group_sum;
    header_term <= {4'h0, record.hdr_per_symbol} * {7'h00, used_symbols};
  end

  // SUM STAGE
  logic        sum_valid;
  logic        sum_end;
  logic [2:0]  sum_run;
  logic        sum_load;
  logic        sum_final;
  logic [14:0] sum_value;
  logic [14:0] word_total;
  logic        sum_clk;

  always_comb begin
    word_total = 15'(header_term);
    for (int group = 0; group < GROUPS; group++) begin
      word_total = word_total + partial_sum[group];
    end
  end

  henc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
      sum_end <= 1'b0;
    end else begin
      sum_valid <= partial_valid;
      sum_end <= partial_end;
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_run <= partial_run;
    sum_load <= partial_load;
    sum_final <= partial_final;
    sum_value <= word_total;
  end

  // RUN ACCUMULATORS
  // A run costs at most 2 x 2,049 x 11 plus 316 header terms before hdr_base, below 2^17.
  logic [16:0] accumulator [RUNS];
  logic [16:0] accumulator_next;

  assign accumulator_next = sum_load ? 17'(sum_value) : accumulator[sum_run] + 17'(sum_value);

  for (genvar run = 0; run < RUNS; run++) begin : g_accumulator
    logic        accumulator_clk;
    logic [16:0] accumulator_held;

    henc_clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      (sum_valid & (sum_run == 3'(run))),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
      accumulator_held <= accumulator_next;
    end

    assign accumulator[run] = accumulator_held;
  end

  // COST OUTPUT
  // A run's cost goes out as soon as its last word is added, so the costs
  // follow the last drained word by the pipeline depth only.
  logic       emit_valid;
  logic       emit_end;
  logic [2:0] emit_run;
  logic       done_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      emit_valid <= 1'b0;
      emit_end <= 1'b0;
      done_pending <= 1'b0;
      cs_valid <= 1'b0;
      cs_window_done <= 1'b0;
      closing <= 1'b0;
    end else begin
      emit_valid <= sum_valid & sum_final;
      emit_end <= sum_end;
      cs_valid <= emit_valid;
      done_pending <= emit_end;
      cs_window_done <= done_pending;
      if (take && rw_last) begin
        closing <= 1'b1;
      end else if (done_pending) begin
        closing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      emit_run <= sum_run;
    end
  end

  // Loaded every cycle, read only with cs_valid
  always_ff @(posedge clk) begin
    cs_start <= emit_run;
    cs_cost <= {2'b00, 18'(accumulator[emit_run]) + 18'(record.hdr_base)};
  end

  assign cs_end = record.window;
  assign cs_record = record;

  assign idle = ~closing & ~length_valid & ~product_valid & ~partial_valid & ~sum_valid & ~emit_valid & ~done_pending & ~cs_valid & ~cs_window_done;

endmodule
