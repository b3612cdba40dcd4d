module sculptor_distributor
  import sculptor_pkg::*;
(
  input  logic                 clk,
  input  logic                 port_rst_n,
  input  logic                 logic_rst_n,
  input  logic                 scan_en,

  input  logic                 ing_valid,
  output logic                 ing_ready,
  input  logic [BEAT_BITS-1:0] ing_data,
  input  logic                 ing_kind,
  input  logic                 ing_last,

  input  logic                 cfg_enable,
  input  logic                 cfg_ready,
  input  logic                 slot_free,
  output logic                 slot_reserve,
  output logic                 slot_kind,

  output logic                 lane_valid [LANES],
  output logic [BEAT_BITS-1:0] lane_data [LANES],
  output logic                 lane_kind [LANES],
  output logic [2:0]           lane_row [LANES],
  output logic [1:0]           lane_col [LANES],
  input  logic                 lane_credit [LANES],

  output logic                 tile_in,
  output logic                 event_format
);

  localparam int CREDIT_BITS = $clog2(STAGING_ENTRIES + 1);
  localparam logic [6:0] LAST_BEAT = 7'd127;

  // input register and skid buffer
  logic                 head_valid_q;
  logic [BEAT_BITS-1:0] head_data_q;
  logic                 head_kind_q;
  logic                 skid_valid_q;
  logic [BEAT_BITS-1:0] skid_data_q;
  logic                 skid_kind_q;
  logic                 arrive;
  logic                 take;
  logic                 skid_valid_next;

  assign arrive = ing_valid & ing_ready;
  assign skid_valid_next = skid_valid_q ? ~take : (head_valid_q & ~take & arrive);

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_next;
      if (skid_valid_q) begin
        if (take) begin
          head_valid_q <= 1'b1;
        end
      end else if (!head_valid_q || take) begin
        head_valid_q <= arrive;
      end
    end
  end

  // the data registers take the pins whether or not a beat arrives, so
  // ing_valid reaches only the valid bits
  logic head_load;
  logic skid_load;
  logic head_clk;
  logic skid_clk;

  assign head_load = skid_valid_q ? take : (~head_valid_q | take);
  assign skid_load = ~skid_valid_q & head_valid_q & ~take;

  sculptor_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  sculptor_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (skid_load),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data_q <= skid_valid_q ? skid_data_q : ing_data;
    head_kind_q <= skid_valid_q ? skid_kind_q : ing_kind;
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q <= ing_data;
    skid_kind_q <= ing_kind;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ing_ready <= 1'b0;
    end else begin
      ing_ready <= cfg_ready & ~skid_valid_next;
    end
  end

  // beat position of the head
  logic [6:0]             head_beat_q;
  logic                   tile_kind_q;
  logic [1:0]             head_lane;
  logic                   first_beat;
  logic                   beat_kind;
  logic [CREDIT_BITS-1:0] credit_q [LANES];
  logic                   lane_has_credit;
  logic                   start_allowed;

  assign head_lane = head_beat_q[3:2];
  assign first_beat = (head_beat_q == 7'd0);
  assign beat_kind = first_beat ? head_kind_q : tile_kind_q;
  assign lane_has_credit = (credit_q[head_lane] != '0);
  assign start_allowed = cfg_enable & cfg_ready & slot_free;
  assign take = head_valid_q & lane_has_credit & (~first_beat | start_allowed);

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      head_beat_q <= '0;
      tile_kind_q <= KIND_A;
    end else if (take) begin
      head_beat_q <= head_beat_q + 7'd1;
      if (first_beat) begin
        tile_kind_q <= head_kind_q;
      end
    end
  end

  assign slot_reserve = take & first_beat;
  assign slot_kind = head_kind_q;

  // lane output registers and credits
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic                 launch;
    logic                 lane_clk;
    logic [BEAT_BITS-1:0] data_q;
    logic                 kind_q;
    logic [2:0]           row_q;
    logic [1:0]           col_q;

    assign launch = take & (head_lane == 2'(j));

    sculptor_clock_gate u_lane_gate (
      .clk      (clk),
      .enable   (launch),
      .scan_en  (scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge clk) begin
      if (!logic_rst_n) begin
        lane_valid[j] <= 1'b0;
      end else begin
        lane_valid[j] <= launch;
      end
    end

    always_ff @(posedge lane_clk) begin
      data_q <= head_data_q;
      kind_q <= beat_kind;
      row_q <= head_beat_q[6:4];
      col_q <= head_beat_q[1:0];
    end

    assign lane_data[j] = data_q;
    assign lane_kind[j] = kind_q;
    assign lane_row[j] = row_q;
    assign lane_col[j] = col_q;

    always_ff @(posedge clk) begin
      if (!port_rst_n) begin
        credit_q[j] <= CREDIT_BITS'(STAGING_ENTRIES);
      end else begin
        credit_q[j] <= credit_q[j] - CREDIT_BITS'(launch) + CREDIT_BITS'(lane_credit[j]);
      end
    end

    always_ff @(posedge clk) begin
      if (logic_rst_n) begin
        assert (credit_q[j] <= CREDIT_BITS'(STAGING_ENTRIES));
      end
    end
  end

  // format check at acceptance
  logic       accept_q;
  logic       accept_kind_q;
  logic       accept_last_q;
  logic [6:0] accept_beat_q;
  logic       accept_tile_kind_q;
  logic       kind_error;
  logic       last_error;

  always_ff @(posedge clk) begin
    accept_kind_q <= ing_kind;
    accept_last_q <= ing_last;
  end

  assign kind_error = (accept_beat_q != 7'd0) & (accept_kind_q != accept_tile_kind_q);
  assign last_error = accept_last_q != (accept_beat_q == LAST_BEAT);

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      accept_q <= 1'b0;
      accept_beat_q <= '0;
      accept_tile_kind_q <= KIND_A;
      tile_in <= 1'b0;
      event_format <= 1'b0;
    end else begin
      accept_q <= arrive;
      tile_in <= accept_q & (accept_beat_q == LAST_BEAT);
      event_format <= accept_q & (kind_error | last_error);
      if (accept_q) begin
        accept_beat_q <= accept_beat_q + 7'd1;
        if (accept_beat_q == 7'd0) begin
          accept_tile_kind_q <= accept_kind_q;
        end
      end
    end
  end

endmodule
