module sculptor_scale_merge
  import sculptor_pkg::*;
(
  input  logic                         clk,
  input  logic                         logic_rst_n,
  input  logic                         scan_en,

  input  logic                         pmax_valid [LANES],
  input  logic [32*SCALE_BITS-1:0]     pmax_data [LANES],
  input  logic                         rs_valid [LANES],
  input  logic [8*SCALE_BITS-1:0]      rs_data [LANES],

  input  logic [SCALE_QUEUE_TILES-1:0] slot_kind,

  output logic                         scale_valid,
  output logic [32*SCALE_BITS-1:0]     scale_data,
  output logic                         scale_buf,

  output logic                         column_fill,
  output logic [1:0]                   column_slot,
  output logic [32*SCALE_BITS-1:0]     column_scales,
  output logic                         row_fill,
  output logic [1:0]                   row_slot,
  output logic [32*SCALE_BITS-1:0]     row_scales
);

  // capture registers
  logic [32*SCALE_BITS-1:0] pmax_captured [LANES];
  logic [8*SCALE_BITS-1:0]  rs_captured [LANES];
  logic [LANES-1:0]         pmax_seen_q;
  logic [LANES-1:0]         pmax_seen_next;
  logic [LANES-1:0]         rs_seen_q;
  logic                     pmax_done;
  logic                     rs_done;

  assign pmax_done = &pmax_seen_q;
  assign rs_done = &rs_seen_q;

  for (genvar j = 0; j < LANES; j++) begin : g_capture
    logic                     pmax_clk;
    logic                     rs_clk;
    logic [32*SCALE_BITS-1:0] pmax_lane_q;
    logic [8*SCALE_BITS-1:0]  rs_lane_q;

    sculptor_clock_gate u_pmax_gate (
      .clk      (clk),
      .enable   (pmax_valid[j]),
      .scan_en  (scan_en),
      .gated_clk(pmax_clk)
    );

    sculptor_clock_gate u_rs_gate (
      .clk      (clk),
      .enable   (rs_valid[j]),
      .scan_en  (scan_en),
      .gated_clk(rs_clk)
    );

    always_ff @(posedge pmax_clk) begin
      pmax_lane_q <= pmax_data[j];
    end

    always_ff @(posedge rs_clk) begin
      rs_lane_q <= rs_data[j];
    end

    assign pmax_captured[j] = pmax_lane_q;
    assign rs_captured[j] = rs_lane_q;

    assign pmax_seen_next[j] = pmax_valid[j] | (pmax_seen_q[j] & ~pmax_done);

    always_ff @(posedge clk) begin
      if (!logic_rst_n) begin
        pmax_seen_q[j] <= 1'b0;
        rs_seen_q[j] <= 1'b0;
      end else begin
        pmax_seen_q[j] <= pmax_seen_next[j];
        rs_seen_q[j] <= rs_valid[j] | (rs_seen_q[j] & ~rs_done);
      end
    end

    // a lane never reports its next tile before all four have reported this one
    always_ff @(posedge clk) begin
      if (logic_rst_n) begin
        assert (!(pmax_valid[j] && pmax_seen_q[j] && !pmax_done));
        assert (!(rs_valid[j] && rs_seen_q[j] && !rs_done));
      end
    end
  end

  // four-way column maximum
  // All six pairs are compared at once and the winner is selected one-hot, so that the maximum takes one
  // comparator and one select between the capture registers and scale_data. A lane wins when it is
  // above every lower-numbered lane and not below any higher-numbered one, so that exactly one wins.
  logic [32*SCALE_BITS-1:0] column_max;

  for (genvar c = 0; c < 32; c++) begin : g_column
    logic [SCALE_BITS-1:0] lane_value [LANES];
    logic                  ge01;
    logic                  ge02;
    logic                  ge03;
    logic                  ge12;
    logic                  ge13;
    logic                  ge23;
    logic [LANES-1:0]      win;

    for (genvar j = 0; j < LANES; j++) begin : g_value
      assign lane_value[j] = pmax_captured[j][SCALE_BITS*c +: SCALE_BITS];
    end

    assign ge01 = lane_value[0] >= lane_value[1];
    assign ge02 = lane_value[0] >= lane_value[2];
    assign ge03 = lane_value[0] >= lane_value[3];
    assign ge12 = lane_value[1] >= lane_value[2];
    assign ge13 = lane_value[1] >= lane_value[3];
    assign ge23 = lane_value[2] >= lane_value[3];

    assign win[0] = ge01 & ge02 & ge03;
    assign win[1] = ~ge01 & ge12 & ge13;
    assign win[2] = ~ge02 & ~ge12 & ge23;
    assign win[3] = ~ge03 & ~ge13 & ~ge23;

    assign column_max[SCALE_BITS*c +: SCALE_BITS] =
        ({SCALE_BITS{win[0]}} & lane_value[0]) | ({SCALE_BITS{win[1]}} & lane_value[1]) |
        ({SCALE_BITS{win[2]}} & lane_value[2]) | ({SCALE_BITS{win[3]}} & lane_value[3]);
  end

  // column scales to the lanes
  // every tile advances the slot so that it stays equal to the tile number
  // modulo four, and only B tiles drive scale_valid
  // The scale gate's enable comes from two registers. pmax_done_q holds the next value of pmax_done,
  // and slot_b_q reads the kind of the slot that the next cycle merges one cycle early: a slot's kind is
  // written when the distributor reserves it, before the tile's first beat, and stays until its release
  // after the merge, so the early read gives the same kind (asserted below).
  logic [1:0]       pmax_slot_q;
  logic [1:0]       pmax_slot_next;
  logic             pmax_done_q;
  logic             slot_b_q;
  logic             column_tile;

  assign pmax_slot_next = pmax_done ? pmax_slot_q + 2'd1 : pmax_slot_q;
  assign column_tile = pmax_done_q & slot_b_q;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      pmax_slot_q <= '0;
      pmax_done_q <= 1'b0;
      slot_b_q <= 1'b0;
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= column_tile;
      pmax_slot_q <= pmax_slot_next;
      pmax_done_q <= &pmax_seen_next;
      slot_b_q <= slot_kind[pmax_slot_next] == KIND_B;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_rst_n) begin
      assert (pmax_done_q == pmax_done);
      assert (!pmax_done || slot_b_q == (slot_kind[pmax_slot_q] == KIND_B));
    end
  end

  logic scale_clk;

  sculptor_clock_gate u_scale_gate (
    .clk      (clk),
    .enable   (column_tile),
    .scan_en  (scan_en),
    .gated_clk(scale_clk)
  );

  logic [1:0] scale_slot_q;

  always_ff @(posedge scale_clk) begin
    scale_data <= column_max;
    scale_buf <= pmax_slot_q[0];
    scale_slot_q <= pmax_slot_q;
  end

  // column scales to the queue
  // The queue's copy has a register of its own, so that scale_data stays beside the maximum and the
  // lane pins in the north strip while the copy crosses to the queue in the south strip.
  logic column_clk;

  sculptor_clock_gate u_column_gate (
    .clk      (clk),
    .enable   (scale_valid),
    .scan_en  (scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      column_fill <= 1'b0;
    end else begin
      column_fill <= scale_valid;
    end
  end

  always_ff @(posedge column_clk) begin
    column_scales <= scale_data;
    column_slot <= scale_slot_q;
  end

  // row scales of A tiles
  logic [1:0] rs_slot_q;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      rs_slot_q <= '0;
    end else if (rs_done) begin
      rs_slot_q <= rs_slot_q + 2'd1;
    end
  end

  assign row_fill = rs_done & (slot_kind[rs_slot_q] == KIND_A);
  assign row_slot = rs_slot_q;

  for (genvar m = 0; m < LANE_ROWS; m++) begin : g_row
    for (genvar j = 0; j < LANES; j++) begin : g_lane
      assign row_scales[SCALE_BITS*(4*m+j) +: SCALE_BITS] = rs_captured[j][SCALE_BITS*m +: SCALE_BITS];
    end
  end

endmodule
