module sculptor_scale_queue
  import sculptor_pkg::*;
(
  input  logic                       clk,
  input  logic                       logic_rst_n,
  input  logic                       scan_en,

  input  logic                       reserve,
  input  logic                       reserve_kind,
  output logic                       slot_free,
  output logic [SCALE_QUEUE_TILES-1:0] slot_kind,

  input  logic                       column_fill,
  input  logic [1:0]                 column_slot,
  input  logic [32*SCALE_BITS-1:0]   column_scales,
  input  logic                       row_fill,
  input  logic [1:0]                 row_slot,
  input  logic [32*SCALE_BITS-1:0]   row_scales,

  output logic                       sb_valid,
  input  logic                       sb_ready,
  output logic [SIDEBAND_BITS-1:0]   sb_data
);

  localparam int COUNT_BITS = $clog2(SCALE_QUEUE_TILES + 1);

  // slot bookkeeping
  logic [1:0]                   reserve_slot_q;
  logic [COUNT_BITS-1:0]        used_q;
  logic [SCALE_QUEUE_TILES-1:0] filled_q;
  logic                         release_slot;
  logic [1:0]                   release_index;

  assign slot_free = (used_q != COUNT_BITS'(SCALE_QUEUE_TILES));

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      reserve_slot_q <= '0;
      used_q <= '0;
    end else begin
      used_q <= used_q + COUNT_BITS'(reserve) - COUNT_BITS'(release_slot);
      if (reserve) begin
        reserve_slot_q <= reserve_slot_q + 2'd1;
      end
    end
  end

  // slot storage
  logic [32*SCALE_BITS-1:0] slot_scales [SCALE_QUEUE_TILES];

  for (genvar s = 0; s < SCALE_QUEUE_TILES; s++) begin : g_slot
    logic                     column_hit;
    logic                     row_hit;
    logic                     slot_clk;
    logic [32*SCALE_BITS-1:0] scales_q;

    assign column_hit = column_fill & (column_slot == 2'(s));
    assign row_hit = row_fill & (row_slot == 2'(s));

    sculptor_clock_gate u_slot_gate (
      .clk      (clk),
      .enable   (column_hit | row_hit),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      scales_q <= column_hit ? column_scales : row_scales;
    end

    assign slot_scales[s] = scales_q;

    always_ff @(posedge clk) begin
      if (reserve && reserve_slot_q == 2'(s)) begin
        slot_kind[s] <= reserve_kind;
      end
    end

    always_ff @(posedge clk) begin
      if (!logic_rst_n) begin
        filled_q[s] <= 1'b0;
      end else if (column_hit || row_hit) begin
        filled_q[s] <= 1'b1;
      end else if (release_slot && release_index == 2'(s)) begin
        filled_q[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (logic_rst_n) begin
        assert (!(column_hit && row_hit));
      end
    end
  end

  // sideband output register
  // sb_ready steers only this load, and the slot is freed one cycle after its
  // fourth beat is taken, from the registered copy
  logic [1:0] next_slot_q;
  logic [1:0] next_beat_q;
  logic       load;
  logic       beat_available;
  logic [1:0] sent_slot_q;
  logic       sent_last_q;

  assign load = ~sb_valid | sb_ready;
  assign beat_available = filled_q[next_slot_q];

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      sb_valid <= 1'b0;
      next_slot_q <= '0;
      next_beat_q <= '0;
    end else if (load) begin
      sb_valid <= beat_available;
      if (beat_available) begin
        next_beat_q <= next_beat_q + 2'd1;
        if (next_beat_q == 2'd3) begin
          next_slot_q <= next_slot_q + 2'd1;
        end
      end
    end
  end

  logic beat_clk;

  sculptor_clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (load & beat_available),
    .scan_en  (scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    sb_data <= slot_scales[next_slot_q][SIDEBAND_BITS*next_beat_q +: SIDEBAND_BITS];
    sent_slot_q <= next_slot_q;
    sent_last_q <= (next_beat_q == 2'd3);
  end

  // slot release
  logic       ready_q;
  logic       shown_q;
  logic       shown_last_q;
  logic [1:0] shown_slot_q;

  always_ff @(posedge clk) begin
    ready_q <= sb_ready;
    shown_last_q <= sent_last_q;
    shown_slot_q <= sent_slot_q;
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      shown_q <= 1'b0;
    end else begin
      shown_q <= sb_valid;
    end
  end

  assign release_slot = shown_q & ready_q & shown_last_q;
  assign release_index = shown_slot_q;

endmodule
