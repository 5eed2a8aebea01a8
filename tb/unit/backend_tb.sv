// Back-end unit testbench: coefficient commands in, pixel beats checked against the model.
`timescale 1ns / 1ps

module backend_tb;

  // SETTINGS
  localparam int MAX_ITEMS = 1 << 20;
  localparam int MAX_BEATS = 1 << 16;

  string       command_file;
  string       expect_file;
  int          beats_expected;
  int          ready_percent;
  int          seed;
  int          reset_at;
  real         period_ns;
  logic [31:0] items [MAX_ITEMS];
  logic [31:0] expected [MAX_BEATS];
  int          item_count;

  // CLOCK AND RESET
  logic clk;
  logic rst_n;
  logic scan_en;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 13.333;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // DEVICE
  logic              cmd_valid;
  logic [5:0]        cmd_x;
  logic [5:0]        cmd_y;
  logic [3:0]        cmd_plane;
  logic              cmd_sign;
  logic              dec_start;
  logic              dec_done;
  logic [3:0]        dec_stop;
  logic              set_free;
  logic              dec_set;
  logic              clear_done;
  logic              clear_en;
  logic [8:0]        clear_addr;
  logic              xfm_set;
  logic [3:0]        xfm_rd_en;
  logic [3:0][8:0]   xfm_rd_addr;
  logic [3:0]        xfm_wr_en;
  logic [3:0][8:0]   xfm_wr_addr;
  logic [3:0][31:0]  xfm_wr_data;
  logic [3:0][31:0]  xfm_rd_data;
  logic              pix_set;
  logic [3:0]        pix_rd_en;
  logic [8:0]        pix_rd_addr;
  logic [3:0][31:0]  pix_rd_data;
  logic              lane_column;
  logic [3:0]        lane_stop;
  logic [1:0]        lane_in_valid;
  logic [1:0]        lane_in_high;
  logic [1:0]        lane_in_first;
  logic [1:0]        lane_in_last;
  logic [1:0]        lane_in_raw;
  logic [1:0][31:0]  lane_in_word;
  logic [1:0]        lane_out_valid;
  logic [1:0][31:0]  lane_out_word;
  logic              out_start;
  logic              out_set;
  logic              out_read_done;
  logic [31:0]       m_axis_tdata;
  logic              m_axis_tvalid;
  logic              m_axis_tlast;
  logic              m_axis_tready;
  logic              ev_tile_output;
  logic              xform_done;
  logic [11:0]       xform_cycles;
  logic              st_transforming;
  logic              st_output;

  for (genvar q = 0; q < 4; q++) begin : g_bank
    bank #(
      .QUADRANT (2'(q))
    ) u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .cmd_valid   (cmd_valid),
      .cmd_x       (cmd_x),
      .cmd_y       (cmd_y),
      .cmd_plane   (cmd_plane),
      .cmd_sign    (cmd_sign),
      .dec_set     (dec_set),
      .clear_en    (clear_en),
      .clear_addr  (clear_addr),
      .xfm_set     (xfm_set),
      .xfm_rd_en   (xfm_rd_en[q]),
      .xfm_rd_addr (xfm_rd_addr[q]),
      .xfm_wr_en   (xfm_wr_en[q]),
      .xfm_wr_addr (xfm_wr_addr[q]),
      .xfm_wr_data (xfm_wr_data[q]),
      .xfm_rd_data (xfm_rd_data[q]),
      .pix_set     (pix_set),
      .pix_rd_en   (pix_rd_en[q]),
      .pix_rd_addr (pix_rd_addr),
      .pix_rd_data (pix_rd_data[q])
    );
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    lane u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .column    (lane_column),
      .stop      (lane_stop),
      .in_valid  (lane_in_valid[l]),
      .in_high   (lane_in_high[l]),
      .in_first  (lane_in_first[l]),
      .in_last   (lane_in_last[l]),
      .in_raw    (lane_in_raw[l]),
      .in_word   (lane_in_word[l]),
      .out_valid (lane_out_valid[l]),
      .out_word  (lane_out_word[l])
    );
  end

  lift_ctrl u_lift_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .dec_start       (dec_start),
    .dec_done        (dec_done),
    .dec_stop        (dec_stop),
    .set_free        (set_free),
    .dec_set         (dec_set),
    .clear_done      (clear_done),
    .clear_en        (clear_en),
    .clear_addr      (clear_addr),
    .xfm_set         (xfm_set),
    .xfm_rd_en       (xfm_rd_en),
    .xfm_rd_addr     (xfm_rd_addr),
    .xfm_wr_en       (xfm_wr_en),
    .xfm_wr_addr     (xfm_wr_addr),
    .xfm_wr_data     (xfm_wr_data),
    .xfm_rd_data     (xfm_rd_data),
    .lane_column     (lane_column),
    .lane_stop       (lane_stop),
    .lane_in_valid   (lane_in_valid),
    .lane_in_high    (lane_in_high),
    .lane_in_first   (lane_in_first),
    .lane_in_last    (lane_in_last),
    .lane_in_raw     (lane_in_raw),
    .lane_in_word    (lane_in_word),
    .lane_out_valid  (lane_out_valid),
    .lane_out_word   (lane_out_word),
    .out_start       (out_start),
    .out_set         (out_set),
    .out_read_done   (out_read_done),
    .xform_done      (xform_done),
    .xform_cycles    (xform_cycles),
    .st_transforming (st_transforming)
  );

  pixel_out u_pixel_out (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .out_start      (out_start),
    .out_set        (out_set),
    .out_read_done  (out_read_done),
    .pix_set        (pix_set),
    .pix_rd_en      (pix_rd_en),
    .pix_rd_addr    (pix_rd_addr),
    .pix_rd_data    (pix_rd_data),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .ev_tile_output (ev_tile_output),
    .st_output      (st_output)
  );

  // COUNTERS
  int cycle;
  int errors;
  int beats;
  int tiles_started;
  int tiles_done;
  int tiles_output;
  int transforms;
  int max_transform;
  int clear_cycles;
  int output_first_cycle;
  int output_busy_cycles;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // COMMAND DRIVER
  // The bus changes on the falling edge, so the sampling edge never races it.
  // Item format: [31:28] 0 command, 1 end of tile; [27:24] idle cycles before;
  // command [16] sign, [15:12] plane, [11:6] y, [5:0] x; end of tile [3:0] STOP.
  task automatic idle_bus();
    cmd_valid <= 1'b0;
    dec_start <= 1'b0;
    dec_done  <= 1'b0;
  endtask

  // A core reset drops every tile, so the driver starts the list again after
  // each reset.
  logic reset_seen;

  always @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  initial begin : driver
    int position;
    int gap;
    logic in_tile;
    idle_bus();
    cmd_x     <= '0;
    cmd_y     <= '0;
    cmd_plane <= '0;
    cmd_sign  <= 1'b0;
    dec_stop  <= '0;
    wait (rst_n === 1'b0);
    forever begin
      wait (rst_n === 1'b1);
      reset_seen = 1'b0;
      in_tile = 1'b0;
      position = 0;
      while (position < item_count && !reset_seen) begin
        @(negedge clk);
        idle_bus();
        gap = int'(items[position][27:24]);
        if (!in_tile) begin
          while (set_free !== 1'b1 && !reset_seen) begin
            @(negedge clk);
          end
          if (reset_seen) begin
            break;
          end
          dec_start <= 1'b1;
          tiles_started++;
          in_tile = 1'b1;
          @(negedge clk);
          idle_bus();
        end
        repeat (gap) begin
          @(negedge clk);
        end
        if (reset_seen) begin
          break;
        end
        if (items[position][31:28] == 4'd1) begin
          dec_done <= 1'b1;
          dec_stop <= items[position][3:0];
          in_tile = 1'b0;
        end else begin
          cmd_valid <= 1'b1;
          cmd_x     <= items[position][5:0];
          cmd_y     <= items[position][11:6];
          cmd_plane <= items[position][15:12];
          cmd_sign  <= items[position][16];
          // An end of tile with no idle cycles goes out with the last command
          if (position + 1 < item_count && items[position + 1][31:24] == 8'h10) begin
            position++;
            dec_done <= 1'b1;
            dec_stop <= items[position][3:0];
            in_tile = 1'b0;
          end
        end
        position++;
      end
      @(negedge clk);
      idle_bus();
      wait (reset_seen === 1'b1);
    end
  end

  // OUTPUT MONITOR
  logic [31:0] lfsr;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr          <= 32'(seed) | 32'h1;
      m_axis_tready <= 1'b0;
    end else begin
      lfsr          <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      m_axis_tready <= (int'(lfsr[15:0] % 100) < ready_percent);
    end
  end

  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (beats >= beats_expected) begin
        fail($sformatf("extra beat %08x", m_axis_tdata));
      end else if (m_axis_tdata !== expected[beats]) begin
        fail($sformatf("beat %0d (tile %0d, row %0d, word %0d): got %08x, expected %08x",
                       beats, beats / 2048, (beats % 2048) / 32, beats % 32, m_axis_tdata, expected[beats]));
      end
      if (m_axis_tlast !== ((beats % 2048) == 2047)) begin
        fail($sformatf("tlast %b on beat %0d", m_axis_tlast, beats));
      end
      if (beats % 2048 == 0) begin
        output_first_cycle = cycle;
      end
      if (beats % 2048 == 2047) begin
        output_busy_cycles = cycle - output_first_cycle + 1;
        $display("tile %0d output in %0d cycles", beats / 2048, output_busy_cycles);
      end
      beats++;
    end
    if (rst_n && m_axis_tvalid === 1'bx) begin
      fail("m_axis_tvalid unknown");
    end
  end

  always @(posedge clk) begin
    if (rst_n && xform_done) begin
      $display("tile %0d transform cycles %0d", transforms, xform_cycles);
      if (xform_cycles > 12'd4095 || xform_cycles == 12'd0) begin
        fail("transform time out of range");
      end
      if (int'(xform_cycles) > max_transform) begin
        max_transform = int'(xform_cycles);
      end
      transforms++;
    end
    if (rst_n && ev_tile_output) begin
      tiles_output++;
    end
    if (rst_n && dec_done) begin
      tiles_done++;
    end
    if (rst_n && !clear_done) begin
      clear_cycles++;
    end
    if (rst_n && set_free && clear_done !== 1'b1) begin
      fail("set_free before the clear ended");
    end
  end

  // LANE INPUT RULES
  // The equivalence check of the lane's surviving mutant feeds the lane by
  // these rules (tb/lane_rules.sv), so every word that lift_ctrl sends is
  // held to them: pairs of a low and a high word, no gap inside a line, the
  // pair after a gap opens a line, and lane_column moves only while both
  // lanes hold no word.
  logic [1:0] rule_pair_open;
  logic [1:0] rule_line_open;
  int         rule_words_inside [2];
  logic       rule_column;
  int         rule_pairs;
  int         rule_column_moves;

  always @(posedge clk) begin
    if (!rst_n) begin
      rule_pair_open <= '0;
      rule_line_open <= '0;
      rule_words_inside[0] = 0;
      rule_words_inside[1] = 0;
      rule_column <= lane_column;
    end else begin
      if (lane_column !== rule_column) begin
        rule_column_moves++;
        if (rule_words_inside[0] != 0 || rule_words_inside[1] != 0) begin
          fail($sformatf("lane_column moved with %0d and %0d words in the lanes", rule_words_inside[0], rule_words_inside[1]));
        end
      end
      rule_column <= lane_column;
      for (int l = 0; l < 2; l++) begin
        if (rule_pair_open[l] && !(lane_in_valid[l] && lane_in_high[l])) begin
          fail($sformatf("lane %0d: a low word without its high word", l));
        end
        if (!rule_pair_open[l] && lane_in_valid[l] && lane_in_high[l]) begin
          fail($sformatf("lane %0d: a high word without its low word", l));
        end
        if (rule_line_open[l] && !rule_pair_open[l] && !lane_in_valid[l]) begin
          fail($sformatf("lane %0d: a gap inside a line", l));
        end
        if (!rule_line_open[l] && lane_in_valid[l] && lane_in_high[l] && !lane_in_first[l]) begin
          fail($sformatf("lane %0d: a line opens without in_first", l));
        end
        if (lane_in_valid[l]) begin
          rule_pair_open[l] <= !lane_in_high[l];
        end
        if (lane_in_valid[l] && lane_in_high[l]) begin
          rule_line_open[l] <= !lane_in_last[l];
          rule_pairs++;
        end
        rule_words_inside[l] = rule_words_inside[l] + int'(lane_in_valid[l]) - int'(lane_out_valid[l]);
      end
    end
  end

  // SEQUENCE
  initial begin : sequence_main
    int watchdog;
    if (!$value$plusargs("commands=%s", command_file)) begin
      $fatal(1, "no +commands file");
    end
    if (!$value$plusargs("expect=%s", expect_file)) begin
      $fatal(1, "no +expect file");
    end
    if (!$value$plusargs("items=%d", item_count)) begin
      $fatal(1, "no +items count");
    end
    if (!$value$plusargs("beats=%d", beats_expected)) begin
      $fatal(1, "no +beats count");
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    $readmemh(command_file, items, 0, item_count - 1);
    $readmemh(expect_file, expected, 0, beats_expected - 1);

    cycle = 0;
    errors = 0;
    beats = 0;
    tiles_started = 0;
    tiles_done = 0;
    tiles_output = 0;
    transforms = 0;
    max_transform = 0;
    clear_cycles = 0;
    rule_pairs = 0;
    rule_column_moves = 0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    repeat (4) begin
      @(posedge clk);
    end
    #1;
    rst_n = 1'b1;

    // Core reset in mid-traffic: the output starts again from the first beat
    if (reset_at > 0) begin
      repeat (reset_at) begin
        @(posedge clk);
      end
      #1;
      rst_n = 1'b0;
      $display("core reset at cycle %0d after %0d beats", cycle, beats);
      repeat (3) begin
        @(posedge clk);
      end
      beats = 0;
      transforms = 0;
      tiles_output = 0;
      clear_cycles = 0;
      #1;
      rst_n = 1'b1;
    end

    watchdog = 200000 + 40 * beats_expected + 4 * item_count;
    while (beats < beats_expected && watchdog > 0) begin
      @(posedge clk);
      watchdog--;
    end
    repeat (40) begin
      @(posedge clk);
    end

    if (watchdog == 0) begin
      fail($sformatf("watchdog: %0d of %0d beats", beats, beats_expected));
    end
    if (clear_cycles < 512) begin
      fail($sformatf("clear took %0d cycles", clear_cycles));
    end
    if (tiles_output != beats_expected / 2048 || transforms != beats_expected / 2048) begin
      fail($sformatf("%0d transforms and %0d tiles output for %0d beats", transforms, tiles_output, beats));
    end
    if (st_transforming || st_output || m_axis_tvalid) begin
      fail("back end not idle at the end");
    end
    $display("lane input rules: %0d pairs, %0d moves of lane_column", rule_pairs, rule_column_moves);
    if (rule_pairs == 0 || rule_column_moves == 0) begin
      fail("the lane input rules saw no pair or no move of lane_column");
    end
    $display("FIGURE transform_cycles %0d", max_transform);
    $display("tiles %0d, beats %0d, errors %0d, cycles %0d", tiles_started, beats, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
