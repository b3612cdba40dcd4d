module sculptor
  import sculptor_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     pclk,
  input  logic                     presetn,

  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,

  input  logic                     ing_valid,
  output logic                     ing_ready,
  input  logic [BEAT_BITS-1:0]     ing_data,
  input  logic                     ing_kind,
  input  logic                     ing_last,

  output logic                     feed_valid,
  input  logic                     feed_ready,
  output logic [BEAT_BITS-1:0]     feed_data,
  output logic                     feed_kind,
  output logic [2:0]               feed_plane,
  output logic [3:0]               feed_word,
  output logic                     feed_last,

  output logic                     sb_valid,
  input  logic                     sb_ready,
  output logic [SIDEBAND_BITS-1:0] sb_data,

  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [APB_ADDR_BITS-1:0] apb_paddr,
  input  logic [APB_DATA_BITS-1:0] apb_pwdata,
  output logic [APB_DATA_BITS-1:0] apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr
);

endmodule
