// Damaged floorplan case for the floorplan check: one histogram macro and two ports.
module bad_floorplan (
  input  tok_valid,
  output out_valid
);

  wire [63:0] read_data;

  fakeregfile_128x64 u_bad (
    .rclk      (tok_valid),
    .ren_in    (tok_valid),
    .raddr_in  (7'd0),
    .rdata_out (read_data),
    .wclk      (tok_valid),
    .wen_in    (1'b0),
    .waddr_in  (7'd0),
    .wdata_in  (64'd0),
    .wmask_in  (64'd0)
  );

  BUFx2_ASAP7_75t_L u_near (
    .A (read_data[0]),
    .Y (out_valid)
  );

endmodule
