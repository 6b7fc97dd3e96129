// Ring side of the register ring: shift chain, settings shadow and status copy.
module henc_ring_serial
  import henc_pkg::*;
(
  input  logic         ring_clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // RING PORT
  input  logic         ring_in,
  output logic         ring_out,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,

  // CORE DOMAIN
  output logic         settings_request,
  output logic [25:0]  settings_shadow,
  input  logic         settings_acknowledge,
  input  logic         restart,
  output logic         restart_echo,
  input  logic         status_request,
  output logic         status_acknowledge,
  input  logic [129:0] status_word
);

  localparam logic [25:0] DEFAULT_SETTINGS = {DEFAULT_HDR_PER_SYMBOL, DEFAULT_HDR_BASE, 1'b1, 1'b1};

  // SYNCHRONIZERS
  logic acknowledge_sync;
  logic restart_sync;
  logic status_request_sync;

  henc_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk      (ring_clk),
    .reset_n  (reset_n),
    .async_in ({settings_acknowledge, restart, status_request}),
    .sync_out ({acknowledge_sync, restart_sync, status_request_sync})
  );

  assign restart_echo = restart_sync;

  // SETTINGS TRANSFER
  logic [158:0] chain;
  logic         resend;
  logic         pending;
  logic         take_update;
  logic         start_resend;
  logic         core_reset_seen;

  assign pending = settings_request || acknowledge_sync || resend || restart_sync;
  assign take_update = ring_update && !pending;
  assign start_resend = resend && !settings_request && !acknowledge_sync && !restart_sync;

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      settings_request <= 1'b0;
    end else if (take_update || start_resend) begin
      settings_request <= 1'b1;
    end else if (acknowledge_sync) begin
      settings_request <= 1'b0;
    end
  end

  // A core restart repeats the shadow once the core is back
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      resend <= 1'b0;
    end else if (restart_sync) begin
      resend <= 1'b1;
    end else if (start_resend) begin
      resend <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      core_reset_seen <= 1'b0;
    end else if (restart_sync) begin
      core_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      settings_shadow <= DEFAULT_SETTINGS;
    end else if (take_update) begin
      settings_shadow <= chain[25:0];
    end
  end

  // STATUS COPY
  // The core publishes only after the acknowledge of its last request has
  // fallen, so a request that is up when the ring reset ends may carry a word
  // taken before the end. The first handshake after the ring reset is therefore
  // acknowledged without a copy, and the copy holds its reset value until the
  // word of the next request, which the core takes after that handshake.
  logic         sample;
  logic         status_fresh;
  logic         status_clk;
  logic [129:0] status_copy;

  assign sample = status_request_sync && !status_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      status_fresh <= 1'b0;
    end else if (sample) begin
      status_fresh <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_sync;
    end
  end

  henc_clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      ((sample && status_fresh) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!reset_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_word;
    end
  end

  // SHIFT CHAIN
  // One operation per edge: update, then capture, then shift
  logic chain_capture;
  logic chain_shift;
  logic chain_clk;

  assign chain_capture = ring_capture && !ring_update;
  assign chain_shift = ring_shift && !ring_update && !ring_capture;

  henc_clock_gate u_chain_gate (
    .clk         (ring_clk),
    .enable      (chain_capture || chain_shift || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    if (!reset_n) begin
      chain <= {133'd0, DEFAULT_SETTINGS};
    end else if (chain_capture) begin
      chain <= {status_copy, core_reset_seen, restart_sync, pending, settings_shadow};
    end else begin
      chain <= {ring_in, chain[158:1]};
    end
  end

  assign ring_out = chain[0];

endmodule
