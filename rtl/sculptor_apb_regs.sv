module sculptor_apb_regs
  import sculptor_pkg::*;
(
  input  logic                     pclk,
  input  logic                     port_rst_n,
  input  logic                     logic_rst_n,

  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [APB_ADDR_BITS-1:0] apb_paddr,
  input  logic [APB_DATA_BITS-1:0] apb_pwdata,
  output logic [APB_DATA_BITS-1:0] apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  output logic                     cfg_req,
  output logic [1:0]               cfg_data,
  input  logic                     cfg_ack,
  input  logic                     cfg_wanted,

  input  logic                     stat_req,
  input  logic [65:0]              stat_data,
  output logic                     stat_ack
);

  localparam logic [1:0] CTRL_INDEX = 2'd0;
  localparam logic [1:0] STATUS_INDEX = 2'd1;
  localparam logic [1:0] TILES_IN_INDEX = 2'd2;
  localparam logic [1:0] TILES_OUT_INDEX = 2'd3;

  // address decode
  logic       address_valid;
  logic [1:0] register_index;
  logic       read_only;
  logic       access_error;

  assign address_valid = ~|apb_paddr[APB_ADDR_BITS-1:4] & ~|apb_paddr[1:0];
  assign register_index = apb_paddr[3:2];
  assign read_only = register_index[1];
  assign access_error = ~address_valid | (apb_pwrite & read_only);

  // access phase
  logic ready_next;
  logic write_done;
  logic ctrl_write;
  logic status_write;

  assign ready_next = apb_psel & ~apb_pready;
  assign write_done = apb_psel & apb_penable & apb_pwrite & apb_pready & ~apb_pslverr;
  assign ctrl_write = write_done & (register_index == CTRL_INDEX);
  assign status_write = write_done & (register_index == STATUS_INDEX);

  // crossing synchronizers
  logic cfg_ack_sync;
  logic cfg_wanted_sync;
  logic stat_req_sync;

  sculptor_sync u_cfg_ack_sync (
    .clk     (pclk),
    .async_in(cfg_ack),
    .sync_out(cfg_ack_sync)
  );

  sculptor_sync u_cfg_wanted_sync (
    .clk     (pclk),
    .async_in(cfg_wanted),
    .sync_out(cfg_wanted_sync)
  );

  sculptor_sync u_stat_req_sync (
    .clk     (pclk),
    .async_in(stat_req),
    .sync_out(stat_req_sync)
  );

  // configuration handshake
  logic [1:0] ctrl_q;
  logic       ctrl_dirty;
  logic       send_after_reset;
  logic       cfg_idle;
  logic       cfg_start;
  logic       config_busy;

  assign cfg_idle = ~cfg_req & ~cfg_ack_sync;
  assign cfg_start = cfg_idle & (ctrl_dirty | cfg_wanted_sync | send_after_reset);
  assign config_busy = ctrl_dirty | send_after_reset | cfg_wanted_sync | cfg_req | cfg_ack_sync;

  always_ff @(posedge pclk) begin
    if (!logic_rst_n) begin
      ctrl_q <= 2'b11;
      ctrl_dirty <= 1'b0;
      send_after_reset <= 1'b1;
      cfg_req <= 1'b0;
    end else begin
      if (ctrl_write) begin
        ctrl_q <= apb_pwdata[1:0];
      end

      // a write in the start cycle is not in the loaded data, so it stays dirty
      ctrl_dirty <= ctrl_write | (ctrl_dirty & ~cfg_start);

      if (cfg_start) begin
        send_after_reset <= 1'b0;
        cfg_req <= 1'b1;
      end else if (cfg_ack_sync) begin
        cfg_req <= 1'b0;
      end
    end
  end

  // no reset, because a pclk reset can meet a core that is leaving its own
  // reset and capturing this data
  always_ff @(posedge pclk) begin
    if (logic_rst_n & cfg_start) begin
      cfg_data <= ctrl_q;
    end
  end

  // status handshake
  logic        stat_capture;
  logic        status_special;
  logic        status_format;
  logic [31:0] tiles_in;
  logic [31:0] tiles_out;

  assign stat_capture = stat_req_sync & ~stat_ack;

  // an event captured in the cycle of a clearing write keeps its bit set
  always_ff @(posedge pclk) begin
    if (!logic_rst_n) begin
      stat_ack <= 1'b0;
      status_special <= 1'b0;
      status_format <= 1'b0;
      tiles_in <= '0;
      tiles_out <= '0;
    end else begin
      stat_ack <= stat_req_sync;
      status_special <= (stat_capture & stat_data[0]) | (status_special & ~(status_write & apb_pwdata[0]));
      status_format <= (stat_capture & stat_data[1]) | (status_format & ~(status_write & apb_pwdata[1]));
      if (stat_capture) begin
        tiles_in <= stat_data[33:2];
        tiles_out <= stat_data[65:34];
      end
    end
  end

  // read data
  logic [APB_DATA_BITS-1:0] read_data;

  always_comb begin
    read_data = '0;
    case (register_index)
      CTRL_INDEX: read_data[1:0] = ctrl_q;
      STATUS_INDEX: read_data[2:0] = {config_busy, status_format, status_special};
      TILES_IN_INDEX: read_data = tiles_in;
      TILES_OUT_INDEX: read_data = tiles_out;
    endcase
  end

  // response registers
  always_ff @(posedge pclk) begin
    if (!port_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= ready_next;
      apb_pslverr <= ready_next & access_error;
      apb_prdata <= (ready_next & ~apb_pwrite & address_valid) ? read_data : '0;
    end
  end

endmodule
