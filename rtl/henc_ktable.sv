// Two banks of code tables with their busy flags and port selection.
module henc_ktable (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        claim,
  input  logic        claim_bank,
  input  logic        release_req,
  input  logic        release_bank,
  output logic [1:0]  busy,

  input  logic        cb_wr_en,
  input  logic        cb_bank,
  input  logic [7:0]  cb_addr,
  input  logic [63:0] cb_data,

  input  logic        hd_wr_en,
  input  logic        hd_bank,
  input  logic [7:0]  hd_addr,
  input  logic [63:0] hd_data,

  input  logic        rd_en,
  input  logic        rd_bank,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data
);

  // BUSY FLAGS
  logic [1:0] busy_q;

  // A claim in the cycle of a release keeps the bank busy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_q <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (claim && claim_bank == bank[0]) begin
          busy_q[bank] <= 1'b1;
        end else if (release_req && release_bank == bank[0]) begin
          busy_q[bank] <= 1'b0;
        end
      end
    end
  end

  assign busy = busy_q;

  // PORT SELECTION
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [1:0][63:0] bank_write_data;
  logic [1:0][63:0] bank_read_data;

  // The code builder wins if both writers hit one bank
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_write[bank] = (cb_wr_en && cb_bank == bank[0]) || (hd_wr_en && hd_bank == bank[0]);
      bank_enable[bank] = bank_write[bank] || (rd_en && rd_bank == bank[0]);
      if (cb_wr_en && cb_bank == bank[0]) begin
        bank_address[bank] = cb_addr;
        bank_write_data[bank] = cb_data;
      end else if (hd_wr_en && hd_bank == bank[0]) begin
        bank_address[bank] = hd_addr;
        bank_write_data[bank] = hd_data;
      end else begin
        bank_address[bank] = rd_addr;
        bank_write_data[bank] = hd_data;
      end
    end
  end

  // MACROS
  henc_sram_256x64 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  henc_sram_256x64 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  // READ DATA
  logic read_bank_q;

  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_bank_q <= rd_bank;
    end
  end

  assign rd_data = read_bank_q ? bank_read_data[1] : bank_read_data[0];

endmodule
