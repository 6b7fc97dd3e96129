// Register ring: serial settings and status, crossings between ring_clk and clk.
module henc_ring (
  // RING DOMAIN
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,

  // CORE DOMAIN
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  output logic        cfg_enable,
  output logic        cfg_split_enable,
  output logic [15:0] cfg_hdr_base,
  output logic [7:0]  cfg_hdr_per_symbol,
  input  logic [31:0] stat_accepted,
  input  logic [15:0] stat_dropped,
  input  logic [23:0] stat_groups,
  input  logic [23:0] stat_blocks,
  input  logic [31:0] stat_bytes,
  input  logic        stat_malformed,
  input  logic        stat_idle
);

  // CROSSING SIGNALS
  logic         settings_request;
  logic [25:0]  settings_shadow;
  logic         settings_acknowledge;
  logic         restart;
  logic         restart_echo;
  logic         status_request;
  logic         status_acknowledge;
  logic [129:0] status_word;

  henc_ring_serial u_serial (
    .ring_clk             (ring_clk),
    .reset_n              (ring_reset_n),
    .scan_en              (scan_en),
    .ring_in              (ring_in),
    .ring_out             (ring_out),
    .ring_shift           (ring_shift),
    .ring_capture         (ring_capture),
    .ring_update          (ring_update),
    .settings_request     (settings_request),
    .settings_shadow      (settings_shadow),
    .settings_acknowledge (settings_acknowledge),
    .restart              (restart),
    .restart_echo         (restart_echo),
    .status_request       (status_request),
    .status_acknowledge   (status_acknowledge),
    .status_word          (status_word)
  );

  henc_ring_core u_core (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .settings_request     (settings_request),
    .settings_shadow      (settings_shadow),
    .settings_acknowledge (settings_acknowledge),
    .restart              (restart),
    .restart_echo         (restart_echo),
    .status_request       (status_request),
    .status_acknowledge   (status_acknowledge),
    .status_word          (status_word),
    .cfg_enable           (cfg_enable),
    .cfg_split_enable     (cfg_split_enable),
    .cfg_hdr_base         (cfg_hdr_base),
    .cfg_hdr_per_symbol   (cfg_hdr_per_symbol),
    .stat_accepted        (stat_accepted),
    .stat_dropped         (stat_dropped),
    .stat_groups          (stat_groups),
    .stat_blocks          (stat_blocks),
    .stat_bytes           (stat_bytes),
    .stat_malformed       (stat_malformed),
    .stat_idle            (stat_idle)
  );

endmodule
