// Four-state testbench that flags any unknown control output once the resets have ended.
`timescale 1ps/1ps

module four_state_tb;

  localparam int CORE_HALF_PS = 555;
  localparam int RING_HALF_PS = 5000;
  localparam int RESET_CYCLES = 4;
  localparam int TOKENS = 48;
  localparam int TIMEOUT_CYCLES = 3000;
  localparam int RING_LENGTH = 159;

  // CLOCKS AND PORTS
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        tok_valid = 1'b0;
  logic [35:0] tok_data = '0;
  logic        out_ready = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_capture = 1'b0;
  logic        ring_update = 1'b0;
  wire         tok_ready;
  wire         out_valid;
  wire  [63:0] out_data;
  wire         out_last;
  wire  [7:0]  out_keep;
  wire         ring_out;
  wire  [15:0] scan_out;

  always #(CORE_HALF_PS) clk = ~clk;
  always #(RING_HALF_PS) ring_clk = ~ring_clk;

  herse_henc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tok_valid    (tok_valid),
    .tok_ready    (tok_ready),
    .tok_data     (tok_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_keep     (out_keep),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // RESET STATE
  // A reset ends at the second rising edge after its pin rises.
  logic core_checking = 1'b0;
  logic ring_checking = 1'b0;
  int core_edges_after_release = -1;
  int ring_edges_after_release = -1;

  always @(posedge clk) begin
    if (rst_n && core_edges_after_release >= 0 && core_edges_after_release < 2) begin
      core_edges_after_release++;
      if (core_edges_after_release == 2) begin
        core_checking <= 1'b1;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_edges_after_release >= 0 && ring_edges_after_release < 2) begin
      ring_edges_after_release++;
      if (ring_edges_after_release == 2) begin
        ring_checking <= 1'b1;
      end
    end
  end

  // CHECKS
  // One counter a checked signal, with the first and last failing time.
  localparam int CHECKS = 8;
  int failed [CHECKS];
  longint first_failure [CHECKS];
  longint last_failure [CHECKS];
  int core_checked = 0;
  int ring_checked = 0;
  int reset_checked = 0;

  initial begin
    for (int check = 0; check < CHECKS; check++) begin
      failed[check] = 0;
    end
  end

  function automatic string check_name(input int check);
    case (check)
      0: return "tok_ready";
      1: return "out_valid";
      2: return "out_last";
      3: return "out_keep";
      4: return "out_data with out_valid";
      5: return "ring_out";
      6: return "tok_ready 0 in the core reset";
      default: return "out_valid 0 in the core reset";
    endcase
  endfunction

  task automatic expect_known(input int check, input logic bad);
    if (bad) begin
      if (failed[check] == 0) begin
        first_failure[check] = $time;
        $display("FIRST %s: tok_ready %b out_valid %b out_last %b out_keep %b ring_out %b out_data %h at %0d ps",
                 check_name(check), tok_ready, out_valid, out_last, out_keep, ring_out, out_data, $time);
      end
      failed[check]++;
      last_failure[check] = $time;
    end
  endtask

  always @(negedge clk) begin
    if (!rst_n) begin
      reset_checked++;
      expect_known(6, tok_ready !== 1'b0);
      expect_known(7, out_valid !== 1'b0);
    end
    if (core_checking) begin
      core_checked++;
      expect_known(0, $isunknown(tok_ready));
      expect_known(1, $isunknown(out_valid));
      expect_known(2, $isunknown(out_last));
      expect_known(3, $isunknown(out_keep));
      expect_known(4, out_valid === 1'b1 && $isunknown(out_data));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_checked++;
      expect_known(5, $isunknown(ring_out));
    end
  end

  // TOKENS
  // Literals with a few matches whose extra bits fill their counts: length
  // symbol 265 has one extra bit and distance code 6 has two.
  function automatic logic [35:0] token(input int index);
    logic last;
    last = index == TOKENS - 1;
    if (index % 7 == 3) begin
      return {3'b000, last, 13'(index % 4), 5'd6, 5'(index % 2), 9'd265};
    end
    if (index % 11 == 5) begin
      return {3'b000, last, 13'd0, 5'd0, 5'd0, 9'd257};
    end
    return {3'b000, last, 23'd0, 9'(8'(index * 37 + 11))};
  endfunction

  int offered = 0;
  int accepted = 0;
  int words = 0;
  logic stream_ended = 1'b0;
  logic ring_read = 1'b0;

  always @(posedge clk) begin
    if (tok_valid === 1'b1 && tok_ready === 1'b1) begin
      accepted++;
    end
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      words++;
      if (out_last === 1'b1) begin
        stream_ended = 1'b1;
      end
    end
  end

  // STIMULUS
  // The first token is offered in the first cycle after the core reset ends.
  // The run ends when the stream and the ring read are done, or at the
  // cycle limit.
  initial begin
    int cycle;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    core_edges_after_release = 0;
    wait (core_checking);
    cycle = 0;
    while (offered < TOKENS && cycle < TIMEOUT_CYCLES) begin
      tok_valid = 1'b1;
      tok_data = token(offered);
      @(posedge clk);
      if (tok_ready === 1'b1) begin
        offered++;
      end
      @(negedge clk);
      out_ready = $urandom_range(3) != 0;
      cycle++;
    end
    tok_valid = 1'b0;
    tok_data = '0;
    while (!(stream_ended && ring_read) && cycle < TIMEOUT_CYCLES) begin
      @(negedge clk);
      out_ready = $urandom_range(3) != 0;
      cycle++;
    end
    repeat (8) @(negedge clk);
    report_result();
  end

  // The ring reset ends after the core's; then a capture and a full read of
  // the chain while the stream runs.
  initial begin
    repeat (RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_edges_after_release = 0;
    wait (ring_checking);
    repeat (12) @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    for (int bit_index = 0; bit_index < RING_LENGTH; bit_index++) begin
      ring_shift = 1'b1;
      ring_in = bit_index[0];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_read = 1'b1;
  end

  // RESULT
  task automatic report_result();
    int failures;
    failures = 0;
    for (int check = 0; check < CHECKS; check++) begin
      if (failed[check] != 0) begin
        failures++;
        $display("FAIL %s: unknown or wrong in %0d checks, first at %0d ps, last at %0d ps",
                 check_name(check), failed[check], first_failure[check], last_failure[check]);
      end
    end
    if (!stream_ended) begin
      failures++;
      $display("FAIL no word with out_last after %0d of %0d tokens", accepted, TOKENS);
    end
    if (accepted != TOKENS) begin
      failures++;
      $display("FAIL %0d tokens taken, %0d offered", accepted, TOKENS);
    end
    if (!ring_read) begin
      failures++;
      $display("FAIL the ring read did not end");
    end
    if (core_checked == 0 || ring_checked == 0 || reset_checked == 0) begin
      failures++;
      $display("FAIL a domain was never checked");
    end
    $display("CHECKED %0d core cycles, %0d ring cycles, %0d core reset cycles; %0d tokens, %0d words",
             core_checked, ring_checked, reset_checked, accepted, words);
    if (failures != 0) begin
      $display("FOUR STATE FAIL %0d checks", failures);
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  endtask

endmodule
