// Token ingest: port flops, skid buffer, token check, group and window counting.
module henc_ing
  import henc_pkg::*;
(
  input  logic           clk,
  input  logic           reset_n,

  // TOKEN PORT
  input  logic           tok_valid,
  output logic           tok_ready,
  input  logic [35:0]    tok_data,

  // SETTINGS (the core's held settings)
  input  logic           cfg_enable,
  input  logic           cfg_split_enable,
  input  logic [15:0]    cfg_hdr_base,
  input  logic [7:0]     cfg_hdr_per_symbol,

  // TOKEN STORE
  output logic           ts_wr_en,
  output logic           ts_wr_bank,
  output logic [10:0]    ts_wr_addr,
  output logic [38:0]    ts_wr_data,
  input  logic           tbank_release,
  input  logic           tbank_release_bank,

  // HISTOGRAMS
  output logic           ht_valid,
  output logic [8:0]     ht_symbol,
  output logic [4:0]     ht_dcode,
  output logic           ht_match,
  output logic           hc_valid,
  output window_record_t hc_record,
  input  logic           hist_next_free,

  // STATUS
  output logic [31:0]    stat_accepted,
  output logic [15:0]    stat_dropped,
  output logic [23:0]    stat_groups,
  output logic           stat_malformed,
  output logic           idle
);

  // PORT REGISTERS
  logic        ready_q;
  logic        ready_next;
  logic        port_valid_q;
  logic        port_ready_q;
  logic [35:0] port_data_q;
  logic        accepted;

  // Valid and data have no reset so that nothing but a flop sits behind the pins;
  // port_ready_q qualifies them.
  always_ff @(posedge clk) begin
    port_valid_q <= tok_valid;
    port_data_q <= tok_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      port_ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      port_ready_q <= ready_q;
    end
  end

  assign tok_ready = ready_q & reset_n;
  assign accepted = port_valid_q & port_ready_q;

  // SKID BUFFER
  // Each entry keeps the settings that the core held when its token was accepted
  // (bit 0 enable, bit 1 split enable, bits 17:2 hdr_base, bits 25:18
  // hdr_per_symbol), because a group takes its copy at the handshake of its
  // first well-formed token. A token accepted while enable is 0 opens no group
  // until settings with enable 1 arrive, so its entry follows the core's
  // settings until then. It also keeps whether the token is well formed.
  logic [1:0]  skid_count_q;
  logic [1:0]  skid_count_next;
  logic [35:0] skid_first_q;
  logic [35:0] skid_second_q;
  logic [25:0] first_settings_q;
  logic [25:0] second_settings_q;
  logic        first_well_formed_q;
  logic        second_well_formed_q;
  logic        skid_held;
  logic        skid_push;
  logic        skid_pop;
  logic        take;
  logic [25:0] core_settings;
  logic [25:0] first_settings;
  logic [25:0] second_settings;
  logic        port_malformed;

  assign core_settings = {cfg_hdr_per_symbol, cfg_hdr_base, cfg_split_enable, cfg_enable};
  assign first_settings = first_settings_q[0] ? first_settings_q : core_settings;
  assign second_settings = second_settings_q[0] ? second_settings_q : core_settings;

  henc_ing_check u_port_check (
    .token          (port_data_q[31:0]),
    .reserved       (port_data_q[35:33]),
    .malformed      (port_malformed),
    .length_count   (),
    .distance_count ()
  );

  assign skid_held = skid_count_q != 2'd0;
  assign skid_pop = skid_held & take;
  assign skid_push = accepted & (skid_held | !take);

  always_comb begin
    skid_count_next = skid_count_q;
    if (skid_push && !skid_pop) begin
      skid_count_next = skid_count_q + 2'd1;
    end else if (skid_pop && !skid_push) begin
      skid_count_next = skid_count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_count_q <= 2'd0;
    end else begin
      skid_count_q <= skid_count_next;
    end
  end

  // Loads into empty entries are harmless, which keeps the enables short
  always_ff @(posedge clk) begin
    if (skid_count_q == 2'd2 && skid_pop) begin
      skid_first_q <= skid_second_q;
      first_settings_q <= second_settings;
      first_well_formed_q <= second_well_formed_q;
    end else if (!skid_held || skid_pop) begin
      skid_first_q <= port_data_q;
      first_settings_q <= core_settings;
      first_well_formed_q <= !port_malformed;
    end else begin
      first_settings_q <= first_settings;
    end
    if (skid_count_q != 2'd2 || skid_pop) begin
      skid_second_q <= port_data_q;
      second_settings_q <= core_settings;
      second_well_formed_q <= !port_malformed;
    end else begin
      second_settings_q <= second_settings;
    end
  end

  // HEAD TOKEN
  logic        head_valid;
  logic [35:0] head;
  logic        malformed;
  logic [2:0]  length_count;
  logic [3:0]  distance_count;
  logic        well_formed;
  logic        last;

  logic [25:0] head_settings;

  assign head_valid = skid_held | accepted;
  assign head = skid_held ? skid_first_q : port_data_q;
  assign head_settings = skid_held ? first_settings : core_settings;

  henc_ing_check u_check (
    .token          (head[31:0]),
    .reserved       (head[35:33]),
    .malformed      (malformed),
    .length_count   (length_count),
    .distance_count (distance_count)
  );

  assign well_formed = !malformed;
  assign last = head[32];

  // GROUP SETTINGS
  // The open group's copy, taken from its opening token's entry
  logic        split_enable_q;
  logic [15:0] hdr_base_q;
  logic [7:0]  hdr_per_symbol_q;
  logic        group_open_q;
  logic        group_open_next;
  logic [25:0] group_settings;

  // GROUP AND WINDOW STATE
  logic [10:0] token_index_q;          // next token of the group, also its store address
  logic [1:0]  bank_free_q;
  logic        group_bank_q;           // group counter parity
  logic        window_start;
  logic        opens_group;
  logic        open_blocked;
  logic        window_blocked;
  logic        close_window;
  logic        close_group;

  assign window_start = token_index_q[7:0] == 8'd0;

  // A malformed token opens a group only when it ends the stream. The blocking
  // terms ignore the token check, so that take comes from flops alone; a dropped
  // token then merely waits where a well-formed one would.
  assign opens_group = !group_open_q & (well_formed | last);
  assign open_blocked = !group_open_q & !(head_settings[0] & bank_free_q[group_bank_q]);
  assign window_blocked = window_start & !hist_next_free;
  assign take = head_valid & !open_blocked & !window_blocked;

  assign close_window = take & (last | (well_formed & token_index_q[7:0] == 8'hFF));
  assign close_group = take & (last | (well_formed & token_index_q == 11'h7FF));
  assign group_open_next = (group_open_q | (take & opens_group)) & !close_group;

  assign group_settings = group_open_q ? {hdr_per_symbol_q, hdr_base_q, split_enable_q, 1'b1} : head_settings;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      split_enable_q <= 1'b1;
      hdr_base_q <= DEFAULT_HDR_BASE;
      hdr_per_symbol_q <= DEFAULT_HDR_PER_SYMBOL;
    end else if (take && opens_group) begin
      split_enable_q <= head_settings[1];
      hdr_base_q <= head_settings[17:2];
      hdr_per_symbol_q <= head_settings[25:18];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_open_q <= 1'b0;
      group_bank_q <= 1'b0;
      token_index_q <= 11'd0;
    end else begin
      group_open_q <= group_open_next;
      if (close_group) begin
        group_bank_q <= !group_bank_q;
        token_index_q <= 11'd0;
      end else if (take && well_formed) begin
        token_index_q <= token_index_q + 11'd1;
      end
    end
  end

  // TOKEN BANKS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_free_q <= 2'b11;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (tbank_release && tbank_release_bank == 1'(bank)) begin
          bank_free_q[bank] <= 1'b1;
        end else if (take && opens_group && group_bank_q == 1'(bank)) begin
          bank_free_q[bank] <= 1'b0;
        end
      end
    end
  end

  // TOKEN STORE WRITE
  assign ts_wr_en = take & well_formed;
  assign ts_wr_bank = group_bank_q;
  assign ts_wr_addr = token_index_q;
  assign ts_wr_data = {distance_count, length_count, head[31:0]};

  // HISTOGRAM TOKENS
  assign ht_valid = take & well_formed;
  assign ht_symbol = head[8:0];
  assign ht_dcode = head[18:14];
  assign ht_match = head[8];

  // WINDOW CLOSE
  assign hc_valid = close_window;

  always_comb begin
    hc_record.window = token_index_q[10:8];
    hc_record.group_end = last | token_index_q[10:8] == 3'd7;
    hc_record.stream_end = last;
    hc_record.empty = malformed & window_start;
    hc_record.tokens = {1'b0, token_index_q[7:0]} + {8'd0, well_formed};
    hc_record.tbank = group_bank_q;
    hc_record.split_enable = group_settings[1];
    hc_record.hdr_base = group_settings[17:2];
    hc_record.hdr_per_symbol = group_settings[25:18];
  end

  // READY
  // Ready is decided a cycle ahead, so up to two tokens can still arrive after it
  // falls: it stays high only while the skid buffer could take both.
  logic room;
  logic running;
  logic hist_cleared_q;                // both histogram banks cleared since reset

  // HIST clears both banks after every reset and holds hist_next_free low until
  // it is done. Ready waits for that, so no token is taken before the clear ends.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hist_cleared_q <= 1'b0;
    end else if (hist_next_free) begin
      hist_cleared_q <= 1'b1;
    end
  end

  // Ready follows the group state at the port: the state that the tokens
  // accepted so far leave, dated from their handshakes. It is the take side's
  // state stepped through the waiting tokens, oldest first (the skid entries,
  // then the token accepted this cycle). A token opens a group when none is
  // open, it is well formed or ends the stream, and its entry holds enable 1;
  // it closes the group when it ends the stream or is the group's 2,048th
  // well-formed token. Stepping needs only whether the group's next token
  // index is 2,047, 2,046 or 2,045.
  typedef struct packed {
    logic open;
    logic [2:0] near_end;             // bit k: k well-formed tokens before the 2,048th
  } port_state_t;

  function automatic port_state_t step(port_state_t state, logic well_formed_token,
                                       logic last_token, logic enable_token);
    port_state_t next;
    next = state;
    if (!state.open) begin
      next.open = enable_token & well_formed_token & !last_token;
      next.near_end = 3'b000;
    end else if (last_token | (well_formed_token & state.near_end[0])) begin
      next.open = 1'b0;
    end else if (well_formed_token) begin
      next.near_end = {1'b0, state.near_end[2:1]};
    end
    return next;
  endfunction

  port_state_t taken_state;
  port_state_t first_state;
  port_state_t second_state;
  port_state_t port_state;

  assign taken_state.open = group_open_q;
  assign taken_state.near_end = {token_index_q == 11'd2045, token_index_q == 11'd2046,
                                 token_index_q == 11'd2047};
  assign first_state = skid_held
                     ? step(taken_state, first_well_formed_q, skid_first_q[32], first_settings_q[0])
                     : taken_state;
  assign second_state = skid_count_q == 2'd2
                      ? step(first_state, second_well_formed_q, skid_second_q[32], second_settings_q[0])
                      : first_state;
  assign port_state = accepted
                    ? step(second_state, !port_malformed, port_data_q[32], cfg_enable)
                    : second_state;

  assign room = skid_count_next == 2'd0 || (skid_count_next == 2'd1 && !ready_q);
  assign running = port_state.open | cfg_enable;
  assign ready_next = room & running & hist_cleared_q;

  // STATUS
  // Drops and group closes are counted a cycle late to keep the counters off the token path
  logic dropped_q;
  logic group_closed_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropped_q <= 1'b0;
      group_closed_q <= 1'b0;
      stat_accepted <= 32'd0;
      stat_dropped <= 16'd0;
      stat_groups <= 24'd0;
      stat_malformed <= 1'b0;
    end else begin
      dropped_q <= take & malformed;
      group_closed_q <= close_group;
      if (accepted) begin
        stat_accepted <= stat_accepted + 32'd1;
      end
      if (dropped_q) begin
        stat_dropped <= stat_dropped + 16'd1;
        stat_malformed <= 1'b1;
      end
      if (group_closed_q) begin
        stat_groups <= stat_groups + 24'd1;
      end
    end
  end

  assign idle = !group_open_q & !skid_held & !accepted & !dropped_q & !group_closed_q;

endmodule
