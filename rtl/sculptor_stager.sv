module sculptor_stager
  import sculptor_pkg::*;
#(
  parameter int UNITS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [UNITS-1:0]          in_valid,
  input  logic [UNITS*56-1:0]       in_digits,
  input  logic [UNITS*10-1:0]       in_tag,
  output logic                      group_release,
  output logic                      pr_valid,
  output logic [PLANE_ROW_BITS-1:0] pr_data,
  output logic [2:0]                pr_plane,
  output logic [4:0]                pr_line,
  output logic                      pr_kind,
  output logic                      pr_buf,
  input  logic                      pr_credit
);

  localparam int DIGIT_BITS = PLANES * 8;
  localparam int ROW_BYTES = PLANE_ROW_BITS / 8;
  localparam int CREDIT_BITS = $clog2(PLANE_ROW_CREDITS + 1);

  // element placement
  logic [UNITS-1:0] unit_kind;
  logic [UNITS-1:0] unit_tile_buffer;
  logic [UNITS-1:0] unit_group_buffer;
  logic [UNITS-1:0] unit_last;
  logic [2:0]       unit_group [UNITS];
  logic [4:0]       unit_position [UNITS];
  logic [1:0]       unit_lane [UNITS];

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic [7:0] index;

    assign index = in_tag[10*u +: 8];
    assign unit_kind[u] = in_tag[10*u+9];
    assign unit_tile_buffer[u] = in_tag[10*u+8];
    assign unit_group[u] = index[7:5];
    assign unit_group_buffer[u] = index[5];
    assign unit_last[u] = &index[4:0];
    assign unit_position[u] = unit_kind[u] ? index[4:0] : {index[1:0], index[4:2]};
    assign unit_lane[u] = unit_position[u][1:0] + unit_position[u][4:3];
  end

  // write lanes
  // Byte position n is written only through lane (n + n/8) mod 4. Any three
  // consecutive indices of either kind, also across a group boundary, fall on
  // distinct lanes, so the units are steered once here and the 3,584 storage
  // flops need no input multiplexer.
  logic [3:0]            lane_valid;
  logic [3:0]            lane_group_buffer;
  logic [4:0]            lane_position [4];
  logic [DIGIT_BITS-1:0] lane_digits [4];

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [UNITS-1:0]      select;
    logic                  group_buffer;
    logic [4:0]            position;
    logic [DIGIT_BITS-1:0] digits;

    for (genvar u = 0; u < UNITS; u++) begin : g_select
      assign select[u] = in_valid[u] & (unit_lane[u] == 2'(l));
    end

    always_comb begin
      group_buffer = unit_group_buffer[0];
      position = unit_position[0];
      digits = in_digits[DIGIT_BITS-1:0];
      for (int u = 1; u < UNITS; u++) begin
        if (select[u]) begin
          group_buffer = unit_group_buffer[u];
          position = unit_position[u];
          digits = in_digits[DIGIT_BITS*u +: DIGIT_BITS];
        end
      end
    end

    assign lane_valid[l] = |select;
    assign lane_group_buffer[l] = group_buffer;
    assign lane_position[l] = position;
    assign lane_digits[l] = digits;
  end

  // group buffers
  logic [DIGIT_BITS-1:0] stored_digits [2][ROW_BYTES];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar n = 0; n < ROW_BYTES; n++) begin : g_position
      localparam int LANE = (n + n / 8) % 4;

      logic                  write;
      logic                  position_clk;
      logic [DIGIT_BITS-1:0] digits_q;

      assign write = lane_valid[LANE] & (lane_group_buffer[LANE] == 1'(b)) & (lane_position[LANE] == 5'(n));

      sculptor_clock_gate u_position_gate (
        .clk      (clk),
        .enable   (write),
        .scan_en  (scan_en),
        .gated_clk(position_clk)
      );

      always_ff @(posedge position_clk) begin
        digits_q <= lane_digits[LANE];
      end

      assign stored_digits[b][n] = digits_q;
    end
  end

  // group completion and tags
  logic [1:0] buffer_fill;
  logic [1:0] buffer_kind;
  logic [1:0] buffer_tile_buffer;
  logic [2:0] buffer_group [2];

  for (genvar b = 0; b < 2; b++) begin : g_fill
    logic [UNITS-1:0] completes;
    logic             kind_q;
    logic             tile_buffer_q;
    logic [2:0]       group_q;

    for (genvar u = 0; u < UNITS; u++) begin : g_complete
      assign completes[u] = in_valid[u] & unit_last[u] & (unit_group_buffer[u] == 1'(b));
    end

    always_ff @(posedge clk) begin
      for (int u = 0; u < UNITS; u++) begin
        if (completes[u]) begin
          kind_q <= unit_kind[u];
          tile_buffer_q <= unit_tile_buffer[u];
          group_q <= unit_group[u];
        end
      end
    end

    assign buffer_fill[b] = |completes;
    assign buffer_kind[b] = kind_q;
    assign buffer_tile_buffer[b] = tile_buffer_q;
    assign buffer_group[b] = group_q;
  end

  // send control
  // The row being sent is held one-hot over both buffers, buffer 0 planes 0
  // to 6 and then buffer 1, so that the 256-bit output multiplexer is driven
  // straight from flops.
  logic [2*PLANES-1:0]    send_row;
  logic                   send_buffer;
  logic [2:0]             send_plane;
  logic                   last_plane;
  logic [1:0]             buffer_full;
  logic [CREDIT_BITS-1:0] credits;
  logic                   launch;

  assign send_buffer = |send_row[2*PLANES-1:PLANES];
  assign last_plane = send_row[PLANES-1] | send_row[2*PLANES-1];
  assign launch = buffer_full[send_buffer] & (credits != '0);

  always_comb begin
    send_plane = '0;
    for (int p = 0; p < PLANES; p++) begin
      if (send_row[p] | send_row[PLANES+p]) begin
        send_plane = send_plane | 3'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_row <= (2*PLANES)'(1);
      buffer_full <= '0;
      credits <= CREDIT_BITS'(PLANE_ROW_CREDITS);
      pr_valid <= 1'b0;
      group_release <= 1'b0;
    end else begin
      if (launch) begin
        send_row <= {send_row[2*PLANES-2:0], send_row[2*PLANES-1]};
      end
      for (int b = 0; b < 2; b++) begin
        buffer_full[b] <= (buffer_full[b] & ~(launch & last_plane & (send_buffer == 1'(b)))) | buffer_fill[b];
      end
      credits <= credits + CREDIT_BITS'(pr_credit) - CREDIT_BITS'(launch);
      pr_valid <= launch;
      group_release <= launch & last_plane;
    end
  end

  // plane row output
  logic [PLANE_ROW_BITS-1:0] outgoing_row;
  logic                      output_clk;

  always_comb begin
    outgoing_row = '0;
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < PLANES; p++) begin
        if (send_row[PLANES*b+p]) begin
          for (int n = 0; n < ROW_BYTES; n++) begin
            outgoing_row[8*n +: 8] = outgoing_row[8*n +: 8] | stored_digits[b][n][8*p +: 8];
          end
        end
      end
    end
  end

  sculptor_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (launch),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    pr_data <= outgoing_row;
    pr_plane <= send_plane;
    pr_line <= buffer_kind[send_buffer] ? {buffer_group[send_buffer], 2'b00} : {2'b00, buffer_group[send_buffer]};
    pr_kind <= buffer_kind[send_buffer];
    pr_buf <= buffer_tile_buffer[send_buffer];
  end

endmodule
