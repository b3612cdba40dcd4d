module sculptor_lane_staging
  import sculptor_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   beat_valid,
  input  logic [BEAT_BITS-1:0]   beat_data,
  input  logic [2:0]             beat_row,
  input  logic [1:0]             beat_col,
  input  logic                   beat_buf,

  input  logic [3:0]             sram_busy,
  input  logic [2*LANE_ROWS-1:0] row_free,

  output logic [3:0]             write_request,
  output logic [4*7-1:0]         write_address,
  output logic [4*64-1:0]        write_data,

  output logic [1:0]             tile_written,
  output logic                   credit
);

  localparam int ENTRIES = STAGING_ENTRIES;

  logic [ENTRIES-1:0]   entry_valid_q;
  logic [7:0]           pending_q [ENTRIES];
  logic [ENTRIES-1:0]   older_q [ENTRIES];
  logic [ENTRIES-1:0]   entry_clk;
  logic [BEAT_BITS-1:0] entry_data_q [ENTRIES];
  logic [2:0]           entry_row_q [ENTRIES];
  logic [1:0]           entry_col_q [ENTRIES];
  logic                 entry_buf_q [ENTRIES];

  logic [ENTRIES-1:0]   allocate;
  logic [ENTRIES-1:0]   done;
  logic [ENTRIES-1:0]   writable_q;
  logic [ENTRIES-1:0]   candidate [4];
  logic [ENTRIES-1:0]   chosen [4];
  logic [BEAT_BITS-1:0] rotated;

  logic [1:0]           last_beat_in_q;
  logic [1:0]           buffer_pending;
  logic [2:0]           owed_q;
  logic [3:0]           owed_total;
  logic                 credit_q;

  // lowest free entry takes the beat
  always_comb begin
    allocate = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid_q[e]) begin
        allocate = '0;
        allocate[e] = beat_valid;
      end
    end
  end

  // slot 2k+h holds the element that goes to sram k at half h, which keeps rotation out of the
  // write muxes (element j of local row r goes to sram (r + j) mod 4, half j/4)
  for (genvar k = 0; k < 4; k++) begin : g_rotate
    logic [1:0] source;
    assign source = 2'(k) - beat_row[1:0];
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign rotated[64*(2*k+h) +: 64] = beat_data[64*(4*h + int'(source)) +: 64];
    end
  end

  // entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    sculptor_clock_gate u_gate (
      .clk      (clk),
      .enable   (allocate[e]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[e])
    );

    logic [BEAT_BITS-1:0] data_q;
    logic [2:0]           row_q;
    logic [1:0]           col_q;
    logic                 buf_q;

    always_ff @(posedge entry_clk[e]) begin
      data_q <= rotated;
      row_q <= beat_row;
      col_q <= beat_col;
      buf_q <= beat_buf;
    end

    assign entry_data_q[e] = data_q;
    assign entry_row_q[e] = row_q;
    assign entry_col_q[e] = col_q;
    assign entry_buf_q[e] = buf_q;

    assign done[e] = entry_valid_q[e] & ~|pending_q[e];

    // row release is seen one cycle late, which only delays a write. a buffer's rows are cleared only
    // while none of its elements is pending, so a stale set bit is never used
    always_ff @(posedge clk) begin
      if (allocate[e]) begin
        writable_q[e] <= row_free[{beat_buf, beat_row}];
      end else begin
        writable_q[e] <= row_free[{entry_buf_q[e], entry_row_q[e]}];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid_q[e] <= 1'b0;
      end else if (allocate[e]) begin
        entry_valid_q[e] <= 1'b1;
      end else if (done[e]) begin
        entry_valid_q[e] <= 1'b0;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_slot
      for (genvar h = 0; h < 2; h++) begin : g_half
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            pending_q[e][2*k+h] <= 1'b0;
          end else if (allocate[e]) begin
            pending_q[e][2*k+h] <= 1'b1;
          end else if (chosen[k][e] && !sram_busy[k] && (pending_q[e][2*k] == (h == 0))) begin
            pending_q[e][2*k+h] <= 1'b0;
          end
        end
      end
    end

    // older_q[e][f] is set when entry f holds an earlier beat than entry e
    for (genvar f = 0; f < ENTRIES; f++) begin : g_age
      always_ff @(posedge clk) begin
        if (allocate[e]) begin
          older_q[e][f] <= entry_valid_q[f];
        end else if (allocate[f]) begin
          older_q[e][f] <= 1'b0;
        end
      end
    end
  end

  // write selection, oldest entry first in every sram
  // the choice ignores the reads, so the data and address paths do not wait for the read decision
  for (genvar k = 0; k < 4; k++) begin : g_write
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign candidate[k][e] = writable_q[e] & (pending_q[e][2*k] | pending_q[e][2*k+1]);
      assign chosen[k][e] = candidate[k][e] & ~|(candidate[k] & older_q[e]);
    end

    assign write_request[k] = |candidate[k];

    always_comb begin
      write_address[7*k +: 7] = '0;
      write_data[64*k +: 64] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (chosen[k][e]) begin
          write_address[7*k +: 7] |= {entry_buf_q[e], entry_row_q[e], entry_col_q[e], ~pending_q[e][2*k]};
          write_data[64*k +: 64] |= pending_q[e][2*k] ? entry_data_q[e][64*(2*k) +: 64] : entry_data_q[e][64*(2*k+1) +: 64];
        end
      end
    end
  end

  // tile completion per buffer
  always_comb begin
    buffer_pending = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (|pending_q[e]) begin
        buffer_pending[entry_buf_q[e]] = 1'b1;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign tile_written[b] = last_beat_in_q[b] & ~buffer_pending[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_beat_in_q[b] <= 1'b0;
      end else if (beat_valid && beat_buf == b && beat_row == 3'd7 && beat_col == 2'd3) begin
        last_beat_in_q[b] <= 1'b1;
      end else if (tile_written[b]) begin
        last_beat_in_q[b] <= 1'b0;
      end
    end
  end

  // credit return
  // credits owed leave one per cycle because several entries can free in one cycle
  always_comb begin
    owed_total = 4'(owed_q);
    for (int e = 0; e < ENTRIES; e++) begin
      owed_total += 4'(done[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= '0;
      credit_q <= 1'b0;
    end else begin
      owed_q <= 3'(owed_total - 4'(owed_total != 0));
      credit_q <= (owed_total != 0);
    end
  end

  assign credit = credit_q;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && beat_valid) begin
      assert (!(&entry_valid_q));
    end
  end

endmodule
