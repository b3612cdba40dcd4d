module sculptor_feed
  import sculptor_pkg::*;
(
  input  logic                 clk,
  input  logic                 logic_rst_n,
  input  logic                 scan_en,

  input  logic [1:0]           buffer_full,
  input  logic [1:0]           buffer_kind,
  output logic [1:0]           buffer_release,

  output logic                 bank_read [4*LANES],
  output logic [6:0]           bank_read_address [4*LANES],
  input  logic [63:0]          bank_read_data [4*LANES],

  output logic                 feed_valid,
  input  logic                 feed_ready,
  output logic [BEAT_BITS-1:0] feed_data,
  output logic                 feed_kind,
  output logic [2:0]           feed_plane,
  output logic [3:0]           feed_word,
  output logic                 feed_last,

  output logic                 tile_out
);

  // four words can be in flight between a read issue and the registered
  // feed_ready that shows the transfer, so every issue takes one of four credits
  localparam int CREDITS = 4;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int TAG_BITS = 9;
  localparam int WORD_BITS = BEAT_BITS + TAG_BITS;

  typedef struct packed {
    logic       kind;
    logic [2:0] plane;
    logic [3:0] word;
    logic       last;
  } word_tag_t;

  // read scheduler
  logic                   read_buffer_q;
  logic [2:0]             read_plane_q;
  logic [3:0]             read_word_q;
  logic [CREDIT_BITS-1:0] credit_q;
  logic                   taken;
  logic                   issue;
  logic                   issue_last;

  assign issue = buffer_full[read_buffer_q] & ((credit_q != '0) | taken);
  assign issue_last = (read_plane_q == 3'(PLANES - 1)) & (read_word_q == 4'(FEED_WORDS - 1));

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      read_buffer_q <= 1'b0;
      read_plane_q <= '0;
      read_word_q <= '0;
      credit_q <= CREDIT_BITS'(CREDITS);
      buffer_release <= '0;
    end else begin
      credit_q <= credit_q - CREDIT_BITS'(issue) + CREDIT_BITS'(taken);
      buffer_release[0] <= issue & issue_last & (read_buffer_q == 1'b0);
      buffer_release[1] <= issue & issue_last & (read_buffer_q == 1'b1);
      if (issue) begin
        read_word_q <= read_word_q + 4'd1;
        if (read_word_q == 4'(FEED_WORDS - 1)) begin
          read_plane_q <= issue_last ? 3'd0 : read_plane_q + 3'd1;
        end
        if (issue_last) begin
          read_buffer_q <= ~read_buffer_q;
        end
      end
    end
  end

  // bank read registers
  // even words read groups 0 and 1, odd words groups 2 and 3
  logic [3:0] group_read_q;
  logic [6:0] group_address_q [4];

  for (genvar g = 0; g < 4; g++) begin : g_group
    always_ff @(posedge clk) begin
      if (!logic_rst_n) begin
        group_read_q[g] <= 1'b0;
      end else begin
        group_read_q[g] <= issue & (read_word_q[0] == 1'(g / 2));
      end
    end

    always_ff @(posedge clk) begin
      if (issue) begin
        group_address_q[g] <= {read_buffer_q, read_plane_q, read_word_q[3:1]};
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_bank
      assign bank_read[4*g+k] = group_read_q[g];
      assign bank_read_address[4*g+k] = group_address_q[g];
    end
  end

  // word tags along the read
  logic                read_valid_q;
  word_tag_t           read_tag_q;
  logic                data_valid_q;
  word_tag_t           data_tag_q;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      read_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      read_valid_q <= issue;
      data_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_tag_q <= {buffer_kind[read_buffer_q], read_plane_q, read_word_q, issue_last};
    end
    if (read_valid_q) begin
      data_tag_q <= read_tag_q;
    end
  end

  // sub-word rotation
  logic                 odd_word;
  logic [BEAT_BITS-1:0] read_word_data;

  assign odd_word = data_tag_q.word[0];

  for (genvar j = 0; j < 4; j++) begin : g_subword
    assign read_word_data[64*j +: 64] = odd_word ? bank_read_data[8 + (j + 2) % 4] : bank_read_data[j];
    assign read_word_data[256 + 64*j +: 64] = odd_word ? bank_read_data[12 + (j + 3) % 4] : bank_read_data[4 + (j + 1) % 4];
  end

  // output register and fifo
  // feed_ready steers only this stage
  logic                 fifo_valid;
  logic [WORD_BITS-1:0] fifo_word;
  logic                 load;
  logic                 fifo_pop;
  logic                 fifo_push;
  logic                 out_clk;

  assign load = ~feed_valid | feed_ready;
  assign fifo_pop = load & fifo_valid;
  assign fifo_push = data_valid_q & (fifo_valid | ~load);

  sculptor_gated_fifo #(
    .WIDTH(WORD_BITS),
    .DEPTH(CREDITS - 1)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (logic_rst_n),
    .scan_en   (scan_en),
    .push      (fifo_push),
    .push_data ({data_tag_q, read_word_data}),
    .pop       (fifo_pop),
    .head_valid(fifo_valid),
    .head_data (fifo_word)
  );

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      feed_valid <= 1'b0;
    end else if (load) begin
      feed_valid <= fifo_valid | data_valid_q;
    end
  end

  sculptor_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (load & (fifo_valid | data_valid_q)),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (fifo_valid) begin
      feed_data <= fifo_word[BEAT_BITS-1:0];
    end else begin
      feed_data <= read_word_data;
    end
  end

  // tags are control outputs, so they leave reset known
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      {feed_kind, feed_plane, feed_word, feed_last} <= '0;
    end else if (load && fifo_valid) begin
      {feed_kind, feed_plane, feed_word, feed_last} <= fifo_word[WORD_BITS-1:BEAT_BITS];
    end else if (load && data_valid_q) begin
      {feed_kind, feed_plane, feed_word, feed_last} <= data_tag_q;
    end
  end

  // transfer seen one cycle late
  logic ready_q;
  logic shown_q;
  logic shown_last_q;

  always_ff @(posedge clk) begin
    ready_q <= feed_ready;
    shown_last_q <= feed_last;
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      shown_q <= 1'b0;
      tile_out <= 1'b0;
    end else begin
      shown_q <= feed_valid;
      tile_out <= taken & shown_last_q;
    end
  end

  assign taken = shown_q & ready_q;

  always_ff @(posedge clk) begin
    if (logic_rst_n) begin
      assert (credit_q <= CREDIT_BITS'(CREDITS));
    end
  end

endmodule
