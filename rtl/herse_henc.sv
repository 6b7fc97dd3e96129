// Block-splitting Deflate Huffman encoder, one LZ77 token a cycle in, 64-bit stream out.
module herse_henc
  import henc_pkg::*;
#(
  parameter int LANES = 16
) (
  // CORE CLOCK AND RESET
  input  logic        clk,
  input  logic        rst_n,

  // TOKEN PORT
  input  logic        tok_valid,
  output logic        tok_ready,
  input  logic [35:0] tok_data,

  // OUTPUT STREAM
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic [7:0]  out_keep,

  // REGISTER RING
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,

  // SCAN
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;

  henc_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  henc_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (ring_reset_n)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // SETTINGS AND STATUS
  logic        cfg_enable;
  logic        cfg_split_enable;
  logic [15:0] cfg_hdr_base;
  logic [7:0]  cfg_hdr_per_symbol;
  logic [31:0] stat_accepted;
  logic [15:0] stat_dropped;
  logic [23:0] stat_groups;
  logic [23:0] stat_blocks;
  logic [31:0] stat_bytes;
  logic        stat_malformed;
  logic        stat_idle;

  // TOKEN STORE
  logic        ts_wr_en;
  logic        ts_wr_bank;
  logic [10:0] ts_wr_addr;
  logic [38:0] ts_wr_data;
  logic        ts_rd_en;
  logic        ts_rd_bank;
  logic [10:0] ts_rd_addr;
  logic [38:0] ts_rd_data;
  logic        tbank_release;
  logic        tbank_release_bank;

  // INGEST TO HISTOGRAM
  logic           ht_valid;
  logic [8:0]     ht_symbol;
  logic [4:0]     ht_dcode;
  logic           ht_match;
  logic           hc_valid;
  window_record_t hc_record;
  logic           hist_next_free;

  // HISTOGRAM DRAIN
  logic           dr_valid;
  logic           dr_ready;
  logic [4:0]     dr_word;
  logic [255:0]   dr_data;
  logic           dr_last;
  window_record_t dr_record;

  // RUN WORDS TO THE LANES
  logic           rw_valid;
  logic           rw_ready;
  logic [2:0]     rw_run;
  logic [4:0]     rw_word;
  logic [255:0]   rw_data;
  logic           rw_last;
  window_record_t rw_record;

  // RUN COSTS
  logic           cs_valid;
  logic [2:0]     cs_start;
  logic [2:0]     cs_end;
  logic [19:0]    cs_cost;
  logic           cs_window_done;
  window_record_t cs_record;

  // PREFIX SLOT HOLD
  logic           sp_hold_valid;
  logic [7:0]     sp_block_ends;

  // BLOCKS TO THE CODE BUILDER
  logic           blk_valid;
  logic           blk_ready;
  block_t         blk;

  // BLOCK COUNT READS
  logic           cq_valid;
  logic           cq_ready;
  logic [2:0]     cq_start;
  logic [2:0]     cq_end;
  logic           cr_valid;
  logic [4:0]     cr_word;
  logic [255:0]   cr_data;
  logic           cr_last;

  // CODE TABLES
  logic           kc_claim;
  logic           kc_bank;
  logic [1:0]     k_busy;
  logic           cb_k_wr_en;
  logic           cb_k_bank;
  logic [7:0]     cb_k_addr;
  logic [63:0]    cb_k_data;
  logic           hd_k_wr_en;
  logic           hd_k_bank;
  logic [7:0]     hd_k_addr;
  logic [63:0]    hd_k_data;
  logic           pk_rd_en;
  logic           pk_rd_bank;
  logic [7:0]     pk_rd_addr;
  logic [63:0]    pk_rd_data;
  logic           pk_release;
  logic           pk_release_bank;

  // DISTANCE CODES
  logic           cd_wr_en;
  logic           cd_bank;
  logic [4:0]     cd_symbol;
  logic [18:0]    cd_entry;

  // CODE LENGTHS TO THE HEADER ENCODER
  logic           ln_valid;
  logic           ln_ready;
  logic           ln_first;
  logic           ln_last;
  logic [7:0]     ln_lengths;
  length_info_t   ln_info;

  // BLOCKS TO THE PACKER
  logic           pb_valid;
  logic           pb_ready;
  pack_block_t    pb_info;

  // UNIT IDLE FLAGS
  logic ing_idle;
  logic hist_idle;
  logic prefix_idle;
  logic cost_idle;
  logic split_idle;
  logic cb_idle;
  logic hdr_idle;
  logic pack_idle;

  assign stat_idle = ing_idle & hist_idle & prefix_idle & cost_idle & split_idle & cb_idle & hdr_idle & pack_idle;

  // REGISTER RING
  henc_ring u_ring (
    .ring_clk           (ring_clk),
    .ring_reset_n       (ring_reset_n),
    .ring_in            (ring_in),
    .ring_out           (ring_out),
    .ring_shift         (ring_shift),
    .ring_capture       (ring_capture),
    .ring_update        (ring_update),
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .scan_en            (scan_en),
    .cfg_enable         (cfg_enable),
    .cfg_split_enable   (cfg_split_enable),
    .cfg_hdr_base       (cfg_hdr_base),
    .cfg_hdr_per_symbol (cfg_hdr_per_symbol),
    .stat_accepted      (stat_accepted),
    .stat_dropped       (stat_dropped),
    .stat_groups        (stat_groups),
    .stat_blocks        (stat_blocks),
    .stat_bytes         (stat_bytes),
    .stat_malformed     (stat_malformed),
    .stat_idle          (stat_idle)
  );

  // INGEST
  henc_ing u_ing (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .tok_valid          (tok_valid),
    .tok_ready          (tok_ready),
    .tok_data           (tok_data),
    .cfg_enable         (cfg_enable),
    .cfg_split_enable   (cfg_split_enable),
    .cfg_hdr_base       (cfg_hdr_base),
    .cfg_hdr_per_symbol (cfg_hdr_per_symbol),
    .ts_wr_en           (ts_wr_en),
    .ts_wr_bank         (ts_wr_bank),
    .ts_wr_addr         (ts_wr_addr),
    .ts_wr_data         (ts_wr_data),
    .tbank_release      (tbank_release),
    .tbank_release_bank (tbank_release_bank),
    .ht_valid           (ht_valid),
    .ht_symbol          (ht_symbol),
    .ht_dcode           (ht_dcode),
    .ht_match           (ht_match),
    .hc_valid           (hc_valid),
    .hc_record          (hc_record),
    .hist_next_free     (hist_next_free),
    .stat_accepted      (stat_accepted),
    .stat_dropped       (stat_dropped),
    .stat_groups        (stat_groups),
    .stat_malformed     (stat_malformed),
    .idle               (ing_idle)
  );

  henc_tstore u_tstore (
    .clk        (clk),
    .wr_en      (ts_wr_en),
    .wr_bank    (ts_wr_bank),
    .wr_addr    (ts_wr_addr),
    .wr_data    (ts_wr_data),
    .rd_en      (ts_rd_en),
    .rd_bank    (ts_rd_bank),
    .rd_addr    (ts_rd_addr),
    .rd_data    (ts_rd_data)
  );

  // WINDOW HISTOGRAMS
  henc_hist u_hist (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .ht_valid       (ht_valid),
    .ht_symbol      (ht_symbol),
    .ht_dcode       (ht_dcode),
    .ht_match       (ht_match),
    .hc_valid       (hc_valid),
    .hc_record      (hc_record),
    .hist_next_free (hist_next_free),
    .dr_valid       (dr_valid),
    .dr_ready       (dr_ready),
    .dr_word        (dr_word),
    .dr_data        (dr_data),
    .dr_last        (dr_last),
    .dr_record      (dr_record),
    .idle           (hist_idle)
  );

  // PREFIX UPDATE AND PREFIX STORE
  henc_prefix u_prefix (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .dr_valid      (dr_valid),
    .dr_ready      (dr_ready),
    .dr_word       (dr_word),
    .dr_data       (dr_data),
    .dr_last       (dr_last),
    .dr_record     (dr_record),
    .rw_valid      (rw_valid),
    .rw_ready      (rw_ready),
    .rw_run        (rw_run),
    .rw_word       (rw_word),
    .rw_data       (rw_data),
    .rw_last       (rw_last),
    .rw_record     (rw_record),
    .sp_hold_valid (sp_hold_valid),
    .sp_block_ends (sp_block_ends),
    .cq_valid      (cq_valid),
    .cq_ready      (cq_ready),
    .cq_start      (cq_start),
    .cq_end        (cq_end),
    .cr_valid      (cr_valid),
    .cr_word       (cr_word),
    .cr_data       (cr_data),
    .cr_last       (cr_last),
    .idle          (prefix_idle)
  );

  // COST LANES
  henc_cost #(
    .LANES (LANES)
  ) u_cost (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .rw_valid       (rw_valid),
    .rw_ready       (rw_ready),
    .rw_run         (rw_run),
    .rw_word        (rw_word),
    .rw_data        (rw_data),
    .rw_last        (rw_last),
    .rw_record      (rw_record),
    .cs_valid       (cs_valid),
    .cs_start       (cs_start),
    .cs_end         (cs_end),
    .cs_cost        (cs_cost),
    .cs_window_done (cs_window_done),
    .cs_record      (cs_record),
    .idle           (cost_idle)
  );

  // SPLIT SEARCH
  henc_split u_split (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .cs_valid       (cs_valid),
    .cs_start       (cs_start),
    .cs_end         (cs_end),
    .cs_cost        (cs_cost),
    .cs_window_done (cs_window_done),
    .cs_record      (cs_record),
    .sp_hold_valid  (sp_hold_valid),
    .sp_block_ends  (sp_block_ends),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready),
    .blk            (blk),
    .idle           (split_idle)
  );

  // CODE BUILDER
  henc_cb u_cb (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .blk_valid  (blk_valid),
    .blk_ready  (blk_ready),
    .blk        (blk),
    .cq_valid   (cq_valid),
    .cq_ready   (cq_ready),
    .cq_start   (cq_start),
    .cq_end     (cq_end),
    .cr_valid   (cr_valid),
    .cr_word    (cr_word),
    .cr_data    (cr_data),
    .cr_last    (cr_last),
    .kc_claim   (kc_claim),
    .kc_bank    (kc_bank),
    .k_busy     (k_busy),
    .k_wr_en    (cb_k_wr_en),
    .k_bank     (cb_k_bank),
    .k_addr     (cb_k_addr),
    .k_data     (cb_k_data),
    .cd_wr_en   (cd_wr_en),
    .cd_bank    (cd_bank),
    .cd_symbol  (cd_symbol),
    .cd_entry   (cd_entry),
    .ln_valid   (ln_valid),
    .ln_ready   (ln_ready),
    .ln_first   (ln_first),
    .ln_last    (ln_last),
    .ln_lengths (ln_lengths),
    .ln_info    (ln_info),
    .idle       (cb_idle)
  );

  // HEADER ENCODER
  henc_hdr u_hdr (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .ln_valid   (ln_valid),
    .ln_ready   (ln_ready),
    .ln_first   (ln_first),
    .ln_last    (ln_last),
    .ln_lengths (ln_lengths),
    .ln_info    (ln_info),
    .k_wr_en    (hd_k_wr_en),
    .k_bank     (hd_k_bank),
    .k_addr     (hd_k_addr),
    .k_data     (hd_k_data),
    .pb_valid   (pb_valid),
    .pb_ready   (pb_ready),
    .pb_info    (pb_info),
    .idle       (hdr_idle)
  );

  // CODE TABLES
  henc_ktable u_ktable (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .claim        (kc_claim),
    .claim_bank   (kc_bank),
    .release_req  (pk_release),
    .release_bank (pk_release_bank),
    .busy         (k_busy),
    .cb_wr_en     (cb_k_wr_en),
    .cb_bank      (cb_k_bank),
    .cb_addr      (cb_k_addr),
    .cb_data      (cb_k_data),
    .hd_wr_en     (hd_k_wr_en),
    .hd_bank      (hd_k_bank),
    .hd_addr      (hd_k_addr),
    .hd_data      (hd_k_data),
    .rd_en        (pk_rd_en),
    .rd_bank      (pk_rd_bank),
    .rd_addr      (pk_rd_addr),
    .rd_data      (pk_rd_data)
  );

  // PACKER
  henc_pack u_pack (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .pb_valid           (pb_valid),
    .pb_ready           (pb_ready),
    .pb_info            (pb_info),
    .ts_rd_en           (ts_rd_en),
    .ts_rd_bank         (ts_rd_bank),
    .ts_rd_addr         (ts_rd_addr),
    .ts_rd_data         (ts_rd_data),
    .k_rd_en            (pk_rd_en),
    .k_rd_bank          (pk_rd_bank),
    .k_rd_addr          (pk_rd_addr),
    .k_rd_data          (pk_rd_data),
    .k_release          (pk_release),
    .k_release_bank     (pk_release_bank),
    .tbank_release      (tbank_release),
    .tbank_release_bank (tbank_release_bank),
    .cd_wr_en           (cd_wr_en),
    .cd_bank            (cd_bank),
    .cd_symbol          (cd_symbol),
    .cd_entry           (cd_entry),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .out_last           (out_last),
    .out_keep           (out_keep),
    .stat_blocks        (stat_blocks),
    .stat_bytes         (stat_bytes),
    .idle               (pack_idle)
  );

endmodule
