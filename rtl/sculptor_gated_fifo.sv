module sculptor_gated_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 3,
  parameter bit SHIFT_HEAD = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);

  logic [COUNT_BITS-1:0] count_q;

  assign head_valid = (count_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  logic [WIDTH-1:0] entry_data [DEPTH];
  logic [WIDTH-1:0] entry_next [DEPTH];
  logic [DEPTH-1:0] entry_load;

  if (SHIFT_HEAD) begin : g_shift
    // Entry 0 always holds the head, so head_data leaves a flop and no read select sits in front of
    // it. A pop moves every entry one place toward the head, and a push lands behind the last entry
    // that stays. The next-value select depends on the count alone.
    for (genvar i = 0; i < DEPTH; i++) begin : g_load
      localparam logic [COUNT_BITS-1:0] POSITION = COUNT_BITS'(i);
      localparam int NEXT = (i < DEPTH - 1) ? i + 1 : i;
      logic keeps_next;

      assign keeps_next = (POSITION + 1'b1) < count_q;
      assign entry_load[i] = (pop & keeps_next) | (push & (POSITION == count_q - COUNT_BITS'(pop)));
      assign entry_next[i] = keeps_next ? entry_data[NEXT] : push_data;
    end

    assign head_data = entry_data[0];
  end else begin : g_ring
    logic [INDEX_BITS-1:0] write_index_q;
    logic [INDEX_BITS-1:0] read_index_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_index_q <= '0;
        read_index_q <= '0;
      end else begin
        if (push) begin
          write_index_q <= (write_index_q == LAST_INDEX) ? '0 : write_index_q + 1'b1;
        end
        if (pop) begin
          read_index_q <= (read_index_q == LAST_INDEX) ? '0 : read_index_q + 1'b1;
        end
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_load
      assign entry_load[i] = push & (write_index_q == INDEX_BITS'(i));
      assign entry_next[i] = push_data;
    end

    assign head_data = entry_data[read_index_q];
  end

  // gated entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    sculptor_clock_gate u_gate (
      .clk      (clk),
      .enable   (entry_load[i]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_next[i];
    end

    assign entry_data[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && count_q == COUNT_BITS'(DEPTH)));
      assert (!(pop && count_q == '0));
    end
  end

endmodule
