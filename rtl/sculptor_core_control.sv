module sculptor_core_control (
  input  logic        clk,
  input  logic        logic_rst_n,

  input  logic        cfg_req,
  input  logic [1:0]  cfg_data,
  output logic        cfg_ack,
  output logic        cfg_wanted,

  output logic        stat_req,
  output logic [65:0] stat_data,
  input  logic        stat_ack,

  output logic        cfg_enable,
  output logic        cfg_count_enable,
  output logic        cfg_ready,

  input  logic        event_special,
  input  logic        event_format,
  input  logic        tile_in,
  input  logic        tile_out
);

  // crossing synchronizers
  logic cfg_req_sync;
  logic stat_ack_sync;

  sculptor_sync u_cfg_req_sync (
    .clk     (clk),
    .async_in(cfg_req),
    .sync_out(cfg_req_sync)
  );

  sculptor_sync u_stat_ack_sync (
    .clk     (clk),
    .async_in(stat_ack),
    .sync_out(stat_ack_sync)
  );

  // configuration capture
  logic cfg_capture;

  assign cfg_capture = cfg_req_sync & ~cfg_ack;
  assign cfg_ready = ~cfg_wanted;

  // a request still high after a core reset is captured at once, because the
  // apb side holds its data and waits for this acknowledge
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_wanted <= 1'b1;
      cfg_enable <= 1'b1;
      cfg_count_enable <= 1'b1;
    end else begin
      cfg_ack <= cfg_req_sync;
      if (cfg_capture) begin
        cfg_wanted <= 1'b0;
        cfg_enable <= cfg_data[0];
        cfg_count_enable <= cfg_data[1];
      end
    end
  end

  // tile counters
  logic [31:0] tiles_in;
  logic [31:0] tiles_out;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      tiles_in <= '0;
      tiles_out <= '0;
    end else begin
      if (tile_in & cfg_count_enable) begin
        tiles_in <= tiles_in + 32'd1;
      end
      if (tile_out & cfg_count_enable) begin
        tiles_out <= tiles_out + 32'd1;
      end
    end
  end

  // status request
  logic stat_idle;
  logic special_seen;
  logic format_seen;

  assign stat_idle = ~stat_req & ~stat_ack_sync;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      stat_req <= 1'b0;
      special_seen <= 1'b0;
      format_seen <= 1'b0;
    end else begin
      if (stat_idle) begin
        stat_req <= 1'b1;
      end else if (stat_ack_sync) begin
        stat_req <= 1'b0;
      end
      special_seen <= event_special | (special_seen & ~stat_idle);
      format_seen <= event_format | (format_seen & ~stat_idle);
    end
  end

  // no reset and no load during a reset, because the apb side may still be
  // capturing a request that the reset cut short
  always_ff @(posedge clk) begin
    if (logic_rst_n & stat_idle) begin
      stat_data <= {tiles_out, tiles_in, format_seen, special_seen};
    end
  end

endmodule
