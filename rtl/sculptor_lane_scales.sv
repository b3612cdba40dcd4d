module sculptor_lane_scales
  import sculptor_pkg::*;
#(
  parameter int UNITS = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            rows_valid,
  input  logic                            rows_kind,
  input  logic                            rows_buf,
  input  logic [LANE_ROWS*SCALE_BITS-1:0] rows_data,

  input  logic                            scale_valid,
  input  logic [TILE_COLS*SCALE_BITS-1:0] scale_data,
  input  logic                            scale_buf,

  input  logic                            release_valid,
  input  logic                            release_buf,

  output logic [1:0]                      set_ready,
  output logic [1:0]                      set_kind,

  input  logic                            lookup_buf,
  input  logic [UNITS*5-1:0]              lookup_field,
  output logic [UNITS*SCALE_BITS-1:0]     lookup_scale
);

  logic rows_take;
  logic pending_rows_clk;
  logic pending_rows_valid_q;
  logic pending_rows_buf_q;
  logic [LANE_ROWS*SCALE_BITS-1:0] pending_rows_q;

  logic pending_cols_clk;
  logic pending_cols_valid_q;
  logic pending_cols_buf_q;
  logic [TILE_COLS*SCALE_BITS-1:0] pending_cols_q;

  logic [1:0] set_valid_q;
  logic [1:0] set_kind_q;
  logic [1:0] set_free;
  logic [1:0] release_set;
  logic [1:0] load_rows;
  logic [1:0] load_cols;
  logic [1:0] set_low_clk;
  logic [1:0] set_high_clk;
  logic [TILE_COLS*SCALE_BITS-1:0] set_q [2];

  // pending row maxima of an A tile
  assign rows_take = rows_valid && rows_kind == KIND_A;

  sculptor_clock_gate u_pending_rows_gate (
    .clk      (clk),
    .enable   (rows_take),
    .scan_en  (scan_en),
    .gated_clk(pending_rows_clk)
  );

  always_ff @(posedge pending_rows_clk) begin
    pending_rows_q <= rows_data;
    pending_rows_buf_q <= rows_buf;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_rows_valid_q <= 1'b0;
    end else if (rows_take) begin
      pending_rows_valid_q <= 1'b1;
    end else if (|load_rows) begin
      pending_rows_valid_q <= 1'b0;
    end
  end

  // pending column scales, which are also the input register of scale_
  sculptor_clock_gate u_pending_cols_gate (
    .clk      (clk),
    .enable   (scale_valid),
    .scan_en  (scan_en),
    .gated_clk(pending_cols_clk)
  );

  always_ff @(posedge pending_cols_clk) begin
    pending_cols_q <= scale_data;
    pending_cols_buf_q <= scale_buf;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_cols_valid_q <= 1'b0;
    end else if (scale_valid) begin
      pending_cols_valid_q <= 1'b1;
    end else if (|load_cols) begin
      pending_cols_valid_q <= 1'b0;
    end
  end

  // scale sets
  // a set holds the row scales of an A tile in its low eight fields or the column scales of a B tile.
  // it is released in the cycle its last element sits in extraction stage 1, so a load in that cycle
  // lands after the stage has captured its scale
  for (genvar b = 0; b < 2; b++) begin : g_set
    localparam int LOW_BITS = LANE_ROWS * SCALE_BITS;
    localparam int HIGH_BITS = (TILE_COLS - LANE_ROWS) * SCALE_BITS;

    logic [LOW_BITS-1:0]  low_q;
    logic [HIGH_BITS-1:0] high_q;

    assign release_set[b] = release_valid && release_buf == b;
    assign set_free[b] = !set_valid_q[b] || release_set[b];
    assign load_rows[b] = pending_rows_valid_q && pending_rows_buf_q == b && set_free[b];
    assign load_cols[b] = pending_cols_valid_q && pending_cols_buf_q == b && set_free[b];
    assign set_ready[b] = (set_valid_q[b] && !release_set[b]) || load_rows[b] || load_cols[b];
    assign set_kind[b] = (load_rows[b] || load_cols[b]) ? load_cols[b] : set_kind_q[b];

    sculptor_clock_gate u_low_gate (
      .clk      (clk),
      .enable   (load_rows[b] || load_cols[b]),
      .scan_en  (scan_en),
      .gated_clk(set_low_clk[b])
    );

    sculptor_clock_gate u_high_gate (
      .clk      (clk),
      .enable   (load_cols[b]),
      .scan_en  (scan_en),
      .gated_clk(set_high_clk[b])
    );

    always_ff @(posedge set_low_clk[b]) begin
      low_q <= load_cols[b] ? pending_cols_q[LOW_BITS-1:0] : pending_rows_q;
    end

    always_ff @(posedge set_high_clk[b]) begin
      high_q <= pending_cols_q[TILE_COLS*SCALE_BITS-1:LOW_BITS];
    end

    assign set_q[b] = {high_q, low_q};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        set_valid_q[b] <= 1'b0;
        set_kind_q[b] <= KIND_A;
      end else if (load_rows[b] || load_cols[b]) begin
        set_valid_q[b] <= 1'b1;
        set_kind_q[b] <= load_cols[b];
      end else if (release_set[b]) begin
        set_valid_q[b] <= 1'b0;
      end
    end
  end

  // scale lookup, by local row for A and by column for B
  for (genvar u = 0; u < UNITS; u++) begin : g_lookup
    logic [4:0] field;
    assign field = lookup_field[5*u +: 5];
    assign lookup_scale[SCALE_BITS*u +: SCALE_BITS] = set_q[lookup_buf][SCALE_BITS*field +: SCALE_BITS];
  end

  // a pending register is never overwritten while it waits for its set
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rows_take && pending_rows_valid_q && !(|load_rows)));
      assert (!(scale_valid && pending_cols_valid_q && !(|load_cols)));
      assert (!(|(load_rows & load_cols)));
    end
  end

endmodule
