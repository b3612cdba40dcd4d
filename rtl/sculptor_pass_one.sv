module sculptor_pass_one
  import sculptor_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         beat_valid,
  input  logic [BEAT_BITS-1:0]         beat_data,
  input  logic [ELEMENTS_PER_BEAT-1:0] beat_special,
  input  logic [ELEMENTS_PER_BEAT-1:0] beat_floor,
  input  logic                         beat_kind,
  input  logic [2:0]                   beat_row,
  input  logic [1:0]                   beat_col,
  input  logic                         beat_buf,

  output logic                         pmax_valid,
  output logic [TILE_COLS*SCALE_BITS-1:0] pmax_data,

  output logic                         rs_valid,
  output logic [LANE_ROWS*SCALE_BITS-1:0] rs_data,
  output logic                         rs_kind,
  output logic                         rs_buf,

  output logic                         stat_special
);

  localparam logic [SCALE_BITS-1:0] FLOOR = SCALE_BITS'(1);

  logic [SCALE_BITS-1:0] exponent [ELEMENTS_PER_BEAT];
  logic [SCALE_BITS-1:0] pair_max [4];

  logic [3:0] column_clk;
  logic [TILE_COLS*SCALE_BITS-1:0] partial_q;
  logic pmax_valid_q;
  logic special_q;

  logic stage_valid_q;
  logic stage_kind_q;
  logic [2:0] stage_row_q;
  logic [1:0] stage_col_q;
  logic stage_buf_q;
  logic [SCALE_BITS-1:0] pair_max_q [4];

  logic [SCALE_BITS-1:0] candidates [5];
  logic [4:0] not_below [5];
  logic [4:0] winner;
  logic [SCALE_BITS-1:0] row_running;
  logic [SCALE_BITS-1:0] row_acc_q;
  logic row_write;
  logic row_clk;
  logic [LANE_ROWS*SCALE_BITS-1:0] row_max_q;
  logic tile_kind_q;
  logic rs_valid_q;
  logic rs_buf_q;

  // effective exponents, specials and zeros count as 1
  for (genvar j = 0; j < ELEMENTS_PER_BEAT; j++) begin : g_element
    assign exponent[j] = beat_floor[j] ? FLOOR : beat_data[64*j+52 +: SCALE_BITS];
  end

  // column partials, one gated group per beat position
  for (genvar q = 0; q < 4; q++) begin : g_column_group
    sculptor_clock_gate u_gate (
      .clk      (clk),
      .enable   (beat_valid && beat_col == 2'(q)),
      .scan_en  (scan_en),
      .gated_clk(column_clk[q])
    );

    for (genvar j = 0; j < ELEMENTS_PER_BEAT; j++) begin : g_column
      logic [SCALE_BITS-1:0] partial;

      always_ff @(posedge column_clk[q]) begin
        if (beat_row == '0 || exponent[j] > partial) begin
          partial <= exponent[j];
        end
      end

      assign partial_q[SCALE_BITS*(8*q+j) +: SCALE_BITS] = partial;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pmax_valid_q <= 1'b0;
      special_q <= 1'b0;
    end else begin
      pmax_valid_q <= beat_valid && beat_row == 3'd7 && beat_col == 2'd3;
      special_q <= beat_valid && |beat_special;
    end
  end

  assign pmax_valid = pmax_valid_q;
  assign pmax_data = partial_q;
  assign stat_special = special_q;

  // beat maximum, first level
  // the eight-way tree and the row accumulator do not fit one cycle at SS, so pairs are registered
  // and the rest is a five-way maximum from parallel comparisons
  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign pair_max[i] = (exponent[2*i] > exponent[2*i+1]) ? exponent[2*i] : exponent[2*i+1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      stage_kind_q <= beat_kind;
      stage_row_q <= beat_row;
      stage_col_q <= beat_col;
      stage_buf_q <= beat_buf;
      pair_max_q[0] <= pair_max[0];
      pair_max_q[1] <= pair_max[1];
      pair_max_q[2] <= pair_max[2];
      pair_max_q[3] <= pair_max[3];
    end
  end

  // row accumulation
  // every winner holds the maximum, which lets the winners be ORed without a tie-break
  assign candidates[0] = (stage_col_q == '0) ? FLOOR : row_acc_q;
  for (genvar i = 0; i < 4; i++) begin : g_candidate
    assign candidates[i+1] = pair_max_q[i];
  end

  for (genvar i = 0; i < 5; i++) begin : g_winner
    for (genvar j = 0; j < 5; j++) begin : g_compare
      if (i == j) begin : g_self
        assign not_below[i][j] = 1'b1;
      end else begin : g_other
        assign not_below[i][j] = (candidates[i] >= candidates[j]);
      end
    end
    assign winner[i] = &not_below[i];
  end

  always_comb begin
    row_running = '0;
    for (int i = 0; i < 5; i++) begin
      row_running |= winner[i] ? candidates[i] : '0;
    end
  end

  assign row_write = stage_valid_q && stage_col_q == 2'd3;

  always_ff @(posedge clk) begin
    if (stage_valid_q) begin
      row_acc_q <= row_running;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q && stage_row_q == '0 && stage_col_q == '0) begin
      tile_kind_q <= stage_kind_q;
    end
  end

  sculptor_clock_gate u_row_gate (
    .clk      (clk),
    .enable   (row_write),
    .scan_en  (scan_en),
    .gated_clk(row_clk)
  );

  for (genvar r = 0; r < LANE_ROWS; r++) begin : g_row
    always_ff @(posedge row_clk) begin
      if (stage_row_q == 3'(r)) begin
        row_max_q[SCALE_BITS*r +: SCALE_BITS] <= row_running;
      end
    end
  end

  // row scales leave with the last row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid_q <= 1'b0;
    end else begin
      rs_valid_q <= row_write && stage_row_q == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (row_write && stage_row_q == 3'd7) begin
      rs_buf_q <= stage_buf_q;
    end
  end

  assign rs_valid = rs_valid_q;
  assign rs_data = row_max_q;
  assign rs_kind = tile_kind_q;
  assign rs_buf = rs_buf_q;

endmodule
