`timescale 1ns/1ps

module sculptor_xcheck_tb;

  localparam int BEATS = 128;
  localparam int WORDS = 112;
  localparam int CORE_RESET_CYCLES = 45;
  localparam int APB_RESET_CYCLES = 4;
  localparam int TILES = 3;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;

  logic ing_valid = 1'b0;
  wire  ing_ready;
  logic [511:0] ing_data = '0;
  logic ing_kind = 1'b0;
  logic ing_last = 1'b0;

  wire  feed_valid;
  logic feed_ready = 1'b0;
  wire  [511:0] feed_data;
  wire  feed_kind;
  wire  [2:0] feed_plane;
  wire  [3:0] feed_word;
  wire  feed_last;

  wire  sb_valid;
  logic sb_ready = 1'b0;
  wire  [87:0] sb_data;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire  apb_pready;
  wire  apb_pslverr;

  sculptor dut (.*);

  always #0.4545 clk = !clk;

  initial begin
    #3.3;
    forever #5.0 pclk = !pclk;
  end

  // tiles 5 (A), 0 (B) and 6 (A) of the library
  logic [511:0] tile_beats [50*BEATS];
  int tile_list [TILES] = '{5, 0, 6};
  logic [TILES-1:0] tile_kind = 3'b010;

  int errors = 0;
  int words_taken = 0;
  int scale_beats_taken = 0;
  bit armed = 1'b0;

  string output_names [10] = '{"ing_ready", "feed_valid", "feed_kind", "feed_plane", "feed_word", "feed_last",
                                "sb_valid", "apb_pready", "apb_pslverr", "scan_out"};
  bit [9:0] unknown_seen = '0;

  task automatic check_outputs(string clock_name);
    bit [9:0] unknown;
    unknown = {$isunknown(scan_out), $isunknown(apb_pslverr), $isunknown(apb_pready), $isunknown(sb_valid),
               $isunknown(feed_last), $isunknown(feed_word), $isunknown(feed_plane), $isunknown(feed_kind),
               $isunknown(feed_valid), $isunknown(ing_ready)};
    unknown_seen |= unknown;
    if (unknown != '0) begin
      errors++;
      if (errors <= 10) begin
        $display("XCHECK FAIL at %0.3f ns (%s edge): ing_ready %b feed_valid %b feed_kind %b feed_plane %b feed_word %b feed_last %b sb_valid %b apb_pready %b apb_pslverr %b scan_out %b",
                 $realtime, clock_name, ing_ready, feed_valid, feed_kind, feed_plane, feed_word, feed_last, sb_valid,
                 apb_pready, apb_pslverr, scan_out);
      end
    end
  endtask

  always @(posedge clk) begin
    if (armed) begin
      check_outputs("clk");
    end
    if (feed_valid === 1'b1 && feed_ready === 1'b1) begin
      words_taken++;
    end
    if (sb_valid === 1'b1 && sb_ready === 1'b1) begin
      scale_beats_taken++;
    end
  end

  always @(posedge pclk) begin
    if (armed) begin
      check_outputs("pclk");
    end
  end

  // resets from time zero, each held for its minimum length
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
      end
    join
    armed = 1'b1;
    #0.1;
    rst_n = 1'b1;
    presetn = 1'b1;
  end

  // ingress
  initial begin
    $readmemh("tests/cases/tile_beats.hex", tile_beats);
    wait (armed);
    repeat (60) @(posedge clk);
    for (int t = 0; t < TILES; t++) begin
      for (int b = 0; b < BEATS; b++) begin
        #0.1;
        ing_valid = 1'b1;
        ing_data = tile_beats[tile_list[t]*BEATS + b];
        ing_kind = tile_kind[t];
        ing_last = b == BEATS - 1;
        @(posedge clk);
        while (ing_ready !== 1'b1) begin
          @(posedge clk);
        end
      end
    end
    #0.1;
    ing_valid = 1'b0;
  end

  // back-pressure on both outputs
  initial begin
    int step;
    step = 0;
    forever begin
      @(posedge clk);
      #0.1;
      step++;
      feed_ready = (step % 7) != 3 && (step % 200) < 150;
      sb_ready = (step % 5) != 1;
    end
  end

  // apb traffic
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    @(posedge pclk);
    #0.1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1) begin
      @(posedge pclk);
    end
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    wait (armed);
    apb_access(1'b0, 12'h004, 32'h0);
    apb_access(1'b1, 12'h000, 32'h3);
    apb_access(1'b0, 12'h008, 32'h0);
    apb_access(1'b1, 12'h010, 32'h0);
    repeat (40) @(posedge pclk);
    apb_access(1'b0, 12'h00c, 32'h0);
  end

  // finish once the tiles are out, or at the time limit
  initial begin
    wait (armed);
    fork
      wait (words_taken >= TILES * WORDS && scale_beats_taken >= TILES * 4);
      #20000;
    join_any
    repeat (20) @(posedge pclk);
    if (words_taken != TILES * WORDS || scale_beats_taken != TILES * 4) begin
      errors++;
      $display("XCHECK FAIL traffic incomplete: %0d of %0d feed words, %0d of %0d sideband beats",
               words_taken, TILES * WORDS, scale_beats_taken, TILES * 4);
    end
    $display("%0d feed words and %0d sideband beats taken, unknown outputs at %0d clock edges", words_taken, scale_beats_taken, errors);
    for (int n = 0; n < 10; n++) begin
      if (unknown_seen[n]) begin
        $display("XCHECK UNKNOWN %s", output_names[n]);
      end
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
