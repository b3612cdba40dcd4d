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

  localparam int UNITS = EXTRACT_UNITS;

  logic                 beat_clk;
  logic                 beat_valid_q;
  logic [BEAT_BITS-1:0] beat_data_q;
  logic                 beat_kind_q;
  logic [2:0]           beat_row_q;
  logic [1:0]           beat_col_q;
  logic [ELEMENTS_PER_BEAT-1:0] beat_special_q;
  logic [ELEMENTS_PER_BEAT-1:0] beat_floor_q;
  logic [ELEMENTS_PER_BEAT-1:0] in_special;
  logic [ELEMENTS_PER_BEAT-1:0] in_floor;
  logic [4:0]           beat_count_q;
  logic                 tile_buf_q;
  logic [2:0]           beat_row;
  logic [1:0]           beat_col;

  logic [3:0]             sram_busy;
  logic [2*LANE_ROWS-1:0] row_free;
  logic [3:0]             write_request;
  logic [4*7-1:0]         write_address;
  logic [4*64-1:0]        write_data;
  logic [1:0]             tile_written;

  logic                            rows_valid;
  logic                            rows_kind;
  logic                            rows_buf;
  logic                            release_valid;
  logic                            release_buf;
  logic [1:0]                      set_ready;
  logic [1:0]                      set_kind;
  logic                            lookup_buf;
  logic [UNITS*5-1:0]              lookup_field;
  logic [UNITS*SCALE_BITS-1:0]     lookup_scale;

  logic [UNITS-1:0]            unit_valid;
  logic [UNITS*64-1:0]         unit_element;
  logic [UNITS*SCALE_BITS-1:0] unit_scale;
  logic [UNITS*10-1:0]         unit_tag;
  logic [UNITS-1:0]            digits_valid;
  logic [UNITS*56-1:0]         digits;
  logic [UNITS*10-1:0]         digits_tag;
  logic                        group_release;

  // input register
  // exponent fields of 0 and 2047 are flagged ahead of the register, which takes the decode out of
  // the pass-one comparisons
  for (genvar j = 0; j < ELEMENTS_PER_BEAT; j++) begin : g_flag
    assign in_special[j] = &in_data[64*j+52 +: SCALE_BITS];
    assign in_floor[j] = in_special[j] || in_data[64*j+52 +: SCALE_BITS] == '0;
  end

  sculptor_clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data_q <= in_data;
    beat_special_q <= in_special;
    beat_floor_q <= in_floor;
    beat_kind_q <= in_kind;
    beat_row_q <= in_row;
    beat_col_q <= in_col;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= in_valid;
    end
  end

  // beat count and tile parity
  // the lane places beats by its own count, in_row and in_col only cross-check it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count_q <= '0;
      tile_buf_q <= 1'b0;
    end else if (beat_valid_q) begin
      beat_count_q <= beat_count_q + 5'd1;
      if (beat_count_q == 5'd31) begin
        tile_buf_q <= !tile_buf_q;
      end
    end
  end

  assign beat_row = beat_count_q[4:2];
  assign beat_col = beat_count_q[1:0];

  always_ff @(posedge clk) begin
    if (rst_n && beat_valid_q) begin
      assert (beat_row_q == beat_row && beat_col_q == beat_col);
    end
  end

  // pass one
  sculptor_pass_one u_pass_one (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid_q),
    .beat_data   (beat_data_q),
    .beat_special(beat_special_q),
    .beat_floor  (beat_floor_q),
    .beat_kind   (beat_kind_q),
    .beat_row    (beat_row),
    .beat_col    (beat_col),
    .beat_buf    (tile_buf_q),
    .pmax_valid  (pmax_valid),
    .pmax_data   (pmax_data),
    .rs_valid    (rows_valid),
    .rs_data     (rs_data),
    .rs_kind     (rows_kind),
    .rs_buf      (rows_buf),
    .stat_special(stat_special)
  );

  assign rs_valid = rows_valid;

  // staging
  sculptor_lane_staging u_staging (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid_q),
    .beat_data    (beat_data_q),
    .beat_row     (beat_row),
    .beat_col     (beat_col),
    .beat_buf     (tile_buf_q),
    .sram_busy    (sram_busy),
    .row_free     (row_free),
    .write_request(write_request),
    .write_address(write_address),
    .write_data   (write_data),
    .tile_written (tile_written),
    .credit       (in_credit)
  );

  // scale sets
  sculptor_lane_scales #(
    .UNITS(UNITS)
  ) u_scales (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .rows_valid   (rows_valid),
    .rows_kind    (rows_kind),
    .rows_buf     (rows_buf),
    .rows_data    (rs_data),
    .scale_valid  (scale_valid),
    .scale_data   (scale_data),
    .scale_buf    (scale_buf),
    .release_valid(release_valid),
    .release_buf  (release_buf),
    .set_ready    (set_ready),
    .set_kind     (set_kind),
    .lookup_buf   (lookup_buf),
    .lookup_field (lookup_field),
    .lookup_scale (lookup_scale)
  );

  // lane store and pass-two reads
  sculptor_lane_store #(
    .UNITS(UNITS)
  ) u_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_request(write_request),
    .write_address(write_address),
    .write_data   (write_data),
    .tile_written (tile_written),
    .sram_busy    (sram_busy),
    .row_free     (row_free),
    .set_ready    (set_ready),
    .set_kind     (set_kind),
    .lookup_buf   (lookup_buf),
    .lookup_field (lookup_field),
    .lookup_scale (lookup_scale),
    .group_release(group_release),
    .unit_valid   (unit_valid),
    .unit_element (unit_element),
    .unit_scale   (unit_scale),
    .unit_tag     (unit_tag),
    .release_valid(release_valid),
    .release_buf  (release_buf)
  );

  // extraction units
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    sculptor_extract #(
      .TAG_BITS(10)
    ) u_extract (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (unit_valid[u]),
      .in_element(unit_element[64*u +: 64]),
      .in_scale  (unit_scale[SCALE_BITS*u +: SCALE_BITS]),
      .in_tag    (unit_tag[10*u +: 10]),
      .out_valid (digits_valid[u]),
      .out_digits(digits[56*u +: 56]),
      .out_tag   (digits_tag[10*u +: 10])
    );
  end

  // plane-row stager
  sculptor_stager #(
    .UNITS(UNITS)
  ) u_stager (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (digits_valid),
    .in_digits    (digits),
    .in_tag       (digits_tag),
    .group_release(group_release),
    .pr_valid     (pr_valid),
    .pr_data      (pr_data),
    .pr_plane     (pr_plane),
    .pr_line      (pr_line),
    .pr_kind      (pr_kind),
    .pr_buf       (pr_buf),
    .pr_credit    (pr_credit)
  );

  // chains are stitched in the flow
  assign scan_out = '0;

endmodule
