// Shift testbench that passes a random pattern through every scan chain of the netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int RING_CHAIN = 15;
  localparam int CHECKED_SHIFTS = 96;
  localparam int MAX_SHIFTS = 4096;

  // CLOCKS
  // The two domains run at different periods, so that a flop on the wrong
  // clock breaks its chain. Both start high: the first edge drives bit 0.
  logic clk = 1'b1;
  logic ring_clk = 1'b1;

  always #5 clk = ~clk;
  always #6.5 ring_clk = ~ring_clk;

  // DUT
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [63:0] out_data;
  wire  [7:0]  out_keep;
  wire         out_last;
  wire         out_valid;
  wire         tok_ready;
  wire         ring_out;

  herse_henc dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .tok_valid    (1'b0),
    .tok_ready    (tok_ready),
    .tok_data     (36'd0),
    .out_valid    (out_valid),
    .out_ready    (1'b0),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_keep     (out_keep),
    .ring_clk     (ring_clk),
    .ring_rst_n   (1'b1),
    .ring_in      (1'b0),
    .ring_out     (ring_out),
    .ring_shift   (1'b0),
    .ring_capture (1'b0),
    .ring_update  (1'b0),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CHAIN TABLE
  logic [31:0] chain_table [0:2*CHAINS-1];
  int length [CHAINS];
  logic parity [CHAINS];
  logic [MAX_SHIFTS-1:0] sent [CHAINS];
  int compared [CHAINS];
  int errors [CHAINS];
  int core_shift = 0;
  int ring_shift_count = 0;
  int core_last = 0;
  int ring_last = 0;
  logic running = 1'b0;

  initial begin
    string table_file;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("FAIL no chain table given (+chains=FILE)");
      $finish;
    end
    $readmemh(table_file, chain_table);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[2*chain]) || $isunknown(chain_table[2*chain+1])) begin
        $display("FAIL chain %0d: no entry in %s", chain, table_file);
        $finish;
      end
      length[chain] = chain_table[2*chain];
      parity[chain] = chain_table[2*chain+1][0];
      compared[chain] = 0;
      errors[chain] = 0;
      if (length[chain] + CHECKED_SHIFTS > MAX_SHIFTS) begin
        $display("FAIL chain %0d: %0d flops exceed the testbench's %0d shifts", chain, length[chain], MAX_SHIFTS);
        $finish;
      end
      if (chain == RING_CHAIN) begin
        ring_last = length[chain] + CHECKED_SHIFTS;
      end else if (length[chain] + CHECKED_SHIFTS > core_last) begin
        core_last = length[chain] + CHECKED_SHIFTS;
      end
    end
    running = 1'b1;
  end

  // SHIFT AND COMPARE
  // At the falling edge of shift k, scan_out shows the bit that entered
  // length shifts earlier, inverted when the chain's parity is odd. Only the
  // first bits come out before the end, so the rest are zero, which keeps
  // the simulation short.
  task automatic shift_chain(input int chain, input int shift);
    logic expected;
    logic value;
    if (shift >= length[chain] && shift < length[chain] + CHECKED_SHIFTS) begin
      expected = sent[chain][shift - length[chain]] ^ parity[chain];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        if (errors[chain] == 0) begin
          $display("FAIL chain %0d: scan_out[%0d] is %b at shift %0d, expected %b from shift %0d",
                   chain, chain, scan_out[chain], shift, expected, shift - length[chain]);
        end
        errors[chain]++;
      end
    end
    value = shift < CHECKED_SHIFTS ? 1'($urandom) : 1'b0;
    sent[chain][shift] = value;
    scan_in[chain] = value;
  endtask

  always @(negedge clk) begin
    if (running && core_shift < core_last) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain != RING_CHAIN) begin
          shift_chain(chain, core_shift);
        end
      end
      core_shift++;
    end
  end

  always @(negedge ring_clk) begin
    if (running && ring_shift_count < ring_last) begin
      shift_chain(RING_CHAIN, ring_shift_count);
      ring_shift_count++;
    end
  end

  // RESULT
  initial begin
    int failed;
    wait (running);
    wait (core_shift == core_last && ring_shift_count == ring_last);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || compared[chain] != CHECKED_SHIFTS) begin
        failed++;
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain], compared[chain]);
      end else begin
        $display("PASS chain %0d: %0d flops, %s, %0d bits after %0d shifts", chain, length[chain],
                 parity[chain] ? "inverting" : "not inverting", compared[chain], length[chain]);
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
