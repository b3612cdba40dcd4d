module sculptor_bank_sram (
  input  logic        clk,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [7:0]  write_bytes,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic [63:0] write_mask;

  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_mask
    assign write_mask[8*byte_index +: 8] = {8{write_bytes[byte_index]}};
  end

  fakeregfile_128x64 u_regfile (
    .wclk     (clk),
    .wen_in   (write),
    .waddr_in (write_address),
    .wmask_in (write_mask),
    .wdata_in (write_data),
    .rclk     (clk),
    .ren_in   (read),
    .raddr_in (read_address),
    .rdata_out(read_data)
  );

endmodule
