// Index list macro wrapper: masked row writes, one read row a cycle
module rob_sram_32x46 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [4:0]  write_row,
  input  logic [45:0] write_data,
  input  logic [45:0] write_mask,
  input  logic        read_enable,
  input  logic [4:0]  read_row,
  output logic [45:0] read_data
);

  fakeregfile_32x46 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data)
  );

endmodule
