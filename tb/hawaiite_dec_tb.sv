`timescale 1ns/1ps

module hawaiite_dec_tb;

  // REGISTER MAP
  localparam logic [5:0]  ADDR_ID            = 6'h00;
  localparam logic [5:0]  ADDR_CTRL          = 6'h01;
  localparam logic [5:0]  ADDR_STATUS        = 6'h02;
  localparam logic [5:0]  ADDR_ERRORS        = 6'h03;
  localparam logic [5:0]  ADDR_DECISIONS     = 6'h04;
  localparam logic [5:0]  ADDR_DECODE_CYCLES = 6'h05;
  localparam logic [5:0]  ADDR_XFORM_MAX     = 6'h06;
  localparam logic [5:0]  ADDR_TILES         = 6'h07;
  localparam logic [5:0]  ADDR_SCRATCH       = 6'h08;
  localparam logic [31:0] BLOCK_ID           = 32'h48444543;
  localparam logic [31:0] STATUS_IDLE        = 32'h00000002;

  // SIZES
  localparam int  NODES          = 4;
  localparam int  TILE_BEATS     = 2048;
  localparam int  MAX_WORDS      = 1 << 17;
  localparam int  MAX_BEATS      = 1 << 17;
  localparam int  MAX_TILES      = 256;
  localparam int  MAX_XFORM      = 4095;
  localparam real MIN_RATE_PCT   = 97.0;
  localparam real RING_PERIOD_NS = 40.0;

  // RESET TIMING
  localparam real CORE_RESET_MIN_NS = 200.0;
  localparam real RING_RESET_MIN_NS = 80.0;
  localparam int  CLEAR_CYCLES      = 512;
  localparam int  READY_EDGE        = 515;     // synchronizer, clear and ready register
  localparam real CONFIG_NS         = 400.0;   // configuration arrival after the later reset
  // Byte 0 of the earliest legal frame is sampled on edge 4 after ring_rst_n
  // rises, so the bench keeps ring_in_valid low for three edges.
  localparam int  RING_IDLE_EDGES   = 3;

  // Reset sweep, in clk cycles from the edge on which the node takes the idle
  // cycle that ends a CTRL write frame, in steps of half a cycle
  localparam int  SWEEP_FIRST = -3;
  localparam int  SWEEP_LAST  = 20;
  localparam int  SWEEP_STEPS = 2;
  localparam int  WRITE_BYTES = 6;

  typedef struct packed {
    logic [7:0]       length;
    logic [15:0][7:0] data;
  } frame_t;

  // CLOCKS
  real     period_ns = 13.333;
  real     ring_shift_ns = 0.0;   // stretches one low phase of ring_clk
  realtime last_clk_rise = 0.0;
  realtime clk_period_seen = 0.0;
  realtime last_ring_rise = 0.0;
  logic    clk = 1'b0;
  logic    ring_clk = 1'b0;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      clk_period_seen = $realtime - last_clk_rise;
      last_clk_rise = $realtime;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // The ring clock starts at an odd offset, so its edges drift slowly through the clk cycle.
  initial begin : ring_clock
    #7.37;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b1;
      last_ring_rise = $realtime;
      #(RING_PERIOD_NS / 2.0 + ring_shift_ns);
      ring_shift_ns = 0.0;
      ring_clk = 1'b0;
    end
  end

  // DEVICE UNDER TEST
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        model_rst_n = 1'b1;
  logic [31:0] s_axis_tdata = 32'h0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  wire         ring_in_valid;
  wire  [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;

  hawaiite_dec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // RING CHAIN
  // The bench drives node 0 and reads node 3. The device takes the place of
  // the model at dut_position, which may change only while the ring is idle.
  int          dut_position = 0;
  logic        ring_tx_valid = 1'b0;
  logic [7:0]  ring_tx_data = 8'h00;
  wire         node_in_valid [NODES];
  wire  [7:0]  node_in_data [NODES];
  wire         node_out_valid [NODES];
  wire  [7:0]  node_out_data [NODES];
  wire         model_out_valid [NODES];
  wire  [7:0]  model_out_data [NODES];
  wire  [31:0] model_ctrl [NODES];
  wire  [31:0] model_scratch [NODES];
  int          model_writes [NODES];

  for (genvar i = 0; i < NODES; i++) begin : node
    ring_node_model u_model (
      .ring_clk   (ring_clk),
      .ring_rst_n (model_rst_n),
      .in_valid   (node_in_valid[i]),
      .in_data    (node_in_data[i]),
      .out_valid  (model_out_valid[i]),
      .out_data   (model_out_data[i]),
      .ctrl       (model_ctrl[i]),
      .scratch    (model_scratch[i]),
      .writes     (model_writes[i])
    );

    assign node_out_valid[i] = (dut_position == i) ? ring_out_valid : model_out_valid[i];
    assign node_out_data[i] = (dut_position == i) ? ring_out_data : model_out_data[i];

    if (i == 0) begin : head
      assign node_in_valid[i] = ring_tx_valid;
      assign node_in_data[i] = ring_tx_data;
    end else begin : link
      assign node_in_valid[i] = node_out_valid[i - 1];
      assign node_in_data[i] = node_out_data[i - 1];
    end
  end

  assign ring_in_valid = node_in_valid[dut_position];
  assign ring_in_data = node_in_data[dut_position];

  // RUN STATE
  int   errors = 0;
  bit   checking = 1'b0;        // core-side port checks
  bit   ring_checking = 1'b0;   // ring-side port checks
  real  watchdog_us = 2000.0;
  int   seed = 1;

  // Register values the bench expects of each node
  logic [31:0] dut_ctrl = 32'h1;
  logic [31:0] dut_scratch = 32'h0;
  logic [31:0] model_ctrl_expected [NODES];
  logic [31:0] model_scratch_expected [NODES];

  // Counter values read by read_counters
  logic [31:0] reg_status;
  logic [31:0] reg_errors;
  logic [31:0] reg_decisions;
  logic [31:0] reg_cycles;
  logic [31:0] reg_xform;
  logic [31:0] reg_tiles;

  // TEST CASE
  logic [32:0] in_words [MAX_WORDS];
  logic [31:0] out_beats [MAX_BEATS];
  logic [31:0] info [8];
  int          in_count = 0;
  int          out_count = 0;
  int          case_tiles = 0;
  int          tile_first [MAX_TILES + 1];
  bit          case_all_good = 1'b0;
  string       case_name = "";

  // UTILITIES
  task automatic fail(input string message);
    errors++;
    $error("%0.3f ns: %s", $realtime, message);
  endtask

  always @(errors) begin
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [7:0] saturate8(input logic [31:0] count);
    return (count > 255) ? 8'd255 : count[7:0];
  endfunction

  // True when a time lies at least 1 ns from every rising edge of both clocks,
  // so that a reset edge there never races a clock edge in the simulator.
  // The clk edges are projected with the period measured between the last two
  // edges, because the half period is rounded to the time precision and a
  // projection with period_ns drifts by up to 1 ps a cycle.
  function automatic bit clear_of_edges(input realtime when);
    real clk_phase;
    real ring_phase;
    clk_phase = when - last_clk_rise;
    clk_phase = clk_phase - clk_period_seen * $floor(clk_phase / clk_period_seen);
    ring_phase = when - last_ring_rise;
    ring_phase = ring_phase - RING_PERIOD_NS * $floor(ring_phase / RING_PERIOD_NS);
    return clk_phase > 1.0 && clk_phase < clk_period_seen - 1.0
        && ring_phase > 1.0 && ring_phase < RING_PERIOD_NS - 1.0;
  endfunction

  task automatic wait_clear_of_edges(input real hold_ns);
    realtime when;
    when = $realtime + 1.0;
    while (!clear_of_edges(when) || !clear_of_edges(when + hold_ns))
      when = when + 0.5;
    #(when - $realtime);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // CASE FILES
  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    case_name = name;
    foreach (info[i])
      info[i] = 32'hffffffff;
    for (int i = 0; i < MAX_WORDS; i++)
      in_words[i] = 33'h1deadbeef;
    for (int i = 0; i < MAX_BEATS; i++)
      out_beats[i] = 32'hdeadbeef;

    $readmemh({base, ".info.hex"}, info);
    $readmemh({base, ".in.hex"}, in_words);
    $readmemh({base, ".out.hex"}, out_beats);

    if ($isunknown(info[7]) || info[7] == 32'hffffffff) begin
      fail($sformatf("case %s: %s.info.hex cannot be read", name, base));
      $display("BENCH FAIL");
      $finish;
    end
    in_count = int'(info[0]);
    out_count = int'(info[1]);
    if (in_count < 1 || in_count > MAX_WORDS || out_count < 0 || out_count > MAX_BEATS)
      fail($sformatf("case %s: %0d words and %0d beats are outside the bench's arrays", name, in_count, out_count));
    else if (in_words[in_count - 1] === 33'h1deadbeef || (in_count < MAX_WORDS && in_words[in_count] !== 33'h1deadbeef))
      fail($sformatf("case %s: %s.in.hex does not hold %0d words", name, base, in_count));
    else if ((out_count > 0 && out_beats[out_count - 1] === 32'hdeadbeef) || (out_count < MAX_BEATS && out_beats[out_count] !== 32'hdeadbeef))
      fail($sformatf("case %s: %s.out.hex does not hold %0d beats", name, base, out_count));
    else if (out_count != int'(info[3]) * TILE_BEATS)
      fail($sformatf("case %s: %0d beats for %0d output tiles", name, out_count, info[3]));
    else if (!in_words[in_count - 1][32])
      fail($sformatf("case %s: the last word has no tlast", name));

    // tiles as tlast delimits them
    case_tiles = 0;
    tile_first[0] = 0;
    for (int i = 0; i < in_count; i++) begin
      if (in_words[i][32] && case_tiles < MAX_TILES) begin
        case_tiles++;
        tile_first[case_tiles] = i + 1;
      end
    end
    case_all_good = info[4] == 0 && info[5] == 0 && info[6] == 0
                 && int'(info[7]) == case_tiles && int'(info[3]) == case_tiles;
    $display("case %s: %0d words, %0d beats, %0d tiles, %0d decisions", name, in_count, out_count, case_tiles, info[2]);
  endtask

  // Runs that restart at a tile need every tile of the case to give pixels.
  task automatic require_good_tiles(input int tiles);
    if (!case_all_good || case_tiles < tiles) begin
      fail($sformatf("case %s: this run needs %0d tiles that all decode without a fault", case_name, tiles));
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // PLAY LIST
  // The source and the sink work on a list of tiles copied from the case.
  logic [32:0] play_words [MAX_WORDS];
  logic [31:0] play_beats [MAX_BEATS];

  // COMPRESSED STREAM SOURCE
  int          src_next = 0;        // word on the bus or the next to offer
  int          src_limit = 0;       // words from here on are held back
  int          src_gap_pct = 0;
  bit          src_hold = 1'b1;
  int          words_taken = 0;
  bit          sink_reset_seen = 1'b0;
  logic [31:0] source_random = 32'h2545f491;

  always @(negedge rst_n)
    sink_reset_seen = 1'b1;

  always @(posedge clk) begin : source
    // no transfer while the core is in reset
    if (checking) begin
      if (!rst_n && s_axis_tready !== 1'b0)
        fail("s_axis_tready is not low while rst_n is low");
      else if (rst_n && $isunknown(s_axis_tready))
        fail("s_axis_tready is unknown");
    end

    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      src_next = src_next + 1;
      words_taken++;
    end

    if (src_hold) begin
      s_axis_tvalid <= 1'b0;
    end else if (!s_axis_tvalid || s_axis_tready === 1'b1) begin
      source_random = xorshift(source_random);
      if (src_next < src_limit && (source_random % 100) >= src_gap_pct) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= play_words[src_next][31:0];
        s_axis_tlast <= play_words[src_next][32];
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // READY AFTER A CORE RESET
  // Edges are counted from the rise of rst_n, and s_axis_tready is sampled at
  // the falling edge after each one. The rise on READY_EDGE is checked only
  // when ring_rst_n has stayed high for CONFIG_NS before that edge, because
  // only then must the configuration have reached the core.
  int          release_edges = -1;  // clk edges since rst_n rose
  realtime     ring_up_at = -1.0;
  int          ready_rises = 0;

  always @(negedge ring_rst_n)
    ring_up_at = -1.0;

  always @(posedge ring_rst_n)
    ring_up_at = $realtime;

  always @(negedge rst_n)
    release_edges = -1;

  always @(posedge rst_n) begin
    real phase;
    phase = $realtime - last_clk_rise;
    if (checking && (phase < 1.0 || phase > period_ns - 1.0))
      fail($sformatf("rst_n rose %0.3f ns after a clk edge, too close to count edges from", phase));
    release_edges = 0;
  end

  always @(posedge clk) begin
    if (rst_n && release_edges >= 0 && release_edges <= READY_EDGE)
      release_edges = release_edges + 1;
  end

  always @(negedge clk) begin : ready_after_reset
    if (checking && rst_n && release_edges >= 1 && release_edges < READY_EDGE && s_axis_tready !== 1'b0)
      fail($sformatf("s_axis_tready is %b after edge %0d from the rise of rst_n, expected low until edge %0d",
                     s_axis_tready, release_edges, READY_EDGE));
    if (checking && rst_n && release_edges == READY_EDGE && ring_up_at >= 0.0 && last_clk_rise - ring_up_at >= CONFIG_NS) begin
      if (s_axis_tready !== 1'b1)
        fail($sformatf("s_axis_tready is %b after edge %0d from the rise of rst_n, expected high",
                       s_axis_tready, READY_EDGE));
      else
        ready_rises++;
    end
  end

  // PIXEL STREAM SINK
  int          snk_next = 0;        // next expected beat
  int          snk_limit = 0;
  int          snk_ready_pct = 100;
  bit          snk_hold_last = 1'b0;
  int          hold_left = 0;
  int          last_hold_index = -1;
  int          last_holds = 0;      // tile-last beats held under back-pressure
  int          beats_checked = 0;
  bit          held = 1'b0;
  logic [31:0] held_data = 32'h0;
  logic        held_last = 1'b0;
  logic [31:0] sink_random = 32'h7f4a7c15;

  always @(posedge clk) begin : sink
    if (sink_reset_seen)
      held = 1'b0;
    sink_reset_seen = 1'b0;

    if (checking && !rst_n) begin
      held = 1'b0;
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is not low while rst_n is low");
    end else if (checking) begin
      if ($isunknown(m_axis_tvalid))
        fail("m_axis_tvalid is unknown");
      else if (held && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data || m_axis_tlast !== held_last))
        fail($sformatf("m_axis beat %0d changed while held: %08h last %b became %08h last %b valid %b",
                       snk_next, held_data, held_last, m_axis_tdata, m_axis_tlast, m_axis_tvalid));

      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        if (snk_next >= snk_limit) begin
          fail($sformatf("unexpected m_axis beat %08h after the %0d expected beats", m_axis_tdata, snk_limit));
        end else if (m_axis_tdata !== play_beats[snk_next] || m_axis_tlast !== ((snk_next % TILE_BEATS) == TILE_BEATS - 1)) begin
          fail($sformatf("m_axis tile %0d of the play list, beat %0d: got %08h last %b, expected %08h last %b",
                         snk_next / TILE_BEATS, snk_next % TILE_BEATS, m_axis_tdata, m_axis_tlast,
                         play_beats[snk_next], (snk_next % TILE_BEATS) == TILE_BEATS - 1));
          snk_next++;
        end else begin
          snk_next++;
          beats_checked++;
        end
      end

      held = m_axis_tvalid === 1'b1 && !m_axis_tready;
      held_data = m_axis_tdata;
      held_last = m_axis_tlast;
    end

    // ready pattern, with a hold on each tile's last beat when asked
    if (snk_hold_last && (snk_next % TILE_BEATS) == TILE_BEATS - 1 && last_hold_index != snk_next) begin
      last_hold_index = snk_next;
      hold_left = 4;
    end
    if (hold_left > 0) begin
      if (m_axis_tvalid === 1'b1 && !m_axis_tready) begin
        hold_left--;
        if (hold_left == 0)
          last_holds++;
      end
      m_axis_tready <= 1'b0;
    end else begin
      sink_random = xorshift(sink_random);
      m_axis_tready <= (sink_random % 100) < snk_ready_pct;
    end
  end

  // STREAM CONTROL
  // Plays tiles first to first + tiles - 1 of the case, wrapping at its end.
  task automatic play_tiles(input int first, input int tiles);
    int words;
    int tile;
    words = 0;
    for (int k = 0; k < tiles; k++) begin
      tile = (first + k) % case_tiles;
      for (int i = tile_first[tile]; i < tile_first[tile + 1]; i++) begin
        play_words[words] = in_words[i];
        words++;
      end
      for (int b = 0; b < TILE_BEATS; b++)
        play_beats[k * TILE_BEATS + b] = out_beats[tile * TILE_BEATS + b];
    end
    src_next = 0;
    src_limit = words;
    snk_next = 0;
    snk_limit = tiles * TILE_BEATS;
    src_hold = 1'b0;
  endtask

  // Plays the whole case, faults included.
  task automatic play_case();
    for (int i = 0; i < in_count; i++)
      play_words[i] = in_words[i];
    for (int b = 0; b < out_count; b++)
      play_beats[b] = out_beats[b];
    src_next = 0;
    src_limit = in_count;
    snk_next = 0;
    snk_limit = out_count;
    src_hold = 1'b0;
  endtask

  // Words of the first tiles of the play list
  function automatic int tile_words(input int first, input int tiles);
    int words;
    words = 0;
    for (int k = 0; k < tiles; k++)
      words += tile_first[(first + k) % case_tiles + 1] - tile_first[(first + k) % case_tiles];
    return words;
  endfunction

  task automatic wait_output(input int target, input int max_cycles, input string label);
    int waited;
    waited = 0;
    while (snk_next < target && waited < max_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (snk_next < target)
      fail($sformatf("%s: %0d of %0d beats after %0d cycles", label, snk_next, target, max_cycles));
  endtask

  task automatic wait_input(input int target, input int max_cycles, input string label);
    int waited;
    waited = 0;
    while (src_next < target && waited < max_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (src_next < target)
      fail($sformatf("%s: %0d of %0d words taken after %0d cycles", label, src_next, target, max_cycles));
  endtask

  // RING MASTER
  frame_t rx_frames [$];
  frame_t rx_current = '0;

  always @(posedge ring_clk) begin : ring_receiver
    if (ring_checking) begin
      if (!ring_rst_n && ring_out_valid !== 1'b0)
        fail("ring_out_valid is not low while ring_rst_n is low");
      else if (ring_rst_n && $isunknown(ring_out_valid))
        fail("ring_out_valid is unknown");
      else if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        fail("ring_out_data is unknown in a forwarded byte");
      else if (ring_rst_n && ring_out_valid === 1'b0 && ring_out_data !== 8'h00)
        fail($sformatf("ring_out_data is %02h while ring_out_valid is low", ring_out_data));
    end

    if (node_out_valid[NODES - 1] === 1'b1) begin
      if (rx_current.length < 16)
        rx_current.data[rx_current.length[3:0]] = node_out_data[NODES - 1];
      if (rx_current.length != 8'hff)
        rx_current.length = rx_current.length + 8'd1;
    end else if (rx_current.length != 0) begin
      rx_frames.push_back(rx_current);
      rx_current = '0;
    end
  end

  function automatic frame_t make_frame(input logic [7:0] first, input logic write, input logic [5:0] address,
                                        input logic [31:0] value, input int length);
    frame_t frame;
    frame = '0;
    frame.length = 8'(length);
    frame.data[0] = first;
    frame.data[1] = {write, 1'b0, address};
    frame.data[2] = value[31:24];
    frame.data[3] = value[23:16];
    frame.data[4] = value[15:8];
    frame.data[5] = value[7:0];
    for (int i = 6; i < 16; i++)
      frame.data[i] = 8'(8'hc0 + i);
    return frame;
  endfunction

  // Sends a frame and one idle cycle. With aligned set, the caller has just
  // passed a ring_clk edge and the first byte goes out on it.
  task automatic ring_send(input frame_t frame, input bit aligned);
    for (int i = 0; i < int'(frame.length); i++) begin
      if (i != 0 || !aligned)
        @(posedge ring_clk);
      ring_tx_valid <= 1'b1;
      ring_tx_data <= frame.data[i];
    end
    @(posedge ring_clk);
    ring_tx_valid <= 1'b0;
    ring_tx_data <= 8'h00;
  endtask

  task automatic ring_wait_frames(input int count, input int max_edges);
    int waited;
    waited = 0;
    while (rx_frames.size() < count && waited < max_edges) begin
      @(posedge ring_clk);
      waited++;
    end
    #1;
  endtask

  function automatic logic [31:0] node_register(input int position, input logic [5:0] address, output bit known);
    logic [31:0] ctrl;
    logic [31:0] scratch;
    ctrl = (position == dut_position) ? dut_ctrl : model_ctrl_expected[position];
    scratch = (position == dut_position) ? dut_scratch : model_scratch_expected[position];
    known = 1'b1;
    case (address)
      ADDR_ID:      return BLOCK_ID;
      ADDR_CTRL:    return ctrl;
      ADDR_SCRATCH: return scratch;
      default: begin
        if (address > ADDR_SCRATCH || position != dut_position)
          return 32'h0;
        known = 1'b0;
        return 32'h0;
      end
    endcase
  endfunction

  // Checks the frame that returns from the chain against the frame rules,
  // and updates the expected registers of the node that takes a write.
  task automatic check_reply(input frame_t request, input frame_t reply, input string label, output logic [31:0] result);
    frame_t expected;
    int     hop;
    bit     done;
    bit     taken;
    bit     known;
    logic [31:0] value;
    logic [15:0] mask;

    expected = request;
    mask = '1;
    hop = int'(request.data[0][6:0]);
    done = request.data[0][7];
    taken = !done && hop < NODES;
    if (!done)
      expected.data[0] = taken ? 8'h80 : 8'(hop - NODES);
    if (taken && request.length >= 2 && !request.data[1][7]) begin
      value = node_register(hop, request.data[1][5:0], known);
      for (int i = 2; i < 6; i++) begin
        expected.data[i] = value[8 * (5 - i) +: 8];
        if (!known)
          mask[i] = 1'b0;
      end
    end

    result = {reply.data[2], reply.data[3], reply.data[4], reply.data[5]};
    if (reply.length != request.length) begin
      fail($sformatf("%s: frame of %0d bytes returned with %0d", label, request.length, reply.length));
    end else begin
      for (int i = 0; i < int'(request.length) && i < 16; i++) begin
        if (mask[i] && reply.data[i] !== expected.data[i])
          fail($sformatf("%s: byte %0d returned %02h, expected %02h (frame %0d bytes, hop %0d, %s %02h)",
                         label, i, reply.data[i], expected.data[i], request.length, hop,
                         request.data[1][7] ? "write" : "read", request.data[1][5:0]));
      end
    end

    if (taken && request.length == 6 && request.data[1][7]) begin
      value = {request.data[2], request.data[3], request.data[4], request.data[5]};
      if (hop == dut_position) begin
        if (request.data[1][5:0] == ADDR_CTRL)
          dut_ctrl = {31'h0, value[0]};
        if (request.data[1][5:0] == ADDR_SCRATCH)
          dut_scratch = value;
      end else begin
        if (request.data[1][5:0] == ADDR_CTRL)
          model_ctrl_expected[hop] = {31'h0, value[0]};
        if (request.data[1][5:0] == ADDR_SCRATCH)
          model_scratch_expected[hop] = value;
      end
    end
  endtask

  // One process runs every frame exchange, which keeps the code that the
  // simulator generates for the many register accesses small.
  frame_t      exchange_request;
  string       exchange_label;
  logic [31:0] exchange_result;
  bit          exchange_pending = 1'b0;
  int          frames_exchanged = 0;

  initial begin : ring_exchange
    frame_t reply;
    forever begin
      wait (exchange_pending);
      rx_frames.delete();
      ring_send(exchange_request, 1'b0);
      ring_wait_frames(1, 32);
      exchange_result = 32'h0;
      if (rx_frames.size() == 0) begin
        fail($sformatf("%s: no frame returned", exchange_label));
      end else begin
        reply = rx_frames.pop_front();
        check_reply(exchange_request, reply, exchange_label, exchange_result);
        if (rx_frames.size() != 0)
          fail($sformatf("%s: %0d frames returned for one", exchange_label, rx_frames.size() + 1));
      end
      frames_exchanged++;
      exchange_pending = 1'b0;
    end
  end

  task automatic ring_frame(input frame_t request, input string label, output logic [31:0] result);
    exchange_request = request;
    exchange_label = label;
    exchange_pending = 1'b1;
    wait (!exchange_pending);
    result = exchange_result;
  endtask

  task automatic ring_access(input int hop, input logic write, input logic [5:0] address,
                             input logic [31:0] value, output logic [31:0] result);
    ring_frame(make_frame(8'(hop), write, address, value, 6),
               $sformatf("%s of register %02h at hop %0d", write ? "write" : "read", address, hop), result);
  endtask

  task automatic ring_read(input logic [5:0] address, output logic [31:0] value);
    ring_access(dut_position, 1'b0, address, 32'h0, value);
  endtask

  task automatic ring_write(input logic [5:0] address, input logic [31:0] value);
    logic [31:0] unused;
    ring_access(dut_position, 1'b1, address, value, unused);
  endtask

  task automatic ring_expect(input logic [5:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", label, address, value, expected));
  endtask

  task automatic check_models(input string label);
    for (int i = 0; i < NODES; i++) begin
      if (i != dut_position && (model_ctrl[i] !== model_ctrl_expected[i] || model_scratch[i] !== model_scratch_expected[i]))
        fail($sformatf("%s: node %0d holds CTRL %08h SCRATCH %08h, expected %08h and %08h", label, i,
                       model_ctrl[i], model_scratch[i], model_ctrl_expected[i], model_scratch_expected[i]));
    end
  endtask

  // STATUS AND COUNTERS
  task automatic read_counters();
    ring_read(ADDR_STATUS, reg_status);
    ring_read(ADDR_ERRORS, reg_errors);
    ring_read(ADDR_DECISIONS, reg_decisions);
    ring_read(ADDR_DECODE_CYCLES, reg_cycles);
    ring_read(ADDR_XFORM_MAX, reg_xform);
    ring_read(ADDR_TILES, reg_tiles);
  endtask

  // Waits until the core reports READY and not CORE_RESET.
  task automatic wait_ready(input string label);
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      ring_read(ADDR_STATUS, status);
      if (status[1:0] == 2'b10)
        return;
    end
    fail($sformatf("%s: STATUS never showed READY, last %08h", label, status));
  endtask

  // Status copies lag the core by a few ring_clk cycles.
  task automatic settle_status();
    ring_cycles(12);
  endtask

  // Counters after a whole case, played repeats times since the last core reset
  task automatic check_case_counters(input int repeats);
    logic [31:0] expected_errors;
    logic [31:0] expected_tiles;
    logic [31:0] expected_decisions;
    settle_status();
    read_counters();
    expected_errors = {8'h0, saturate8(repeats * info[6]), saturate8(repeats * info[5]), saturate8(repeats * info[4])};
    expected_tiles = {16'(repeats * info[3]), 16'(repeats * info[7])};
    expected_decisions = repeats * info[2];
    if (reg_decisions !== expected_decisions)
      fail($sformatf("DECISIONS %0d, expected %0d", reg_decisions, expected_decisions));
    if (reg_tiles !== expected_tiles)
      fail($sformatf("TILES %08h, expected %08h", reg_tiles, expected_tiles));
    if (reg_errors !== expected_errors)
      fail($sformatf("ERRORS %08h, expected %08h", reg_errors, expected_errors));
    if (reg_cycles < reg_decisions)
      fail($sformatf("DECODE_CYCLES %0d is below DECISIONS %0d", reg_cycles, reg_decisions));
    if (reg_status !== STATUS_IDLE)
      fail($sformatf("STATUS %08h when idle, expected %08h", reg_status, STATUS_IDLE));
    if (info[7] != 0 && reg_xform == 0)
      fail("XFORM_MAX is 0 after tiles were decoded");
  endtask

  task automatic report_transform();
    logic [31:0] value;
    settle_status();
    ring_read(ADDR_XFORM_MAX, value);
    if (value != 0)
      $display("FIGURE transform_cycles %0d", value);
    if (value > MAX_XFORM)
      fail($sformatf("inverse transform took %0d cycles, limit %0d", value, MAX_XFORM));
  endtask

  // RESETS
  task automatic power_on();
    #1;
    src_hold = 1'b1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    model_rst_n = 1'b0;
    cycles(2);
    checking = 1'b1;
    ring_checking = 1'b1;
    #200;
    model_rst_n = 1'b1;
    wait_clear_of_edges(0.0);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    dut_ctrl = 32'h1;
    dut_scratch = 32'h0;
    for (int i = 0; i < NODES; i++) begin
      model_ctrl_expected[i] = 32'h1;
      model_scratch_expected[i] = 32'h0;
    end
    ring_cycles(RING_IDLE_EDGES + 1);
  endtask

  // The ingest block and the writer are reset with the core, so the source
  // drops its word and the sink forgets its tile.
  task automatic core_reset_assert();
    src_hold = 1'b1;
    s_axis_tvalid = 1'b0;
    rst_n = 1'b0;
  endtask

  // Releases rst_n with the header of the restart tile already offered, so
  // the stream is accessed in the first cycle after the reset.
  task automatic core_reset_release(input int tile, input int tiles);
    if (tiles > 0) begin
      play_tiles(tile, tiles);
      s_axis_tdata = play_words[src_next][31:0];
      s_axis_tlast = play_words[src_next][32];
      s_axis_tvalid = 1'b1;
    end else begin
      src_limit = src_next;
      snk_limit = snk_next;
    end
    rst_n = 1'b1;
    src_hold = 1'b0;
  endtask

  task automatic core_reset(input real length_ns, input int tile, input int tiles);
    wait_clear_of_edges(length_ns);
    core_reset_assert();
    #(length_ns);
    core_reset_release(tile, tiles);
  endtask

  task automatic ring_reset(input real length_ns);
    wait_clear_of_edges(length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
    dut_ctrl = 32'h1;
    dut_scratch = 32'h0;
  endtask

  // A ring reset of minimum length that rises a quarter period after an edge,
  // so that the next edge is edge 1.
  task automatic ring_reset_aligned();
    @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b0;
    #(RING_RESET_MIN_NS);
    ring_rst_n = 1'b1;
    dut_ctrl = 32'h1;
    dut_scratch = 32'h0;
  endtask

  // RUN: WORKLOAD
  task automatic test_workload();
    real rate;
    watchdog_us = 3000.0;
    load_case("workload");
    power_on();
    play_case();
    wait_output(out_count, 40000 * case_tiles + 5000, "workload output");
    wait_input(in_count, 100, "workload input");
    check_case_counters(1);
    if (reg_cycles != 0) begin
      rate = 100.0 * real'(reg_decisions) / real'(reg_cycles);
      $display("FIGURE decision_rate_pct %0.2f", rate);
      if (rate < MIN_RATE_PCT)
        fail($sformatf("decision rate %0.2f%% is below %0.1f%%", rate, MIN_RATE_PCT));
    end
    report_transform();
  endtask

  // RUN: BACKPRESSURE
  task automatic test_backpressure();
    logic [31:0] status;
    logic [31:0] seen;
    string       name;
    int          repeats;
    int          beats;

    name = "planes";
    repeats = 1;
    void'($value$plusargs("case=%s", name));
    void'($value$plusargs("repeat=%d", repeats));
    watchdog_us = 3000.0;
    load_case(name);
    if (repeats > 1)
      require_good_tiles(1);
    beats = repeats * out_count;
    src_gap_pct = 30;
    snk_ready_pct = 55;
    snk_hold_last = 1'b1;
    power_on();
    wait_ready("back-pressure run after power-on");
    if (repeats > 1)
      play_tiles(0, repeats * case_tiles);
    else
      play_case();

    // STATUS is sampled while the tiles pass, and every busy flag must show
    seen = 32'h0;
    fork
      wait_output(beats, 60000 * repeats * case_tiles + 5000, {name, " output under back-pressure"});
      while (snk_next < beats) begin
        ring_read(ADDR_STATUS, status);
        seen = seen | status;
        cycles(150);
      end
    join
    if (seen !== 32'h0000001e)
      fail($sformatf("STATUS bits seen while busy %08h, expected READY, DECODING, TRANSFORMING and OUTPUT only", seen));
    wait_input(src_limit, 2000, {name, " input"});
    if (last_holds < repeats * int'(info[3]))
      fail($sformatf("only %0d of %0d tile-last beats were held under back-pressure", last_holds, repeats * info[3]));
    check_case_counters(repeats);
    report_transform();
  endtask

  // RUN: FAULTS AND HAZARD
  task automatic test_case_plain(input string name);
    watchdog_us = 3000.0;
    load_case(name);
    power_on();
    play_case();
    wait_output(out_count, 40000 * case_tiles + 5000, {name, " output"});
    wait_input(in_count, 2000, {name, " input"});
    check_case_counters(1);
    report_transform();
  endtask

  // RUN: RING
  task automatic check_register_map(input string label);
    for (int address = 0; address < 64; address++) begin
      case (6'(address))
        ADDR_ID:      ring_expect(6'(address), BLOCK_ID, label);
        ADDR_CTRL:    ring_expect(6'(address), dut_ctrl, label);
        ADDR_STATUS:  ring_expect(6'(address), STATUS_IDLE, label);
        ADDR_SCRATCH: ring_expect(6'(address), dut_scratch, label);
        default:      ring_expect(6'(address), 32'h0, label);
      endcase
    end
  endtask

  task automatic chain_checks(input int position);
    logic [31:0] value;
    frame_t      request;
    int          hops [8] = '{0, 1, 2, 3, 4, 5, 126, 127};
    int          lengths [9] = '{1, 2, 3, 4, 5, 7, 8, 11, 16};
    int          writes_before [NODES];

    dut_position = position;
    ring_cycles(4);

    // one value in every node, then every hop count
    for (int target = 0; target < NODES; target++)
      ring_access(target, 1'b1, ADDR_SCRATCH, 32'h5c000000 | (position << 8) | target, value);
    foreach (hops[i])
      ring_access(hops[i], 1'b0, ADDR_SCRATCH, 32'h0f1e2d3c, value);
    foreach (hops[i])
      ring_access(hops[i], 1'b0, ADDR_ID, 32'h0, value);
    check_models($sformatf("position %0d, hop counts", position));

    // writes that pass the end of the chain, and frames already done
    ring_access(NODES, 1'b1, ADDR_SCRATCH, 32'hdead0004, value);
    ring_access(127, 1'b1, ADDR_SCRATCH, 32'hdead007f, value);
    ring_access(NODES, 1'b1, ADDR_CTRL, 32'h0, value);
    for (int target = 0; target < NODES; target++) begin
      ring_frame(make_frame(8'h80 | 8'(target), 1'b1, ADDR_SCRATCH, 32'hd0e00000, 6),
                 $sformatf("done frame at hop %0d", target), value);
      ring_frame(make_frame(8'h80 | 8'(target), 1'b1, ADDR_CTRL, 32'h0, 6),
                 $sformatf("done CTRL frame at hop %0d", target), value);
    end
    for (int target = 0; target < NODES; target++)
      ring_access(target, 1'b0, ADDR_SCRATCH, 32'h0, value);
    ring_access(position, 1'b0, ADDR_CTRL, 32'h0, value);
    check_models($sformatf("position %0d, frames no node takes", position));

    // CTRL at this position
    ring_access(position, 1'b1, ADDR_CTRL, 32'h0, value);
    ring_access(position, 1'b0, ADDR_CTRL, 32'h0, value);
    ring_access(position, 1'b1, ADDR_CTRL, 32'h1, value);
    ring_access(position, 1'b0, ADDR_CTRL, 32'h0, value);

    // short and long frames are forwarded and never executed, here and downstream
    for (int i = 0; i < NODES; i++)
      writes_before[i] = model_writes[i];
    for (int target = position; target < NODES; target++) begin
      foreach (lengths[i]) begin
        request = make_frame(8'(target), 1'b1, ADDR_SCRATCH, 32'hbad00000 | (target << 8) | lengths[i], lengths[i]);
        ring_frame(request, $sformatf("write frame of %0d bytes at hop %0d", lengths[i], target), value);
        request = make_frame(8'(target), 1'b1, ADDR_CTRL, 32'h0, lengths[i]);
        ring_frame(request, $sformatf("CTRL write frame of %0d bytes at hop %0d", lengths[i], target), value);
        request = make_frame(8'(target), 1'b0, ADDR_SCRATCH, 32'h0, lengths[i]);
        ring_frame(request, $sformatf("read frame of %0d bytes at hop %0d", lengths[i], target), value);
      end
    end
    for (int i = 0; i < NODES; i++) begin
      if (i != position && model_writes[i] != writes_before[i])
        fail($sformatf("position %0d: node %0d executed a frame of the wrong length", position, i));
    end
    for (int target = 0; target < NODES; target++)
      ring_access(target, 1'b0, ADDR_SCRATCH, 32'h0, value);
    ring_access(position, 1'b0, ADDR_CTRL, 32'h0, value);
    check_models($sformatf("position %0d, short and long frames", position));
    $display("ring: chain position %0d checked", position);
  endtask

  // Frames one idle cycle apart. A read that follows a write of the same
  // register returns the new value.
  task automatic back_to_back();
    frame_t first;
    frame_t second;
    frame_t reply;
    logic [31:0] value;

    first = make_frame(8'(dut_position), 1'b1, ADDR_SCRATCH, 32'h13579bdf, 6);
    second = make_frame(8'(dut_position), 1'b0, ADDR_SCRATCH, 32'h0, 6);
    rx_frames.delete();
    ring_send(first, 1'b0);
    ring_send(second, 1'b0);
    ring_wait_frames(2, 40);
    if (rx_frames.size() != 2) begin
      fail($sformatf("back-to-back frames: %0d frames returned for two", rx_frames.size()));
    end else begin
      reply = rx_frames.pop_front();
      check_reply(first, reply, "write before a read one idle cycle later", value);
      reply = rx_frames.pop_front();
      check_reply(second, reply, "read one idle cycle after a write", value);
    end

    first = make_frame(8'(dut_position), 1'b1, ADDR_CTRL, 32'h0, 6);
    second = make_frame(8'(dut_position), 1'b1, ADDR_SCRATCH, 32'h2468ace0, 6);
    rx_frames.delete();
    ring_send(first, 1'b0);
    ring_send(second, 1'b0);
    ring_wait_frames(2, 40);
    if (rx_frames.size() != 2) begin
      fail($sformatf("back-to-back writes: %0d frames returned for two", rx_frames.size()));
    end else begin
      reply = rx_frames.pop_front();
      check_reply(first, reply, "first of two writes one idle cycle apart", value);
      reply = rx_frames.pop_front();
      check_reply(second, reply, "second of two writes one idle cycle apart", value);
    end
    ring_expect(ADDR_CTRL, 32'h0, "CTRL after back-to-back writes");
    ring_expect(ADDR_SCRATCH, 32'h2468ace0, "SCRATCH after back-to-back writes");
    ring_write(ADDR_CTRL, 32'h1);
  endtask

  // ENABLE cleared while tile 0 decodes: tile 0 finishes and tile 1 waits
  // until ENABLE is set again.
  task automatic enable_mid_tile();
    logic [31:0] value;
    logic [31:0] decisions;
    int          polls;

    play_tiles(0, 2);
    polls = 0;
    value = 0;
    while (value == 0 && polls < 200) begin
      ring_read(ADDR_DECISIONS, value);
      polls++;
    end
    if (value == 0)
      fail("ENABLE test: tile 0 never started to decode");
    ring_write(ADDR_CTRL, 32'h0);
    ring_read(ADDR_TILES, value);
    if (value[15:0] != 0)
      fail("ENABLE test: tile 0 had finished decoding before ENABLE was cleared, so the test missed mid-tile");

    wait_output(TILE_BEATS, 60000, "ENABLE test, tile 0");
    cycles(3000);
    if (snk_next != TILE_BEATS)
      fail($sformatf("ENABLE test: %0d beats of tile 1 left while ENABLE was clear", snk_next - TILE_BEATS));
    settle_status();
    ring_read(ADDR_DECISIONS, decisions);
    ring_expect(ADDR_TILES, 32'h00010001, "ENABLE test, one tile decoded and output");
    ring_expect(ADDR_STATUS, STATUS_IDLE, "ENABLE test, idle with tile 1 held");
    cycles(1000);
    ring_expect(ADDR_DECISIONS, decisions, "ENABLE test, no decisions while ENABLE is clear");

    ring_write(ADDR_CTRL, 32'h1);
    wait_output(2 * TILE_BEATS, 60000, "ENABLE test, tile 1");
    settle_status();
    ring_expect(ADDR_TILES, 32'h00020002, "ENABLE test, both tiles");
  endtask

  task automatic test_ring();
    logic [31:0] patterns [5] = '{32'hffffffff, 32'h00000000, 32'ha5c30f96, 32'h5a3cf069, 32'h80000001};
    logic [5:0]  counters [7] = '{ADDR_ID, ADDR_STATUS, ADDR_ERRORS, ADDR_DECISIONS, ADDR_DECODE_CYCLES, ADDR_XFORM_MAX, ADDR_TILES};
    logic [31:0] saved [7];
    logic [31:0] value;

    watchdog_us = 2000.0;
    load_case("workload");
    require_good_tiles(2);
    power_on();
    wait_ready("ring run after power-on");

    // reset values and the whole map
    check_register_map("reset value");

    // CTRL keeps bit 0 only, SCRATCH keeps every bit
    ring_write(ADDR_CTRL, 32'h0);
    ring_expect(ADDR_CTRL, 32'h0, "CTRL written 0");
    ring_write(ADDR_CTRL, 32'hffffffff);
    ring_expect(ADDR_CTRL, 32'h1, "CTRL written all ones");
    ring_write(ADDR_CTRL, 32'hfffffffe);
    ring_expect(ADDR_CTRL, 32'h0, "CTRL written fffffffe");
    ring_write(ADDR_CTRL, 32'h1);
    ring_expect(ADDR_CTRL, 32'h1, "CTRL written 1");
    foreach (patterns[i]) begin
      ring_write(ADDR_SCRATCH, patterns[i]);
      ring_expect(ADDR_SCRATCH, patterns[i], "SCRATCH pattern");
    end

    // read-only registers and unused addresses ignore writes
    for (int address = 0; address < 64; address++) begin
      if (6'(address) != ADDR_CTRL && 6'(address) != ADDR_SCRATCH)
        ring_write(6'(address), 32'hffffffff);
    end
    check_register_map("after writes to read-only addresses");

    // every chain position
    for (int position = 0; position < NODES; position++)
      chain_checks(position);
    dut_position = 0;
    ring_cycles(4);
    back_to_back();

    enable_mid_tile();

    // counters ignore writes once they hold values
    settle_status();
    foreach (counters[i])
      ring_read(counters[i], saved[i]);
    foreach (counters[i])
      ring_write(counters[i], 32'h0);
    foreach (counters[i])
      ring_expect(counters[i], saved[i], "read-only register after a write of 0");
    report_transform();
  endtask

  // RUN: CORE RESET
  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] saved [7];
    logic [5:0]  kept [6] = '{ADDR_ERRORS, ADDR_DECISIONS, ADDR_DECODE_CYCLES, ADDR_XFORM_MAX, ADDR_TILES, ADDR_CTRL};
    frame_t      request;
    frame_t      reply;
    realtime     edge_time;
    real         delay;

    watchdog_us = 2000.0;
    load_case("workload");
    require_good_tiles(6);
    power_on();
    wait_ready("core reset run after power-on");

    // reset inside an input tile, before any output
    play_tiles(0, 1);
    src_limit = 3;
    wait_input(src_limit, 3000, "words before the first reset");
    cycles(20);
    core_reset(CORE_RESET_MIN_NS, 1, 1);
    wait_output(TILE_BEATS, 40000, "tile after a reset inside an input tile");

    // reset inside an input tile and inside an output tile
    play_tiles(2, 2);
    src_limit = tile_words(2, 1) + tile_words(3, 1) / 4;
    while (snk_next < 700 || src_next < src_limit)
      @(posedge clk);
    if (snk_next >= TILE_BEATS)
      fail("core reset run: the output was not inside a tile at the reset");
    wait_clear_of_edges(CORE_RESET_MIN_NS);
    core_reset_assert();
    #(CORE_RESET_MIN_NS);

    // release just after a ring_clk edge that puts out a STATUS read, so that
    // the node takes the frame in the first ring cycle after the reset
    @(posedge ring_clk);
    edge_time = $realtime;
    delay = 2.0;
    while (!clear_of_edges(edge_time + delay) && delay < 30.0)
      delay = delay + 0.5;
    request = make_frame(8'(dut_position), 1'b0, ADDR_STATUS, 32'h0, 6);
    rx_frames.delete();
    fork
      ring_send(request, 1'b1);
      begin
        #(delay);
        core_reset_release(3, 2);
      end
    join
    ring_wait_frames(1, 32);
    if (rx_frames.size() != 1) begin
      fail("ring read in the first ring cycle after a core reset did not return");
    end else begin
      reply = rx_frames.pop_front();
      check_reply(request, reply, "STATUS read in the first ring cycle after a core reset", value);
      if (value[31:5] != 0)
        fail($sformatf("STATUS %08h has bits above OUTPUT set", value));
    end
    wait_output(2 * TILE_BEATS, 60000, "tiles after a reset inside both streams");

    // a long reset while idle, with the ring answering from its copies
    settle_status();
    ring_read(ADDR_STATUS, saved[0]);
    foreach (kept[i])
      ring_read(kept[i], saved[i + 1]);
    ring_write(ADDR_SCRATCH, 32'h0c0ffee0);
    wait_clear_of_edges(0.0);
    core_reset_assert();
    ring_cycles(12);
    ring_read(ADDR_STATUS, value);
    if (value !== 32'h1)
      fail($sformatf("STATUS %08h during core reset, expected 00000001 (CORE_RESET alone)", value));
    foreach (kept[i])
      ring_expect(kept[i], saved[i + 1], "register during core reset");
    ring_expect(ADDR_ID, BLOCK_ID, "ID during core reset");
    ring_expect(ADDR_SCRATCH, 32'h0c0ffee0, "SCRATCH during core reset");
    ring_write(ADDR_SCRATCH, 32'h5ca7c4ed);
    ring_expect(ADDR_SCRATCH, 32'h5ca7c4ed, "SCRATCH written during core reset");
    wait_clear_of_edges(0.0);
    core_reset_release(0, 0);
    cycles(CLEAR_CYCLES);
    wait_ready("after a long core reset");
    settle_status();
    ring_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after a core reset");
    ring_expect(ADDR_ERRORS, 32'h0, "ERRORS restart at zero");
    ring_expect(ADDR_DECISIONS, 32'h0, "DECISIONS restart at zero");
    ring_expect(ADDR_DECODE_CYCLES, 32'h0, "DECODE_CYCLES restart at zero");
    ring_expect(ADDR_XFORM_MAX, 32'h0, "XFORM_MAX restarts at zero");
    ring_expect(ADDR_TILES, 32'h0, "TILES restart at zero");
    ring_expect(ADDR_CTRL, 32'h1, "CTRL after a core reset");

    // a tile after it
    play_tiles(5, 1);
    wait_output(TILE_BEATS, 40000, "tile after a long core reset");
    settle_status();
    ring_expect(ADDR_TILES, 32'h00010001, "TILES after one tile");
    if (ready_rises != 4)
      fail($sformatf("s_axis_tready was seen to rise on edge %0d after %0d of 4 core resets", READY_EDGE, ready_rises));
    report_transform();
  endtask

  // RUN: RING RESET
  task automatic test_ring_reset();
    logic [31:0] value;
    logic [31:0] decisions;
    frame_t      request;
    int          polls;
    int          writes_before [NODES];
    realtime     pulse_at;

    watchdog_us = 3000.0;
    load_case("workload");
    require_good_tiles(3);
    power_on();
    wait_ready("ring reset run after power-on");
    src_gap_pct = 20;
    snk_ready_pct = 75;

    // a ring reset restores CTRL, and the core takes it like a write
    ring_write(ADDR_CTRL, 32'h0);
    ring_write(ADDR_SCRATCH, 32'h77777777);
    play_tiles(0, 3);
    cycles(600);
    settle_status();
    ring_expect(ADDR_DECISIONS, 32'h0, "no decisions while ENABLE is clear");
    ring_expect(ADDR_TILES, 32'h0, "no tiles while ENABLE is clear");
    ring_reset(RING_RESET_MIN_NS);
    ring_cycles(RING_IDLE_EDGES + 1);
    ring_expect(ADDR_CTRL, 32'h1, "CTRL after a ring reset");
    ring_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after a ring reset");
    value = 0;
    polls = 0;
    while (value == 0 && polls < 100) begin
      ring_read(ADDR_DECISIONS, value);
      polls++;
    end
    if (value == 0)
      fail("the reset value of ENABLE never reached the core after a ring reset");

    // Ring reset inside a frame. The long frame is already done, so that no
    // node behind may take it, and its last six bytes form a write to this
    // node, which executes only if the node parses before an idle cycle. The
    // six-byte write to the next node must arrive there short.
    for (int byte_index = 0; byte_index < 14; byte_index++) begin
      ring_write(ADDR_SCRATCH, 32'h600d0000 | byte_index);
      for (int i = 0; i < NODES; i++)
        writes_before[i] = model_writes[i];
      if (byte_index < 9)
        request = make_frame(8'h81, 1'b1, ADDR_SCRATCH, 32'h0088bad0, 12);
      else
        request = make_frame(8'h01, 1'b1, ADDR_SCRATCH, 32'hbad0bad0, 6);
      if (byte_index < 9) begin
        request.data[6] = 8'h00;
        request.data[7] = {1'b1, 1'b0, ADDR_SCRATCH};
        request.data[8] = 8'hba;
        request.data[9] = 8'hd0;
        request.data[10] = 8'hba;
        request.data[11] = 8'hd0;
      end
      rx_frames.delete();
      fork
        ring_send(request, 1'b0);
        begin
          repeat ((byte_index < 9 ? byte_index : byte_index - 8) + 1) @(posedge ring_clk);
          #(RING_PERIOD_NS / 4.0);
          ring_rst_n = 1'b0;
          #(RING_RESET_MIN_NS);
          ring_rst_n = 1'b1;
        end
      join
      dut_ctrl = 32'h1;
      dut_scratch = 32'h0;
      ring_cycles(20);
      rx_frames.delete();
      ring_expect(ADDR_SCRATCH, 32'h0, $sformatf("SCRATCH after a ring reset at frame byte %0d", byte_index));
      ring_expect(ADDR_CTRL, 32'h1, $sformatf("CTRL after a ring reset at frame byte %0d", byte_index));
      check_models($sformatf("ring reset at frame byte %0d", byte_index));
      for (int i = 1; i < NODES; i++) begin
        if (model_writes[i] != writes_before[i])
          fail($sformatf("ring reset at frame byte %0d: node %0d executed part of the frame", byte_index, i));
      end
    end

    // frames at the earliest legal edge after a ring reset, and one edge before
    for (int attempt = 0; attempt < 3; attempt++) begin
      bit early;
      early = attempt == 2;
      ring_write(ADDR_SCRATCH, 32'h11111111);
      ring_reset_aligned();
      repeat (RING_IDLE_EDGES - (early ? 1 : 0)) @(posedge ring_clk);
      if (attempt == 0)
        request = make_frame(8'h00, 1'b0, ADDR_ID, 32'h0, 6);
      else
        request = make_frame(8'h00, 1'b1, ADDR_SCRATCH, 32'h0ea51e00 | attempt, 6);
      rx_frames.delete();
      ring_send(request, 1'b1);
      ring_wait_frames(1, 16);
      if (!early) begin
        if (rx_frames.size() != 1)
          fail($sformatf("frame at the earliest legal edge after a ring reset: %0d frames returned", rx_frames.size()));
        else
          check_reply(request, rx_frames.pop_front(), "frame at the earliest legal edge after a ring reset", value);
      end else if (rx_frames.size() != 0) begin
        fail("a frame one edge before the earliest legal edge was forwarded");
      end
      rx_frames.delete();
      ring_expect(ADDR_SCRATCH, dut_scratch, "SCRATCH after a frame near a ring reset");
      ring_expect(ADDR_ID, BLOCK_ID, "ID after a frame near a ring reset");
    end

    // ring reset during a CTRL write, at every clk cycle of its transfer
    for (int offset = 0; offset < 10; offset++) begin
      ring_write(ADDR_CTRL, 32'h1);
      request = make_frame(8'(dut_position), 1'b1, ADDR_CTRL, 32'h0, 6);
      rx_frames.delete();
      ring_send(request, 1'b0);
      pulse_at = $realtime + RING_PERIOD_NS + offset * period_ns + 0.35 * period_ns;
      while (!clear_of_edges(pulse_at) || !clear_of_edges(pulse_at + RING_RESET_MIN_NS))
        pulse_at = pulse_at + 0.5;
      #(pulse_at - $realtime);
      ring_rst_n = 1'b0;
      #(RING_RESET_MIN_NS);
      ring_rst_n = 1'b1;
      dut_ctrl = 32'h1;
      dut_scratch = 32'h0;
      ring_cycles(RING_IDLE_EDGES + 8);
      rx_frames.delete();
      ring_expect(ADDR_CTRL, 32'h1, $sformatf("CTRL after a ring reset %0d cycles into its write", offset));
    end

    // the streams went on through all of it
    wait_output(3 * TILE_BEATS, 90000, "tiles across ring resets");

    // The core sends its status again after a ring reset, within ten ring_clk
    // periods. Byte 1 of the first read is sampled on edge 11.
    settle_status();
    ring_read(ADDR_DECISIONS, decisions);
    ring_reset_aligned();
    ring_cycles(8);
    ring_expect(ADDR_TILES, 32'h00030003, "TILES after a ring reset");
    ring_expect(ADDR_DECISIONS, decisions, "DECISIONS after a ring reset");
    ring_expect(ADDR_ERRORS, 32'h0, "ERRORS after a ring reset");
    ring_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after a ring reset");
    report_transform();
  endtask

  // RUN: MINIMUM RESETS
  // One step of the sweep: a CTRL write of 0, with a reset of kind 0 (core),
  // 1 (ring) or 2 (both) asserted offset clk cycles after the node takes the
  // idle cycle that ends the frame. With parity set another write of 0 goes
  // first, so both request parities of the crossing are covered while the
  // core never sees ENABLE set before the reset. Each step also
  // stretches one ring_clk cycle, which moves the phase between the clocks.
  task automatic reset_sweep_step(input int kind, input bit parity, input real offset);
    frame_t      request;
    logic [31:0] value;
    realtime     idle_edge_at;
    realtime     pulse_at;
    bit          core;
    bit          ring;
    int          polls;
    string       label;

    core = kind != 1;
    ring = kind != 0;
    label = $sformatf("%s reset %0.2f cycles into a CTRL write, parity %0d",
                      kind == 0 ? "core" : (kind == 1 ? "ring" : "core and ring"), offset, parity);

    ring_shift_ns = 3.1;
    ring_cycles(2);
    if (parity)
      ring_write(ADDR_CTRL, 32'h0);
    request = make_frame(8'(dut_position), 1'b1, ADDR_CTRL, 32'h0, WRITE_BYTES);
    rx_frames.delete();

    // The pulse is placed before the frame goes out and runs beside it,
    // because at clk periods above about 13.8 ns the first points of the
    // sweep lie before the last byte has been sent.
    @(posedge ring_clk);
    idle_edge_at = $realtime + (WRITE_BYTES + 1) * RING_PERIOD_NS;
    pulse_at = idle_edge_at + offset * period_ns + 0.1 * period_ns;
    while (!clear_of_edges(pulse_at) || !clear_of_edges(pulse_at + CORE_RESET_MIN_NS)
           || !clear_of_edges(pulse_at + RING_RESET_MIN_NS))
      pulse_at = pulse_at + 0.5;
    fork
      begin
        ring_send(request, 1'b1);
        @(posedge ring_clk);
        if ($realtime < idle_edge_at - 0.01 || $realtime > idle_edge_at + 0.01)
          fail($sformatf("%s: the idle cycle after the frame was taken at %0.3f ns, not at %0.3f ns",
                         label, $realtime, idle_edge_at));
      end
      begin
        #(pulse_at - $realtime);
        if (core)
          core_reset_assert();
        if (ring)
          ring_rst_n = 1'b0;
        fork
          if (core) begin
            #(CORE_RESET_MIN_NS);
            core_reset_release(0, 1);
          end
          if (ring) begin
            #(RING_RESET_MIN_NS);
            ring_rst_n = 1'b1;
          end
        join
      end
    join

    // the write's own frame, whole unless the ring was reset
    ring_cycles(RING_IDLE_EDGES + 8);
    if (ring) begin
      dut_ctrl = 32'h1;
      dut_scratch = 32'h0;
    end else if (rx_frames.size() != 1) begin
      fail($sformatf("%s: %0d frames returned for the write", label, rx_frames.size()));
    end else begin
      check_reply(request, rx_frames.pop_front(), label, value);
    end
    rx_frames.delete();

    // configuration in force against the ring's copy
    if (core)
      cycles(CLEAR_CYCLES);
    wait_ready(label);
    ring_expect(ADDR_CTRL, dut_ctrl, label);
    if (dut_ctrl[0]) begin
      value = 0;
      polls = 0;
      while (value == 0 && polls < 60) begin
        ring_read(ADDR_DECISIONS, value);
        polls++;
      end
      if (value == 0)
        fail($sformatf("%s: CTRL reads 1 but the core decodes nothing", label));
    end else begin
      cycles(400);
      settle_status();
      ring_expect(ADDR_DECISIONS, 32'h0, {label, ": CTRL reads 0 but the core decodes"});
    end
  endtask

  task automatic test_reset_min();
    logic [31:0] value;
    int          expected_rises;

    // The run grows with the clk period
    watchdog_us = 600.0 * period_ns;
    load_case("small");
    require_good_tiles(1);
    power_on();
    wait_ready("reset sweep after power-on");
    play_tiles(0, 1);

    for (int step = SWEEP_FIRST * SWEEP_STEPS; step <= SWEEP_LAST * SWEEP_STEPS; step++) begin
      reset_sweep_step(0, 1'b0, real'(step) / SWEEP_STEPS);
      reset_sweep_step(1, 1'b0, real'(step) / SWEEP_STEPS);
      reset_sweep_step(0, 1'b1, real'(step) / SWEEP_STEPS);
      reset_sweep_step(1, 1'b1, real'(step) / SWEEP_STEPS);
      reset_sweep_step(2, 1'b0, real'(step) / SWEEP_STEPS);
      reset_sweep_step(2, 1'b1, real'(step) / SWEEP_STEPS);
    end
    $display("reset sweep: %0d steps", 6 * (SWEEP_LAST - SWEEP_FIRST) * SWEEP_STEPS + 6);

    // Buffer set B is left holding part of a tile, then two other tiles
    // follow a reset of minimum length. The second one lands in set B.
    load_case("workload");
    require_good_tiles(4);
    ring_write(ADDR_CTRL, 32'h1);
    core_reset(CORE_RESET_MIN_NS, 0, 2);
    wait_output(TILE_BEATS, 40000, "first of two tiles before the reset");
    ring_read(ADDR_STATUS, value);
    if (!value[2])
      fail("the second tile was not decoding when its reset came");
    core_reset(CORE_RESET_MIN_NS, 2, 2);
    wait_output(2 * TILE_BEATS, 60000, "two tiles after a minimum core reset");
    settle_status();
    ring_expect(ADDR_TILES, 32'h00020002, "TILES after two tiles");

    // power-on, the core and the combined resets of the sweep, and the last two
    expected_rises = 1 + 4 * ((SWEEP_LAST - SWEEP_FIRST) * SWEEP_STEPS + 1) + 2;
    if (ready_rises != expected_rises)
      fail($sformatf("s_axis_tready was seen to rise on edge %0d after %0d of %0d core resets",
                     READY_EDGE, ready_rises, expected_rises));
    report_transform();
  endtask

  // WATCHDOG
  initial begin : watchdog
    #2;
    #(watchdog_us * 1000.0);
    $display("watchdog: the run did not end within %0.0f us", watchdog_us);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin : main
    string test;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed)) begin
      source_random = source_random ^ (32'(seed) * 32'h9e3779b9);
      sink_random = sink_random ^ (32'(seed) * 32'h85ebca6b);
    end

    case (test)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "faults":       test_case_plain("faults");
      "hazard":       test_case_plain("hazard");
      "ring":         test_ring();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "reset_min":    test_reset_min();
      default: begin
        #1;
        fail($sformatf("unknown test %s", test));
      end
    endcase
    if (ready_rises == 0)
      fail($sformatf("no rise of s_axis_tready was checked against edge %0d", READY_EDGE));

    $display("run %s: %0d beats checked, %0d words taken, %0d ring frames, %0d ready rises, %0d errors at %0.1f us",
             test, beats_checked, words_taken, frames_exchanged, ready_rises, errors, $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
