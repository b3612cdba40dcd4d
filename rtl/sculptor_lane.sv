module sculptor_lane
  import sculptor_pkg::*;
#(
  parameter int EXTRACT_UNITS = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,

  input  logic                        in_valid,
  input  logic [BEAT_BITS-1:0]        in_data,
  input  logic                        in_kind,
  input  logic [2:0]                  in_row,
  input  logic [1:0]                  in_col,
  output logic                        in_credit,

  output logic                        pmax_valid,
  output logic [32*SCALE_BITS-1:0]    pmax_data,

  output logic                        rs_valid,
  output logic [8*SCALE_BITS-1:0]     rs_data,

  input  logic                        scale_valid,
  input  logic [32*SCALE_BITS-1:0]    scale_data,
  input  logic                        scale_buf,

  output logic                        pr_valid,
  output logic [PLANE_ROW_BITS-1:0]   pr_data,
  output logic [2:0]                  pr_plane,
  output logic [4:0]                  pr_line,
  output logic                        pr_kind,
  output logic                        pr_buf,
  input  logic                        pr_credit,

  output logic                        stat_special
);

endmodule
