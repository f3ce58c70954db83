// Frontier macro wrapper

module timd_frontier_ram (
  input  wire        clk,
  input  wire        read_enable,
  input  wire [5:0]  read_address,
  output wire [63:0] read_data,
  input  wire        write_enable,
  input  wire [5:0]  write_address,
  input  wire [63:0] write_mask,
  input  wire [63:0] write_data
);

  fakeregfile_64x64 u_sram (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wmask_in  (write_mask),
    .wdata_in  (write_data)
  );

endmodule
