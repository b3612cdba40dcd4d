module sculptor
  import sculptor_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     pclk,
  input  logic                     presetn,

  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,

  input  logic                     ing_valid,
  output logic                     ing_ready,
  input  logic [BEAT_BITS-1:0]     ing_data,
  input  logic                     ing_kind,
  input  logic                     ing_last,

  output logic                     feed_valid,
  input  logic                     feed_ready,
  output logic [BEAT_BITS-1:0]     feed_data,
  output logic                     feed_kind,
  output logic [2:0]               feed_plane,
  output logic [3:0]               feed_word,
  output logic                     feed_last,

  output logic                     sb_valid,
  input  logic                     sb_ready,
  output logic [SIDEBAND_BITS-1:0] sb_data,

  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [APB_ADDR_BITS-1:0] apb_paddr,
  input  logic [APB_DATA_BITS-1:0] apb_pwdata,
  output logic [APB_DATA_BITS-1:0] apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr
);

  // resets
  logic core_port_rst_n;
  logic core_logic_rst_n;
  logic apb_port_rst_n;
  logic apb_logic_rst_n;

  sculptor_reset_sync u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .port_rst_n (core_port_rst_n),
    .logic_rst_n(core_logic_rst_n)
  );

  sculptor_reset_sync u_apb_reset (
    .clk        (pclk),
    .reset_in_n (presetn),
    .test_mode  (test_mode),
    .port_rst_n (apb_port_rst_n),
    .logic_rst_n(apb_logic_rst_n)
  );

  // APB and core control
  logic        cfg_req;
  logic [1:0]  cfg_data;
  logic        cfg_ack;
  logic        cfg_wanted;
  logic        stat_req;
  logic [65:0] stat_data;
  logic        stat_ack;
  logic        cfg_enable;
  logic        cfg_ready;
  logic        event_special;
  logic        event_format;
  logic        tile_in;
  logic        tile_out;

  sculptor_apb_regs u_apb_regs (
    .pclk       (pclk),
    .port_rst_n (apb_port_rst_n),
    .logic_rst_n(apb_logic_rst_n),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .cfg_req    (cfg_req),
    .cfg_data   (cfg_data),
    .cfg_ack    (cfg_ack),
    .cfg_wanted (cfg_wanted),
    .stat_req   (stat_req),
    .stat_data  (stat_data),
    .stat_ack   (stat_ack)
  );

  sculptor_core_control u_core_control (
    .clk             (clk),
    .logic_rst_n     (core_logic_rst_n),
    .cfg_req         (cfg_req),
    .cfg_data        (cfg_data),
    .cfg_ack         (cfg_ack),
    .cfg_wanted      (cfg_wanted),
    .stat_req        (stat_req),
    .stat_data       (stat_data),
    .stat_ack        (stat_ack),
    .cfg_enable      (cfg_enable),
    .cfg_count_enable(),
    .cfg_ready       (cfg_ready),
    .event_special   (event_special),
    .event_format    (event_format),
    .tile_in         (tile_in),
    .tile_out        (tile_out)
  );

  // distributor
  logic                 slot_free;
  logic                 slot_reserve;
  logic                 slot_reserve_kind;
  logic                 in_valid [LANES];
  logic [BEAT_BITS-1:0] in_data [LANES];
  logic                 in_kind [LANES];
  logic [2:0]           in_row [LANES];
  logic [1:0]           in_col [LANES];
  logic                 in_credit [LANES];

  sculptor_distributor u_distributor (
    .clk         (clk),
    .port_rst_n  (core_port_rst_n),
    .logic_rst_n (core_logic_rst_n),
    .scan_en     (scan_en),
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_data    (ing_data),
    .ing_kind    (ing_kind),
    .ing_last    (ing_last),
    .cfg_enable  (cfg_enable),
    .cfg_ready   (cfg_ready),
    .slot_free   (slot_free),
    .slot_reserve(slot_reserve),
    .slot_kind   (slot_reserve_kind),
    .lane_valid  (in_valid),
    .lane_data   (in_data),
    .lane_kind   (in_kind),
    .lane_row    (in_row),
    .lane_col    (in_col),
    .lane_credit (in_credit),
    .tile_in     (tile_in),
    .event_format(event_format)
  );

  // lanes
  logic                      lane_rst_n_q [LANES];
  logic                      pmax_valid [LANES];
  logic [32*SCALE_BITS-1:0]  pmax_data [LANES];
  logic                      rs_valid [LANES];
  logic [8*SCALE_BITS-1:0]   rs_data [LANES];
  logic                      scale_valid;
  logic [32*SCALE_BITS-1:0]  scale_data;
  logic                      scale_buf;
  logic                      pr_valid [LANES];
  logic [PLANE_ROW_BITS-1:0] pr_data [LANES];
  logic [2:0]                pr_plane [LANES];
  logic [4:0]                pr_line [LANES];
  logic                      pr_kind [LANES];
  logic                      pr_buf [LANES];
  logic                      pr_credit [LANES];
  logic [LANES-1:0]          stat_special;
  logic [LANES-1:0]          special_q;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    always_ff @(posedge clk) begin
      lane_rst_n_q[j] <= core_logic_rst_n;
    end
  end

  sculptor_lane u_lane0 (
    .clk         (clk),
    .rst_n       (lane_rst_n_q[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[0 +: LANE_SCAN_CHAINS]),
    .scan_out    (scan_out[0 +: LANE_SCAN_CHAINS]),
    .in_valid    (in_valid[0]),
    .in_data     (in_data[0]),
    .in_kind     (in_kind[0]),
    .in_row      (in_row[0]),
    .in_col      (in_col[0]),
    .in_credit   (in_credit[0]),
    .pmax_valid  (pmax_valid[0]),
    .pmax_data   (pmax_data[0]),
    .rs_valid    (rs_valid[0]),
    .rs_data     (rs_data[0]),
    .scale_valid (scale_valid),
    .scale_data  (scale_data),
    .scale_buf   (scale_buf),
    .pr_valid    (pr_valid[0]),
    .pr_data     (pr_data[0]),
    .pr_plane    (pr_plane[0]),
    .pr_line     (pr_line[0]),
    .pr_kind     (pr_kind[0]),
    .pr_buf      (pr_buf[0]),
    .pr_credit   (pr_credit[0]),
    .stat_special(stat_special[0])
  );

  sculptor_lane u_lane1 (
    .clk         (clk),
    .rst_n       (lane_rst_n_q[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out    (scan_out[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .in_valid    (in_valid[1]),
    .in_data     (in_data[1]),
    .in_kind     (in_kind[1]),
    .in_row      (in_row[1]),
    .in_col      (in_col[1]),
    .in_credit   (in_credit[1]),
    .pmax_valid  (pmax_valid[1]),
    .pmax_data   (pmax_data[1]),
    .rs_valid    (rs_valid[1]),
    .rs_data     (rs_data[1]),
    .scale_valid (scale_valid),
    .scale_data  (scale_data),
    .scale_buf   (scale_buf),
    .pr_valid    (pr_valid[1]),
    .pr_data     (pr_data[1]),
    .pr_plane    (pr_plane[1]),
    .pr_line     (pr_line[1]),
    .pr_kind     (pr_kind[1]),
    .pr_buf      (pr_buf[1]),
    .pr_credit   (pr_credit[1]),
    .stat_special(stat_special[1])
  );

  sculptor_lane u_lane2 (
    .clk         (clk),
    .rst_n       (lane_rst_n_q[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out    (scan_out[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .in_valid    (in_valid[2]),
    .in_data     (in_data[2]),
    .in_kind     (in_kind[2]),
    .in_row      (in_row[2]),
    .in_col      (in_col[2]),
    .in_credit   (in_credit[2]),
    .pmax_valid  (pmax_valid[2]),
    .pmax_data   (pmax_data[2]),
    .rs_valid    (rs_valid[2]),
    .rs_data     (rs_data[2]),
    .scale_valid (scale_valid),
    .scale_data  (scale_data),
    .scale_buf   (scale_buf),
    .pr_valid    (pr_valid[2]),
    .pr_data     (pr_data[2]),
    .pr_plane    (pr_plane[2]),
    .pr_line     (pr_line[2]),
    .pr_kind     (pr_kind[2]),
    .pr_buf      (pr_buf[2]),
    .pr_credit   (pr_credit[2]),
    .stat_special(stat_special[2])
  );

  sculptor_lane u_lane3 (
    .clk         (clk),
    .rst_n       (lane_rst_n_q[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out    (scan_out[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .in_valid    (in_valid[3]),
    .in_data     (in_data[3]),
    .in_kind     (in_kind[3]),
    .in_row      (in_row[3]),
    .in_col      (in_col[3]),
    .in_credit   (in_credit[3]),
    .pmax_valid  (pmax_valid[3]),
    .pmax_data   (pmax_data[3]),
    .rs_valid    (rs_valid[3]),
    .rs_data     (rs_data[3]),
    .scale_valid (scale_valid),
    .scale_data  (scale_data),
    .scale_buf   (scale_buf),
    .pr_valid    (pr_valid[3]),
    .pr_data     (pr_data[3]),
    .pr_plane    (pr_plane[3]),
    .pr_line     (pr_line[3]),
    .pr_kind     (pr_kind[3]),
    .pr_buf      (pr_buf[3]),
    .pr_credit   (pr_credit[3]),
    .stat_special(stat_special[3])
  );

  // top chains are not stitched yet
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_SCAN_CHAINS] = '0;

  // special event
  always_ff @(posedge clk) begin
    if (!core_logic_rst_n) begin
      special_q <= '0;
    end else begin
      special_q <= stat_special;
    end
  end

  assign event_special = |special_q;

  // scale merge and queue
  logic [SCALE_QUEUE_TILES-1:0] slot_kind;
  logic                         column_fill;
  logic [1:0]                   column_slot;
  logic [32*SCALE_BITS-1:0]     column_scales;
  logic                         row_fill;
  logic [1:0]                   row_slot;
  logic [32*SCALE_BITS-1:0]     row_scales;

  sculptor_scale_merge u_scale_merge (
    .clk          (clk),
    .logic_rst_n  (core_logic_rst_n),
    .scan_en      (scan_en),
    .pmax_valid   (pmax_valid),
    .pmax_data    (pmax_data),
    .rs_valid     (rs_valid),
    .rs_data      (rs_data),
    .slot_kind    (slot_kind),
    .scale_valid  (scale_valid),
    .scale_data   (scale_data),
    .scale_buf    (scale_buf),
    .column_fill  (column_fill),
    .column_slot  (column_slot),
    .column_scales(column_scales),
    .row_fill     (row_fill),
    .row_slot     (row_slot),
    .row_scales   (row_scales)
  );

  sculptor_scale_queue u_scale_queue (
    .clk          (clk),
    .logic_rst_n  (core_logic_rst_n),
    .scan_en      (scan_en),
    .reserve      (slot_reserve),
    .reserve_kind (slot_reserve_kind),
    .slot_free    (slot_free),
    .slot_kind    (slot_kind),
    .column_fill  (column_fill),
    .column_slot  (column_slot),
    .column_scales(column_scales),
    .row_fill     (row_fill),
    .row_slot     (row_slot),
    .row_scales   (row_scales),
    .sb_valid     (sb_valid),
    .sb_ready     (sb_ready),
    .sb_data      (sb_data)
  );

  // bank writer
  logic        bank_write [4*LANES];
  logic [6:0]  bank_write_address [4*LANES];
  logic [63:0] bank_write_data [4*LANES];
  logic        bank_read [4*LANES];
  logic [6:0]  bank_read_address [4*LANES];
  logic [63:0] bank_read_data [4*LANES];
  logic [1:0]  buffer_full;
  logic [1:0]  buffer_kind;
  logic [1:0]  buffer_release;

  sculptor_bank_writer u_bank_writer (
    .clk               (clk),
    .logic_rst_n       (core_logic_rst_n),
    .scan_en           (scan_en),
    .pr_valid          (pr_valid),
    .pr_data           (pr_data),
    .pr_plane          (pr_plane),
    .pr_line           (pr_line),
    .pr_kind           (pr_kind),
    .pr_buf            (pr_buf),
    .pr_credit         (pr_credit),
    .bank_write        (bank_write),
    .bank_write_address(bank_write_address),
    .bank_write_data   (bank_write_data),
    .buffer_full       (buffer_full),
    .buffer_kind       (buffer_kind),
    .buffer_release    (buffer_release)
  );

  // banks
  for (genvar n = 0; n < 4 * LANES; n++) begin : g_bank
    sculptor_bank_sram u_bank (
      .clk          (clk),
      .write        (bank_write[n]),
      .write_address(bank_write_address[n]),
      .write_bytes  (8'hff),
      .write_data   (bank_write_data[n]),
      .read         (bank_read[n]),
      .read_address (bank_read_address[n]),
      .read_data    (bank_read_data[n])
    );

    // reads and writes never share a bank buffer
    always_ff @(posedge clk) begin
      if (core_logic_rst_n && bank_write[n] && bank_read[n]) begin
        assert (bank_write_address[n][6] != bank_read_address[n][6]);
      end
    end
  end

  // feed
  sculptor_feed u_feed (
    .clk              (clk),
    .logic_rst_n      (core_logic_rst_n),
    .scan_en          (scan_en),
    .buffer_full      (buffer_full),
    .buffer_kind      (buffer_kind),
    .buffer_release   (buffer_release),
    .bank_read        (bank_read),
    .bank_read_address(bank_read_address),
    .bank_read_data   (bank_read_data),
    .feed_valid       (feed_valid),
    .feed_ready       (feed_ready),
    .feed_data        (feed_data),
    .feed_kind        (feed_kind),
    .feed_plane       (feed_plane),
    .feed_word        (feed_word),
    .feed_last        (feed_last),
    .tile_out         (tile_out)
  );

endmodule
