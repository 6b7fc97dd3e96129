// Prefix update and prefix store: window sums into P0 and P1, run words and block counts out.
module henc_prefix
  import henc_pkg::*;
(
  input  logic           clk,
  input  logic           reset_n,
  input  logic           scan_en,

  // DRAINED WINDOW WORDS
  input  logic           dr_valid,
  output logic           dr_ready,
  input  logic [4:0]     dr_word,
  input  logic [255:0]   dr_data,
  input  logic           dr_last,
  input  window_record_t dr_record,

  // RUN WORDS
  output logic           rw_valid,
  input  logic           rw_ready,
  output logic [2:0]     rw_run,
  output logic [4:0]     rw_word,
  output logic [255:0]   rw_data,
  output logic           rw_last,
  output window_record_t rw_record,

  // PREFIX SLOT HOLD
  input  logic           sp_hold_valid,
  input  logic [7:0]     sp_block_ends,

  // BLOCK COUNT READS
  input  logic           cq_valid,
  output logic           cq_ready,
  input  logic [2:0]     cq_start,
  input  logic [2:0]     cq_end,
  output logic           cr_valid,
  output logic [4:0]     cr_word,
  output logic [255:0]   cr_data,
  output logic           cr_last,

  output logic           idle
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_JOB,
    STATE_REQUEST
  } state_t;

  function automatic logic [4:0] next_word(input logic [4:0] word);
    if (word == 5'(WORD_DIST_HIGH)) begin
      return 5'(WORD_DIST_LOW);
    end else if (word == 5'(WORD_DIST_LOW)) begin
      return 5'd0;
    end else begin
      return word + 5'd1;
    end
  endfunction

  state_t         state;
  window_record_t record;                 // window of the running job
  logic [2:0]     slot;
  logic [2:0]     request_start;
  logic [2:0]     request_end;

  assign slot = record.window;

  // PIPELINE STAGES
  // Fetch: macro outputs. Capture: registers beside the macros. Result: run word or count word.
  logic       fetch_valid;
  logic [4:0] fetch_word;
  logic [2:0] fetch_item;
  logic       fetch_request;
  logic       fetch_low;                  // item reads P0
  logic       fetch_high;                 // item reads P1
  logic       capture_valid;
  logic [4:0] capture_word;
  logic [2:0] capture_item;
  logic       capture_request;
  logic       capture_last;
  logic       result_valid;
  logic [4:0] result_word;
  logic [2:0] result_item;
  logic       result_request;
  logic       result_last;
  logic       pipeline_empty;

  assign pipeline_empty = ~fetch_valid & ~capture_valid & ~result_valid;

  logic [4:0] accept_word;                // window word the drain shows next
  logic result_taken;
  logic result_free;
  logic capture_context;
  logic capture_advance;
  logic capture_accept;
  logic fetch_advance;
  logic fetch_stall;

  // A result word for CB is taken at once; a run word waits for COST.
  assign result_taken = result_request | rw_ready;
  assign result_free = ~result_valid | result_taken;
  assign capture_context = capture_request | (dr_valid & (capture_word == accept_word));
  assign capture_advance = capture_valid & result_free & capture_context;
  assign capture_accept = ~capture_valid | capture_advance;
  assign fetch_advance = fetch_valid & capture_accept;
  assign fetch_stall = fetch_valid & ~capture_accept;

  // ISSUE
  // The macros give read data for one cycle only, so a stalled fetch item
  // reads its words again instead of holding the macro outputs.
  logic [4:0] issue_word;
  logic [2:0] issue_item;
  logic       issue_open;
  logic       low_has_data;               // P0 capture holds a P0 read of low_word
  logic [4:0] low_word;
  logic       issue_write_item;
  logic       issue_low;
  logic       issue_high;
  logic       low_ready;
  logic       write_ready;
  logic       issue;
  logic       write;

  assign issue_write_item = (state == STATE_JOB) & (issue_item == slot);
  assign issue_low = (state == STATE_REQUEST) | (issue_item != slot);
  assign issue_high = (state == STATE_REQUEST) ? (request_start != 3'd0) : ((issue_item != slot) & (issue_item != 3'd0));

  // The sum written for slot j takes slot j-1 from the P0 capture, which must
  // hold this word; for slot 0 it must hold zero.
  assign low_ready = (slot == 3'd0) ? ~low_has_data : (low_has_data & (low_word == issue_word));
  assign write_ready = dr_valid & (accept_word == issue_word) & low_ready;
  assign issue = ((state == STATE_JOB) | (state == STATE_REQUEST)) & issue_open & ~fetch_stall & (~issue_write_item | write_ready);
  assign write = issue & issue_write_item;

  // MACRO PORTS
  logic [4:0]   port_word;
  logic [2:0]   port_item;
  logic         port_request;
  logic         port_low;
  logic         port_high;
  logic         low_enable;
  logic         low_write;
  logic [7:0]   low_address;
  logic [255:0] low_read_data;
  logic         high_enable;
  logic         high_write;
  logic [7:0]   high_address;
  logic [255:0] high_read_data;
  logic [255:0] sum;
  logic [7:0]   write_address;

  always_comb begin
    if (fetch_stall) begin
      port_word = fetch_word;
      port_item = fetch_item;
      port_request = fetch_request;
      port_low = fetch_low;
      port_high = fetch_high;
    end else begin
      port_word = issue_word;
      port_item = issue_item;
      port_request = (state == STATE_REQUEST);
      port_low = issue & issue_low;
      port_high = issue & issue_high;
    end
  end

  assign write_address = {slot, dr_word};

  assign low_enable = port_low | write;
  assign low_write = write;
  assign low_address = write ? write_address : {(port_request ? request_end : slot - 3'd1), port_word};
  assign high_enable = port_high | write;
  assign high_write = write;
  assign high_address = write ? write_address : {(port_request ? request_start : port_item) - 3'd1, port_word};

  henc_sram_256x256 u_copy0 (
    .clk        (clk),
    .enable     (low_enable),
    .write      (low_write),
    .address    (low_address),
    .write_data (sum),
    .read_data  (low_read_data)
  );

  henc_sram_256x256 u_copy1 (
    .clk        (clk),
    .enable     (high_enable),
    .write      (high_write),
    .address    (high_address),
    .write_data (sum),
    .read_data  (high_read_data)
  );

  // FETCH STAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
    end else if (!fetch_stall) begin
      fetch_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!fetch_stall) begin
      fetch_word <= issue_word;
      fetch_item <= issue_item;
      fetch_request <= (state == STATE_REQUEST);
      fetch_low <= issue_low & ~issue_write_item;
      fetch_high <= issue_high & ~issue_write_item;
    end
  end

  // CAPTURE STAGE
  // Items without a read capture zero, so one subtractor serves every item.
  logic         job_begin;
  logic         low_clk;
  logic         high_clk;
  logic [255:0] low_capture;
  logic [255:0] high_capture;

  henc_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (fetch_advance | job_begin),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  henc_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (fetch_advance),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_capture <= (fetch_advance & fetch_low) ? low_read_data : '0;
  end

  always_ff @(posedge high_clk) begin
    high_capture <= fetch_high ? high_read_data : '0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
      low_has_data <= 1'b0;
    end else begin
      if (fetch_advance) begin
        capture_valid <= 1'b1;
      end else if (capture_advance) begin
        capture_valid <= 1'b0;
      end
      if (fetch_advance) begin
        low_has_data <= fetch_low;
      end else if (job_begin) begin
        low_has_data <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_advance) begin
      capture_word <= fetch_word;
      capture_item <= fetch_item;
      capture_request <= fetch_request;
      capture_last <= fetch_request ? (fetch_word == 5'(PREFIX_WORDS - 1)) : ((fetch_word == 5'd17) & (fetch_item == slot));
      low_word <= fetch_word;
    end
  end

  // RUN SUBTRACTION
  // Run word = window word + slot j-1 - slot i-1; count word = slot end - slot start-1.
  logic         use_window;
  logic [255:0] difference;

  assign use_window = (state == STATE_JOB);

  for (genvar field = 0; field < PREFIX_FIELDS; field++) begin : g_field
    logic [15:0] window_count;

    assign window_count = use_window ? dr_data[16*field +: 16] : 16'h0000;
    assign sum[16*field +: 16] = window_count + low_capture[16*field +: 16];
    assign difference[16*field +: 16] = sum[16*field +: 16] - high_capture[16*field +: 16];
  end

  // RESULT STAGE
  logic         empty_begin;
  logic         result_clk;
  logic [255:0] result_data;

  henc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (capture_advance),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= difference;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else if (capture_advance || empty_begin) begin
      result_valid <= 1'b1;
    end else if (result_taken) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_advance) begin
      result_word <= capture_word;
      result_item <= capture_item;
      result_request <= capture_request;
      result_last <= capture_last;
    end else if (empty_begin) begin
      result_word <= '0;
      result_item <= '0;
      result_request <= 1'b0;
      result_last <= 1'b1;
    end
  end

  assign rw_valid = result_valid & ~result_request;
  assign rw_run = result_item;
  assign rw_word = result_word;
  assign rw_data = result_data;
  assign rw_last = result_last;
  assign rw_record = record;
  assign cr_valid = result_valid & result_request;
  assign cr_word = result_word;
  assign cr_data = result_data;
  assign cr_last = result_last;

  // DRAIN HANDSHAKE
  // A window word is taken when its last run word leaves the capture stage.
  logic word_done;
  logic start_ready;
  logic request_begin;
  logic wait_hold;                        // group priced, block list not yet known
  logic [7:0] held;                       // slots still needed by unread blocks

  assign word_done = (state == STATE_JOB) & capture_advance & (capture_item == slot);
  assign start_ready = (state == STATE_IDLE) & pipeline_empty;
  assign request_begin = start_ready & cq_valid;
  assign job_begin = start_ready & ~cq_valid & ~wait_hold & dr_valid & (dr_record.empty | ~held[dr_record.window]);
  assign empty_begin = job_begin & dr_record.empty;
  assign dr_ready = word_done | empty_begin;
  assign cq_ready = start_ready;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      issue_open <= 1'b0;
      issue_word <= '0;
      issue_item <= '0;
      accept_word <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_begin) begin
            state <= STATE_REQUEST;
            issue_open <= 1'b1;
            issue_word <= '0;
            issue_item <= '0;
          end else if (job_begin && !dr_record.empty) begin
            state <= STATE_JOB;
            issue_open <= 1'b1;
            issue_word <= 5'(WORD_DIST_HIGH);
            issue_item <= '0;
            accept_word <= 5'(WORD_DIST_HIGH);
          end
        end
        STATE_JOB: begin
          if (issue) begin
            if (issue_write_item) begin
              issue_item <= '0;
              issue_word <= next_word(issue_word);
              if (issue_word == 5'd17) begin
                issue_open <= 1'b0;
              end
            end else begin
              issue_item <= issue_item + 3'd1;
            end
          end
          if (word_done) begin
            accept_word <= next_word(accept_word);
            if (dr_last) begin
              state <= STATE_IDLE;
            end
          end
        end
        STATE_REQUEST: begin
          if (issue) begin
            issue_word <= issue_word + 5'd1;
            if (issue_word == 5'(PREFIX_WORDS - 1)) begin
              issue_open <= 1'b0;
              state <= STATE_IDLE;
            end
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (job_begin) begin
      record <= dr_record;
    end
    if (request_begin) begin
      request_start <= cq_start;
      request_end <= cq_end;
    end
  end

  // SLOT HOLD
  // A block's counts need slots end and start-1, so reading block (start..end)
  // frees slot start-1, and the group's last block frees its end as well.
  // Holds of two groups never share a slot, since the later group cannot have
  // passed a slot the earlier one still holds.
  logic [7:0] release_mask;
  logic [7:0] held_above_end;

  always_comb begin
    held_above_end = held & ~((8'd2 << cq_end) - 8'd1);
    release_mask = '0;
    if (request_begin) begin
      if (cq_start != 3'd0) begin
        release_mask[cq_start - 3'd1] = 1'b1;
      end
      if (held_above_end == 8'd0) begin
        release_mask[cq_end] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held <= '0;
      wait_hold <= 1'b0;
    end else begin
      held <= (held | (sp_hold_valid ? sp_block_ends : 8'd0)) & ~release_mask;
      if (sp_hold_valid) begin
        wait_hold <= 1'b0;
      end else if (job_begin && (dr_record.group_end || dr_record.empty)) begin
        wait_hold <= 1'b1;
      end
    end
  end

  assign idle = (state == STATE_IDLE) & pipeline_empty & ~wait_hold & (held == 8'd0);

endmodule
