// Packer: header words, token codes and end-of-block into the 64-bit output stream.
module henc_pack
  import henc_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        pb_valid,
  output logic        pb_ready,
  input  pack_block_t pb_info,

  output logic        ts_rd_en,
  output logic        ts_rd_bank,
  output logic [10:0] ts_rd_addr,
  input  logic [38:0] ts_rd_data,

  output logic        k_rd_en,
  output logic        k_rd_bank,
  output logic [7:0]  k_rd_addr,
  input  logic [63:0] k_rd_data,
  output logic        k_release,
  output logic        k_release_bank,

  output logic        tbank_release,
  output logic        tbank_release_bank,

  input  logic        cd_wr_en,
  input  logic        cd_bank,
  input  logic [4:0]  cd_symbol,
  input  logic [18:0] cd_entry,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic [7:0]  out_keep,

  output logic [23:0] stat_blocks,
  output logic [31:0] stat_bytes,
  output logic        idle
);

  // ITEM KINDS
  typedef enum logic [1:0] {
    ITEM_HEADER = 2'd0,
    ITEM_TOKEN  = 2'd1,
    ITEM_EOB    = 2'd2,
    ITEM_FLUSH  = 2'd3
  } item_kind_t;

  localparam logic [7:0] EOB_WORD = 8'(EOB_SYMBOL / 2);

  // Every stage moves together and stops only while the skid entry is taken
  logic advance;
  logic output_full;
  logic output_empty;

  assign advance = !output_full;

  // BLOCK SEQUENCER
  logic        active_q;
  item_kind_t  phase_q;
  pack_block_t block_q;
  logic [7:0]  header_address_q;
  logic [11:0] token_index_q;
  logic        issue;
  logic        header_last;
  logic        token_last;
  logic        has_tokens;

  assign pb_ready = !active_q;
  assign issue = active_q && advance;
  assign header_last = header_address_q == 8'(KTAB_HEADER_BASE - 1) + {1'b0, block_q.header_words};
  assign token_last = token_index_q + 12'd1 == block_q.token_end;
  assign has_tokens = block_q.token_start != block_q.token_end;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_q <= 1'b0;
    end else if (pb_valid && pb_ready) begin
      active_q <= 1'b1;
    end else if (issue && (phase_q == ITEM_FLUSH || (phase_q == ITEM_EOB && !block_q.bfinal))) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pb_valid && pb_ready) begin
      block_q <= pb_info;
      phase_q <= ITEM_HEADER;
      header_address_q <= 8'(KTAB_HEADER_BASE);
      token_index_q <= pb_info.token_start;
    end else if (issue) begin
      case (phase_q)
        ITEM_HEADER: begin
          header_address_q <= header_address_q + 8'd1;
          if (header_last) begin
            phase_q <= has_tokens ? ITEM_TOKEN : ITEM_EOB;
          end
        end
        ITEM_TOKEN: begin
          token_index_q <= token_index_q + 12'd1;
          if (token_last) begin
            phase_q <= ITEM_EOB;
          end
        end
        ITEM_EOB: begin
          phase_q <= ITEM_FLUSH;
        end
        default: begin
        end
      endcase
    end
  end

  // TOKEN STORE READ
  assign ts_rd_en = issue && phase_q == ITEM_TOKEN;
  assign ts_rd_bank = block_q.tbank;
  assign ts_rd_addr = token_index_q[10:0];

  // The last token read is captured on the edge that issues end-of-block
  assign tbank_release = issue && phase_q == ITEM_EOB && block_q.group_last;
  assign tbank_release_bank = block_q.tbank;

  // PIPELINE CLOCK
  logic pipe_clk;
  logic pipe_enable;
  logic pipe_busy;

  logic        s1_valid_q;
  item_kind_t  s1_kind_q;
  logic [7:0]  s1_address_q;
  logic        s1_kbank_q;
  logic        s1_final_q;

  logic        s2_valid_q;
  item_kind_t  s2_kind_q;
  logic [7:0]  s2_address_q;
  logic        s2_kbank_q;
  logic        s2_final_q;
  logic [38:0] s2_token_q;

  logic        s3_valid_q;
  item_kind_t  s3_kind_q;
  logic        s3_final_q;
  logic        s3_half_q;
  logic [4:0]  s3_length_extra_q;
  logic [2:0]  s3_length_bits_q;
  logic [12:0] s3_distance_extra_q;
  logic [3:0]  s3_distance_bits_q;
  logic [18:0] s3_distance_entry_q;

  logic        s4_valid_q;
  item_kind_t  s4_kind_q;
  logic        s4_final_q;
  logic [47:0] s4_code_q;
  logic [5:0]  s4_code_length_q;
  logic [4:0]  s4_length_extra_q;
  logic [2:0]  s4_length_bits_q;
  logic [12:0] s4_distance_extra_q;
  logic [3:0]  s4_distance_bits_q;
  logic [18:0] s4_distance_entry_q;

  logic        s5_valid_q;
  item_kind_t  s5_kind_q;
  logic        s5_final_q;
  logic [47:0] s5_bits_q;
  logic [5:0]  s5_count_q;

  logic [63:0] accumulator_q;
  logic [5:0]  fill_q;

  assign pipe_busy = active_q || s1_valid_q || s2_valid_q || s3_valid_q || s4_valid_q || s5_valid_q;
  assign pipe_enable = !reset_n || (advance && pipe_busy);

  henc_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // STAGE 1: TOKEN READ IN FLIGHT
  always_ff @(posedge pipe_clk) begin
    if (!reset_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= active_q;
    end
  end

  always_ff @(posedge pipe_clk) begin
    s1_kind_q <= phase_q;
    s1_address_q <= phase_q == ITEM_HEADER ? header_address_q : EOB_WORD;
    s1_kbank_q <= block_q.kbank;
    s1_final_q <= block_q.bfinal;
  end

  // STAGE 2: TOKEN WORD, TABLE READ
  always_ff @(posedge pipe_clk) begin
    if (!reset_n) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
    end
  end

  always_ff @(posedge pipe_clk) begin
    s2_kind_q <= s1_kind_q;
    s2_address_q <= s1_address_q;
    s2_kbank_q <= s1_kbank_q;
    s2_final_q <= s1_final_q;
    s2_token_q <= ts_rd_data;
  end

  logic        s2_match;
  logic [18:0] distance_entry;

  assign s2_match = s2_kind_q == ITEM_TOKEN && s2_token_q[8];

  assign k_rd_en = advance && s2_valid_q && s2_kind_q != ITEM_FLUSH;
  assign k_rd_bank = s2_kbank_q;
  assign k_rd_addr = s2_kind_q == ITEM_TOKEN ? s2_token_q[8:1] : s2_address_q;

  // End-of-block is the block's last table read
  assign k_release = advance && s2_valid_q && s2_kind_q == ITEM_EOB;
  assign k_release_bank = s2_kbank_q;

  henc_pack_dist u_dist (
    .clk       (clk),
    .scan_en   (scan_en),
    .wr_en     (cd_wr_en),
    .wr_bank   (cd_bank),
    .wr_symbol (cd_symbol),
    .wr_entry  (cd_entry),
    .rd_bank   (s2_kbank_q),
    .rd_symbol (s2_token_q[18:14]),
    .rd_entry  (distance_entry)
  );

  // STAGE 3: TABLE WORD IN FLIGHT
  // Extra fields are cleared for literals and for items that are not tokens
  always_ff @(posedge pipe_clk) begin
    if (!reset_n) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
    end
  end

  always_ff @(posedge pipe_clk) begin
    s3_kind_q <= s2_kind_q;
    s3_final_q <= s2_final_q;
    s3_half_q <= s2_kind_q == ITEM_TOKEN && s2_token_q[0];
    s3_length_extra_q <= s2_match ? s2_token_q[13:9] : 5'd0;
    s3_length_bits_q <= s2_match ? s2_token_q[34:32] : 3'd0;
    s3_distance_extra_q <= s2_match ? s2_token_q[31:19] : 13'd0;
    s3_distance_bits_q <= s2_match ? s2_token_q[38:35] : 4'd0;
    s3_distance_entry_q <= s2_match ? distance_entry : 19'd0;
  end

  // STAGE 4: FIRST CODE SELECTED
  logic [14:0] table_code;
  logic [3:0]  table_length;
  logic [47:0] first_code;
  logic [5:0]  first_length;

  assign table_code = s3_half_q ? k_rd_data[46:32] : k_rd_data[14:0];
  assign table_length = s3_half_q ? k_rd_data[51:48] : k_rd_data[19:16];

  always_comb begin
    case (s3_kind_q)
      ITEM_HEADER: begin
        first_code = k_rd_data[47:0];
        first_length = k_rd_data[53:48];
      end
      ITEM_FLUSH: begin
        first_code = 48'd0;
        first_length = 6'd0;
      end
      default: begin
        first_code = {33'd0, table_code};
        first_length = {2'd0, table_length};
      end
    endcase
  end

  always_ff @(posedge pipe_clk) begin
    if (!reset_n) begin
      s4_valid_q <= 1'b0;
    end else begin
      s4_valid_q <= s3_valid_q;
    end
  end

  always_ff @(posedge pipe_clk) begin
    s4_kind_q <= s3_kind_q;
    s4_final_q <= s3_final_q;
    s4_code_q <= first_code;
    s4_code_length_q <= first_length;
    s4_length_extra_q <= s3_length_extra_q;
    s4_length_bits_q <= s3_length_bits_q;
    s4_distance_extra_q <= s3_distance_extra_q;
    s4_distance_bits_q <= s3_distance_bits_q;
    s4_distance_entry_q <= s3_distance_entry_q;
  end

  // STAGE 5: TOKEN BITS ASSEMBLED
  // A literal/length code is at most 15 bits, so its extra bits shift by the low four length bits
  logic [19:0] length_part;
  logic [27:0] distance_part;
  logic [5:0]  length_count;
  logic [4:0]  distance_count;
  logic [47:0] item_bits;
  logic [5:0]  item_count;

  assign length_part = {15'd0, s4_length_extra_q} << s4_code_length_q[3:0];
  assign length_count = s4_code_length_q + {3'd0, s4_length_bits_q};
  assign distance_part = {13'd0, s4_distance_entry_q[14:0]} | ({15'd0, s4_distance_extra_q} << s4_distance_entry_q[18:15]);
  assign distance_count = {1'b0, s4_distance_entry_q[18:15]} + {1'b0, s4_distance_bits_q};
  assign item_bits = s4_code_q | {28'd0, length_part} | ({20'd0, distance_part} << length_count[4:0]);
  assign item_count = length_count + {1'b0, distance_count};

  always_ff @(posedge pipe_clk) begin
    if (!reset_n) begin
      s5_valid_q <= 1'b0;
    end else begin
      s5_valid_q <= s4_valid_q;
    end
  end

  always_ff @(posedge pipe_clk) begin
    s5_kind_q <= s4_kind_q;
    s5_final_q <= s4_final_q;
    s5_bits_q <= item_bits;
    s5_count_q <= item_count;
  end

  // BIT ACCUMULATOR
  // Bits at and above the fill are always zero, so appending is an OR
  logic [111:0] merged;
  logic [6:0]   fill_sum;
  logic         emit;
  logic [63:0]  emit_data;
  logic         emit_last;
  logic [7:0]   emit_keep;
  logic         flush_item;

  assign merged = {48'd0, accumulator_q} | ({64'd0, s5_bits_q} << fill_q);
  assign fill_sum = {1'b0, fill_q} + {1'b0, s5_count_q};
  assign flush_item = s5_kind_q == ITEM_FLUSH;

  always_ff @(posedge pipe_clk) begin
    if (!reset_n) begin
      accumulator_q <= '0;
      fill_q <= '0;
    end else if (s5_valid_q) begin
      if (flush_item) begin
        accumulator_q <= '0;
        fill_q <= '0;
      end else if (fill_sum[6]) begin
        accumulator_q <= {16'd0, merged[111:64]};
        fill_q <= fill_sum[5:0];
      end else begin
        accumulator_q <= merged[63:0];
        fill_q <= fill_sum[5:0];
      end
    end
  end

  // A final end-of-block that ends on a word edge closes the stream itself
  always_comb begin
    if (flush_item) begin
      emit = fill_q != 6'd0;
      emit_data = accumulator_q;
      emit_last = 1'b1;
      for (int index = 0; index < 8; index++) begin
        emit_keep[index] = fill_q > 6'(8 * index);
      end
    end else begin
      emit = fill_sum[6];
      emit_data = merged[63:0];
      emit_last = s5_kind_q == ITEM_EOB && s5_final_q && fill_sum == 7'd64;
      emit_keep = 8'hff;
    end
  end

  // BLOCK COUNTER
  always_ff @(posedge pipe_clk) begin
    if (!reset_n) begin
      stat_blocks <= '0;
    end else if (s5_valid_q && s5_kind_q == ITEM_EOB) begin
      stat_blocks <= stat_blocks + 24'd1;
    end
  end

  // OUTPUT BUFFER
  henc_pack_output u_output (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (advance && s5_valid_q && emit),
    .push_data  (emit_data),
    .push_last  (emit_last),
    .push_keep  (emit_keep),
    .full       (output_full),
    .empty      (output_empty),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (out_last),
    .out_keep   (out_keep),
    .stat_bytes (stat_bytes)
  );

  assign idle = !pipe_busy && fill_q == 6'd0 && output_empty;

endmodule
