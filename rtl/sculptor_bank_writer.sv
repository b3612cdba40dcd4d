module sculptor_bank_writer
  import sculptor_pkg::*;
(
  input  logic                      clk,
  input  logic                      logic_rst_n,
  input  logic                      scan_en,

  input  logic                      pr_valid [LANES],
  input  logic [PLANE_ROW_BITS-1:0] pr_data [LANES],
  input  logic [2:0]                pr_plane [LANES],
  input  logic [4:0]                pr_line [LANES],
  input  logic                      pr_kind [LANES],
  input  logic                      pr_buf [LANES],
  output logic                      pr_credit [LANES],

  output logic                      bank_write [4*LANES],
  output logic [6:0]                bank_write_address [4*LANES],
  output logic [63:0]               bank_write_data [4*LANES],

  output logic [1:0]                buffer_full,
  output logic [1:0]                buffer_kind,
  input  logic [1:0]                buffer_release
);

  localparam int ENTRY_BITS = PLANE_ROW_BITS + 10;
  localparam int ROWS_PER_BUFFER = LANES * LANE_ROWS * PLANES;
  localparam int COUNT_BITS = $clog2(ROWS_PER_BUFFER + 1);

  // plane-row fifos
  logic                      head_valid [LANES];
  logic [PLANE_ROW_BITS-1:0] head_data [LANES];
  logic [2:0]                head_plane [LANES];
  logic [4:0]                head_line [LANES];
  logic                      head_kind [LANES];
  logic                      head_buf [LANES];
  logic [LANES-1:0]          served;

  for (genvar j = 0; j < LANES; j++) begin : g_fifo
    logic [ENTRY_BITS-1:0] head_entry;

    sculptor_gated_fifo #(
      .WIDTH(ENTRY_BITS),
      .DEPTH(PLANE_ROW_CREDITS),
      .SHIFT_HEAD(1'b1)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (logic_rst_n),
      .scan_en   (scan_en),
      .push      (pr_valid[j]),
      .push_data ({pr_kind[j], pr_buf[j], pr_plane[j], pr_line[j], pr_data[j]}),
      .pop       (served[j]),
      .head_valid(head_valid[j]),
      .head_data (head_entry)
    );

    assign {head_kind[j], head_buf[j], head_plane[j], head_line[j], head_data[j]} = head_entry;

    always_ff @(posedge clk) begin
      if (!logic_rst_n) begin
        pr_credit[j] <= 1'b0;
      end else begin
        pr_credit[j] <= served[j];
      end
    end
  end

  // arbitration
  // Lanes on one tile share its kind and never meet on a bank, and an A and a
  // B plane row always meet on one. The tile that fills the older buffer wins,
  // because the feed waits for that buffer and lower-lane-first starved it.
  logic             oldest_buf;
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] older;
  logic             older_a;
  logic             older_b;

  always_comb begin
    older_a = 1'b0;
    older_b = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      eligible[j] = head_valid[j] & ~buffer_full[head_buf[j]];
      older[j] = head_buf[j] == oldest_buf;
      if (eligible[j] && older[j]) begin
        older_a = older_a | (head_kind[j] == KIND_A);
        older_b = older_b | (head_kind[j] == KIND_B);
      end
    end
    for (int j = 0; j < LANES; j++) begin
      served[j] = eligible[j];
      if (!older[j] && (head_kind[j] == KIND_A ? older_b : older_a)) begin
        served[j] = 1'b0;
      end
    end
  end

  // bank write registers
  for (genvar g = 0; g < LANES; g++) begin : g_group
    for (genvar k = 0; k < 4; k++) begin : g_bank
      localparam int N = 4 * g + k;
      localparam int A_LANE = g;
      localparam int A_WORD = (k - g + 4) % 4;
      localparam int B_LANE = (k - g + 4) % 4;
      localparam int B_WORD = g;

      logic a_hit;
      logic b_hit;

      assign a_hit = served[A_LANE] & (head_kind[A_LANE] == KIND_A);
      assign b_hit = served[B_LANE] & (head_kind[B_LANE] == KIND_B);

      always_ff @(posedge clk) begin
        if (!logic_rst_n) begin
          bank_write[N] <= 1'b0;
        end else begin
          bank_write[N] <= a_hit | b_hit;
        end
      end

      // address and data load in every cycle and count only with bank_write
      always_ff @(posedge clk) begin
        if (a_hit) begin
          bank_write_address[N] <= {head_buf[A_LANE], head_plane[A_LANE], head_line[A_LANE][2:0]};
          bank_write_data[N] <= head_data[A_LANE][64*A_WORD +: 64];
        end else begin
          bank_write_address[N] <= {head_buf[B_LANE], head_plane[B_LANE], head_line[B_LANE][4:2]};
          bank_write_data[N] <= head_data[B_LANE][64*B_WORD +: 64];
        end
      end
    end
  end

  // bank buffer fill
  logic [1:0] buffer_filled;

  for (genvar t = 0; t < 2; t++) begin : g_buffer
    logic [COUNT_BITS-1:0] rows_q;
    logic [2:0]            rows_served;
    logic                  kind_served;
    logic [COUNT_BITS-1:0] rows_next;

    always_comb begin
      rows_served = '0;
      kind_served = buffer_kind[t];
      for (int j = LANES - 1; j >= 0; j--) begin
        if (served[j] && head_buf[j] == 1'(t)) begin
          rows_served = rows_served + 3'd1;
          kind_served = head_kind[j];
        end
      end
    end

    assign rows_next = rows_q + COUNT_BITS'(rows_served);
    assign buffer_filled[t] = rows_next == COUNT_BITS'(ROWS_PER_BUFFER);

    always_ff @(posedge clk) begin
      if (!logic_rst_n) begin
        rows_q <= '0;
        buffer_full[t] <= 1'b0;
      end else if (buffer_filled[t]) begin
        rows_q <= '0;
        buffer_full[t] <= 1'b1;
      end else begin
        rows_q <= rows_next;
        if (buffer_release[t]) begin
          buffer_full[t] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      buffer_kind[t] <= kind_served;
    end
  end

  // buffers fill in tile order
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      oldest_buf <= 1'b0;
    end else if (|buffer_filled) begin
      oldest_buf <= ~oldest_buf;
    end
  end

  // no plane row goes into a buffer that is full or being read
  always_ff @(posedge clk) begin
    if (logic_rst_n) begin
      for (int j = 0; j < LANES; j++) begin
        assert (!(served[j] && buffer_full[head_buf[j]]));
      end
    end
  end

endmodule
