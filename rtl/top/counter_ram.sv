module counter_ram (
  input  logic        clk,
  input  logic        write,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  fakeregfile_128x64 u_ram (
    .wclk     (clk),
    .wen_in   (write),
    .waddr_in (write_addr),
    .wdata_in (write_data),
    .wmask_in (write_mask),
    .rclk     (clk),
    .ren_in   (read),
    .raddr_in (read_addr),
    .rdata_out(read_data)
  );

endmodule
