// Distance code entries of both table banks in flops.
module henc_pack_dist (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        wr_en,
  input  logic        wr_bank,
  input  logic [4:0]  wr_symbol,
  input  logic [18:0] wr_entry,

  input  logic        rd_bank,
  input  logic [4:0]  rd_symbol,
  output logic [18:0] rd_entry
);

  localparam int CODES = 30;

  logic [1:0][CODES-1:0][18:0] entries;

  // ENTRY REGISTERS
  // One clock gate per entry replaces the load multiplexers
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar code = 0; code < CODES; code++) begin : g_code
      logic        entry_write;
      logic        entry_clk;
      logic [18:0] entry_q;

      assign entry_write = wr_en && wr_bank == bank && wr_symbol == code;

      henc_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= wr_entry;
      end

      assign entries[bank][code] = entry_q;
    end
  end

  // READ SELECT
  always_comb begin
    rd_entry = '0;
    for (int code = 0; code < CODES; code++) begin
      if (rd_symbol == code[4:0]) begin
        rd_entry = entries[rd_bank][code];
      end
    end
  end

endmodule
