module sculptor_lane_store
  import sculptor_pkg::*;
#(
  parameter int UNITS = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [3:0]                  write_request,
  input  logic [4*7-1:0]              write_address,
  input  logic [4*64-1:0]             write_data,
  input  logic [1:0]                  tile_written,
  output logic [3:0]                  sram_busy,
  output logic [2*LANE_ROWS-1:0]      row_free,

  input  logic [1:0]                  set_ready,
  input  logic [1:0]                  set_kind,
  output logic                        lookup_buf,
  output logic [UNITS*5-1:0]          lookup_field,
  input  logic [UNITS*SCALE_BITS-1:0] lookup_scale,

  input  logic                        group_release,

  output logic [UNITS-1:0]            unit_valid,
  output logic [UNITS*64-1:0]         unit_element,
  output logic [UNITS*SCALE_BITS-1:0] unit_scale,
  output logic [UNITS*10-1:0]         unit_tag,
  output logic                        release_valid,
  output logic                        release_buf
);

  // sequencer state
  logic       active_q;
  logic       buf_q;
  logic       kind_q;
  logic [1:0] group_credit_q;
  logic [1:0] tile_ready_q;
  logic [2*LANE_ROWS-1:0] row_free_q;

  // read plan of the current position, kept in registers so that the sram ports see only go
  logic [8:0]       index_q [UNITS];
  logic [UNITS-1:0] in_range_q;
  logic [2:0]       row_q [UNITS];
  logic [4:0]       col_q [UNITS];
  logic [1:0]       sram_q [UNITS];
  logic [3:0]       plan_q;
  logic [6:0]       plan_address_q [4];
  logic             group_start_q;
  logic             tile_last_q;

  logic       go;
  logic       tile_end;
  logic       next_buf;
  logic       start;
  logic       start_kind;
  logic [UNITS-1:0] read;

  logic [8:0] step_index [UNITS];
  logic [2:0] step_row [UNITS];
  logic [4:0] step_col [UNITS];
  logic [1:0] step_sram [UNITS];
  logic [3:0] step_plan;
  logic [6:0] step_address [4];
  logic       step_group_start;
  logic [2:0] start_row [UNITS];
  logic [4:0] start_col [UNITS];
  logic [3:0] start_plan;
  logic [6:0] start_address [4];

  logic       pipe_clk;
  logic [UNITS-1:0] unit_valid_q;
  logic [1:0] unit_sram_q [UNITS];
  logic [UNITS*SCALE_BITS-1:0] unit_scale_q;
  logic [UNITS*10-1:0] unit_tag_q;
  logic       release_valid_q;
  logic       release_buf_q;

  logic [63:0] read_data [4];

  // issue
  // a group release counts in its own cycle, because the group loop has no spare cycle at two units
  assign go = active_q && (!group_start_q || group_credit_q != '0 || group_release);
  assign tile_end = go && tile_last_q;
  assign sram_busy = go ? plan_q : 4'b0000;

  for (genvar u = 0; u < UNITS; u++) begin : g_read
    assign read[u] = go && in_range_q[u];
  end

  // tile start
  // the next tile may start in the cycle that issues the last read of the current one
  assign next_buf = active_q ? !buf_q : buf_q;
  assign start = (!active_q || tile_end) && tile_ready_q[next_buf] && set_ready[next_buf];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      buf_q <= 1'b0;
      kind_q <= KIND_A;
    end else begin
      if (start) begin
        active_q <= 1'b1;
      end else if (tile_end) begin
        active_q <= 1'b0;
      end
      if (tile_end) begin
        buf_q <= !buf_q;
      end
      if (start) begin
        kind_q <= start_kind;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_tile_ready
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_ready_q[b] <= 1'b0;
      end else if (tile_written[b]) begin
        tile_ready_q[b] <= 1'b1;
      end else if (start && next_buf == b) begin
        tile_ready_q[b] <= 1'b0;
      end
    end
  end

  // read plans, A by local row then column, B by column then local row
  // the plans after a step and after a start are formed from registers alone, and go and start only
  // pick one. this keeps the issue decision out of the position arithmetic
  assign start_kind = set_kind[next_buf];

  always_comb begin
    step_plan = '0;
    step_group_start = 1'b0;
    start_plan = '0;
    for (int k = 0; k < 4; k++) begin
      step_address[k] = '0;
      start_address[k] = '0;
    end

    for (int u = 0; u < UNITS; u++) begin
      step_index[u] = index_q[u] + 9'(UNITS);
      step_row[u] = (kind_q == KIND_A) ? step_index[u][7:5] : step_index[u][2:0];
      step_col[u] = (kind_q == KIND_A) ? step_index[u][4:0] : step_index[u][7:3];
      step_sram[u] = step_row[u][1:0] + step_col[u][1:0];
      if (!step_index[u][8]) begin
        step_plan[step_sram[u]] = 1'b1;
        step_address[step_sram[u]] = {buf_q, step_row[u], step_col[u][4:2]};
        if (step_index[u][4:0] == '0) begin
          step_group_start = 1'b1;
        end
      end

      start_row[u] = (start_kind == KIND_A) ? 3'd0 : 3'(u);
      start_col[u] = (start_kind == KIND_A) ? 5'(u) : 5'd0;
      start_plan[u] = 1'b1;
      start_address[u] = {next_buf, start_row[u], start_col[u][4:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int u = 0; u < UNITS; u++) begin
        index_q[u] <= 9'(u);
        in_range_q[u] <= 1'b0;
      end
      plan_q <= '0;
      group_start_q <= 1'b0;
      tile_last_q <= 1'b0;
    end else if (start) begin
      for (int u = 0; u < UNITS; u++) begin
        index_q[u] <= 9'(u);
        in_range_q[u] <= 1'b1;
      end
      plan_q <= start_plan;
      group_start_q <= 1'b1;
      tile_last_q <= 1'b0;
    end else if (go) begin
      for (int u = 0; u < UNITS; u++) begin
        index_q[u] <= step_index[u];
        in_range_q[u] <= !step_index[u][8];
      end
      plan_q <= step_plan;
      group_start_q <= step_group_start;
      tile_last_q <= (step_index[UNITS-1] >= 9'd255);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int u = 0; u < UNITS; u++) begin
        row_q[u] <= start_row[u];
        col_q[u] <= start_col[u];
        sram_q[u] <= 2'(u);
      end
      for (int k = 0; k < 4; k++) begin
        plan_address_q[k] <= start_address[k];
      end
    end else if (go) begin
      for (int u = 0; u < UNITS; u++) begin
        row_q[u] <= step_row[u];
        col_q[u] <= step_col[u];
        sram_q[u] <= step_sram[u];
      end
      for (int k = 0; k < 4; k++) begin
        plan_address_q[k] <= step_address[k];
      end
    end
  end

  // stager group credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_credit_q <= 2'd2;
    end else begin
      group_credit_q <= group_credit_q - 2'(go && group_start_q) + 2'(group_release);
    end
  end

  // row release, bit 8b+r is set once row r of buffer b may be written
  for (genvar b = 0; b < 2; b++) begin : g_release
    for (genvar r = 0; r < LANE_ROWS; r++) begin : g_row
      logic raise;

      always_comb begin
        raise = 1'b0;
        for (int u = 0; u < UNITS; u++) begin
          if (read[u] && buf_q == b && col_q[u] == 5'd31 && row_q[u] >= 3'(r)) begin
            raise = 1'b1;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          row_free_q[LANE_ROWS*b+r] <= 1'b1;
        end else if (tile_written[b]) begin
          row_free_q[LANE_ROWS*b+r] <= 1'b0;
        end else if (raise) begin
          row_free_q[LANE_ROWS*b+r] <= 1'b1;
        end
      end
    end
  end

  assign row_free = row_free_q;

  // srams, reads first
  for (genvar k = 0; k < 4; k++) begin : g_sram
    sculptor_lane_sram u_sram (
      .clk       (clk),
      .enable    (sram_busy[k] || write_request[k]),
      .write     (!sram_busy[k]),
      .address   (sram_busy[k] ? plan_address_q[k] : write_address[7*k +: 7]),
      .write_data(write_data[64*k +: 64]),
      .read_data (read_data[k])
    );
  end

  // scale lookup
  assign lookup_buf = buf_q;

  for (genvar u = 0; u < UNITS; u++) begin : g_lookup
    assign lookup_field[5*u +: 5] = (kind_q == KIND_A) ? {2'b00, row_q[u]} : col_q[u];
  end

  // read pipeline
  // read data goes to extraction stage 1 without a register, because one more cycle in the stager's
  // group loop costs four cycles a tile. the sram clock-to-data, the four-way select and the stage 1
  // subtract make this the tightest path of the lane, to be watched at placement
  sculptor_clock_gate u_pipe_gate (
    .clk      (clk),
    .enable   (go),
    .scan_en  (scan_en),
    .gated_clk(pipe_clk)
  );

  for (genvar u = 0; u < UNITS; u++) begin : g_pipe
    always_ff @(posedge pipe_clk) begin
      unit_sram_q[u] <= sram_q[u];
      unit_scale_q[SCALE_BITS*u +: SCALE_BITS] <= lookup_scale[SCALE_BITS*u +: SCALE_BITS];
      unit_tag_q[10*u +: 10] <= {kind_q, buf_q, index_q[u][7:0]};
    end

    assign unit_element[64*u +: 64] = read_data[unit_sram_q[u]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_valid_q <= '0;
      release_valid_q <= 1'b0;
    end else begin
      unit_valid_q <= read;
      release_valid_q <= tile_end;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_end) begin
      release_buf_q <= buf_q;
    end
  end

  assign unit_valid = unit_valid_q;
  assign unit_scale = unit_scale_q;
  assign unit_tag = unit_tag_q;
  assign release_valid = release_valid_q;
  assign release_buf = release_buf_q;

  // reads of one cycle never share an sram
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int u = 0; u < UNITS; u++) begin
        for (int v = u + 1; v < UNITS; v++) begin
          assert (!(in_range_q[u] && in_range_q[v] && sram_q[u] == sram_q[v]));
        end
      end
      assert (!(group_release && group_credit_q == 2'd2));
    end
  end

endmodule
