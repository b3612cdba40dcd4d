module sculptor_gated_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 3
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

  // pointers
  logic [INDEX_BITS-1:0] write_index_q;
  logic [INDEX_BITS-1:0] read_index_q;
  logic [COUNT_BITS-1:0] count_q;

  assign head_valid = (count_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q <= '0;
      count_q <= '0;
    end else begin
      count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);
      if (push) begin
        write_index_q <= (write_index_q == LAST_INDEX) ? '0 : write_index_q + 1'b1;
      end
      if (pop) begin
        read_index_q <= (read_index_q == LAST_INDEX) ? '0 : read_index_q + 1'b1;
      end
    end
  end

  // gated entries
  logic [WIDTH-1:0] entry_data [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    sculptor_clock_gate u_gate (
      .clk      (clk),
      .enable   (push & (write_index_q == INDEX_BITS'(i))),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entry_data[i] = entry_q;
  end

  assign head_data = entry_data[read_index_q];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && count_q == COUNT_BITS'(DEPTH)));
      assert (!(pop && count_q == '0));
    end
  end

endmodule
