module sculptor_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic port_rst_n,
  output logic logic_rst_n
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;

  // the pin is sampled as data, so both edges of the reset are synchronous
  always_ff @(posedge clk) begin
    stage1_q <= reset_in_n;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  // ports leave on stage 2 and return after stage 3
  assign port_rst_n = test_mode ? reset_in_n : (stage2_q & stage3_q);
  assign logic_rst_n = test_mode ? reset_in_n : stage3_q;

endmodule
