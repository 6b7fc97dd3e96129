// Token store: two 2,048-token banks, written by ingest and read by the packer.
module henc_tstore (
  input  logic        clk,
  input  logic        wr_en,
  input  logic        wr_bank,
  input  logic [10:0] wr_addr,
  input  logic [38:0] wr_data,
  input  logic        rd_en,
  input  logic        rd_bank,
  input  logic [10:0] rd_addr,
  output logic [38:0] rd_data
);

  // BANK PORTS
  logic [1:0]  bank_write;
  logic [1:0]  bank_read;
  logic [10:0] bank_address [2];
  logic [38:0] bank_data [2];

  // The two sides never use the same bank in one cycle
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_write[bank] = wr_en & (wr_bank == 1'(bank));
      bank_read[bank] = rd_en & (rd_bank == 1'(bank));
      bank_address[bank] = bank_read[bank] ? rd_addr : wr_addr;
    end
  end

  henc_sram_2048x39 u_bank0 (
    .clk        (clk),
    .enable     (bank_write[0] | bank_read[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (wr_data),
    .read_data  (bank_data[0])
  );

  henc_sram_2048x39 u_bank1 (
    .clk        (clk),
    .enable     (bank_write[1] | bank_read[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (wr_data),
    .read_data  (bank_data[1])
  );

  // READ DATA
  logic read_bank_q;

  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_bank_q <= rd_bank;
    end
  end

  assign rd_data = read_bank_q ? bank_data[1] : bank_data[0];

endmodule
