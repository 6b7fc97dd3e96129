// Core side of the register ring: settings arrival and status publication.
module henc_ring_core
  import henc_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // RING DOMAIN
  input  logic         settings_request,
  input  logic [25:0]  settings_shadow,
  output logic         settings_acknowledge,
  output logic         restart,
  input  logic         restart_echo,
  output logic         status_request,
  input  logic         status_acknowledge,
  output logic [129:0] status_word,

  // SETTINGS OUT
  output logic         cfg_enable,
  output logic         cfg_split_enable,
  output logic [15:0]  cfg_hdr_base,
  output logic [7:0]   cfg_hdr_per_symbol,

  // STATUS IN
  input  logic [31:0]  stat_accepted,
  input  logic [15:0]  stat_dropped,
  input  logic [23:0]  stat_groups,
  input  logic [23:0]  stat_blocks,
  input  logic [31:0]  stat_bytes,
  input  logic         stat_malformed,
  input  logic         stat_idle
);

  // SYNCHRONIZERS
  logic request_sync;
  logic status_acknowledge_sync;
  logic restart_echo_sync;

  henc_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .async_in ({settings_request, status_acknowledge, restart_echo}),
    .sync_out ({request_sync, status_acknowledge_sync, restart_echo_sync})
  );

  // RESTART HANDSHAKE
  // After a reset the core stays out of both handshakes until the ring has
  // seen the restart flag rise and fall, so no stale request is acted on.
  logic draining;
  logic running;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restart <= 1'b1;
      draining <= 1'b0;
    end else if (restart && restart_echo_sync) begin
      restart <= 1'b0;
      draining <= 1'b1;
    end else if (draining && !restart_echo_sync) begin
      draining <= 1'b0;
    end
  end

  assign running = !restart && !draining;

  // SETTINGS ARRIVAL
  logic accept;

  assign accept = running && request_sync && !settings_acknowledge;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settings_acknowledge <= 1'b0;
    end else if (accept) begin
      settings_acknowledge <= 1'b1;
    end else if (!request_sync) begin
      settings_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_enable <= 1'b1;
      cfg_split_enable <= 1'b1;
      cfg_hdr_base <= DEFAULT_HDR_BASE;
      cfg_hdr_per_symbol <= DEFAULT_HDR_PER_SYMBOL;
    end else if (accept) begin
      cfg_enable <= settings_shadow[0];
      cfg_split_enable <= settings_shadow[1];
      cfg_hdr_base <= settings_shadow[17:2];
      cfg_hdr_per_symbol <= settings_shadow[25:18];
    end
  end

  // STATUS PUBLICATION
  logic publish;
  logic status_clk;

  assign publish = running && !status_request && !status_acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_request <= 1'b0;
    end else if (publish) begin
      status_request <= 1'b1;
    end else if (status_acknowledge_sync) begin
      status_request <= 1'b0;
    end
  end

  henc_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (publish),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  // Held without reset: the ring reads it only while the request is up
  always_ff @(posedge status_clk) begin
    status_word <= {stat_bytes, stat_blocks, stat_groups, stat_dropped, stat_accepted, stat_idle, stat_malformed};
  end

endmodule
