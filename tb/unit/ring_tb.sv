// Unit testbench of the register ring: four ring units in a chain, each behind its own reset synchronizers.
`timescale 1ns/1ps

module ring_tb;

  localparam int  NODES          = 4;
  localparam real RING_PERIOD    = 40.0;
  localparam real CORE_RESET_MIN = 200.0;
  localparam real RING_RESET_MIN = 80.0;
  localparam real STEP           = 40.0 / 9.0;   // reset offset step, a ninth of a ring cycle
  localparam int  SETTLE         = 24;           // ring cycles for any crossing to finish

  localparam logic [5:0] A_ID      = 6'h00;
  localparam logic [5:0] A_CTRL    = 6'h01;
  localparam logic [5:0] A_STATUS  = 6'h02;
  localparam logic [5:0] A_ERRORS  = 6'h03;
  localparam logic [5:0] A_DECIS   = 6'h04;
  localparam logic [5:0] A_CYCLES  = 6'h05;
  localparam logic [5:0] A_XFORM   = 6'h06;
  localparam logic [5:0] A_TILES   = 6'h07;
  localparam logic [5:0] A_SCRATCH = 6'h08;

  localparam int QUIET  = 0;
  localparam int RANDOM = 1;
  localparam int EVERY  = 2;

  typedef struct packed {
    logic [4:0]       len;
    logic [15:0][7:0] b;       // b[0] is the first byte
  } frame_t;

  // CLOCKS
  real  clk_period = 13.333;
  real  ring_phase = 7.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = !clk;
    end
  end

  initial begin
    void'($value$plusargs("ring_phase=%f", ring_phase));
    #(ring_phase);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = !ring_clk;
    end
  end

  // CHAIN
  logic [NODES-1:0]       core_rst_in_n;
  logic [NODES-1:0]       ring_rst_in_n;
  logic [NODES-1:0]       core_rst_n;
  logic [NODES-1:0]       ring_rst_n;
  logic [NODES:0]         chain_valid;
  logic [NODES:0][7:0]    chain_data;
  logic [NODES-1:0]       ev_decision;
  logic [NODES-1:0]       ev_err_header;
  logic [NODES-1:0]       ev_err_short;
  logic [NODES-1:0]       ev_err_long;
  logic [NODES-1:0]       ev_tile_decoded;
  logic [NODES-1:0]       ev_tile_output;
  logic [NODES-1:0]       xform_done;
  logic [NODES-1:0][11:0] xform_cycles;
  logic [NODES-1:0][3:0]  flags;           // OUTPUT, TRANSFORMING, DECODING, READY
  logic [NODES-1:0]       cfg_enable;
  logic [NODES-1:0]       cfg_valid;
  logic                   master_valid;
  logic [7:0]             master_data;

  assign chain_valid[0] = master_valid;
  assign chain_data[0]  = master_data;

  for (genvar k = 0; k < NODES; k++) begin : g_node
    reset_sync u_core_reset (
      .clk       (clk),
      .rst_n_in  (core_rst_in_n[k]),
      .test_mode (1'b0),
      .rst_n_out (core_rst_n[k])
    );

    reset_sync u_ring_reset (
      .clk       (ring_clk),
      .rst_n_in  (ring_rst_in_n[k]),
      .test_mode (1'b0),
      .rst_n_out (ring_rst_n[k])
    );

    ring dut (
      .ring_clk        (ring_clk),
      .ring_rst_n      (ring_rst_n[k]),
      .clk             (clk),
      .rst_n           (core_rst_n[k]),
      .ring_in_valid   (chain_valid[k]),
      .ring_in_data    (chain_data[k]),
      .ring_out_valid  (chain_valid[k+1]),
      .ring_out_data   (chain_data[k+1]),
      .ev_decision     (ev_decision[k]),
      .ev_err_header   (ev_err_header[k]),
      .ev_err_short    (ev_err_short[k]),
      .ev_err_long     (ev_err_long[k]),
      .ev_tile_decoded (ev_tile_decoded[k]),
      .ev_tile_output  (ev_tile_output[k]),
      .xform_done      (xform_done[k]),
      .xform_cycles    (xform_cycles[k]),
      .st_ready        (flags[k][0]),
      .st_decoding     (flags[k][1]),
      .st_transforming (flags[k][2]),
      .st_output       (flags[k][3]),
      .cfg_enable      (cfg_enable[k]),
      .cfg_valid       (cfg_valid[k])
    );
  end

  // RESULTS
  int      errors = 0;
  int      checks = 0;
  realtime latency_seen = 0.0;
  realtime latency_bound;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 40) begin
        $display("ERROR %0t: %s", $realtime, what);
      end
    end
  endfunction

  // EVENT SOURCES
  int          ev_mode [NODES];
  int unsigned burst_header [NODES];
  int unsigned burst_short [NODES];
  int unsigned burst_long [NODES];
  int unsigned burst_decoded [NODES];
  int unsigned burst_output [NODES];

  always @(negedge clk) begin
    for (int k = 0; k < NODES; k++) begin
      ev_decision[k]     = 1'b0;
      ev_err_header[k]   = 1'b0;
      ev_err_short[k]    = 1'b0;
      ev_err_long[k]     = 1'b0;
      ev_tile_decoded[k] = 1'b0;
      ev_tile_output[k]  = 1'b0;
      xform_done[k]      = 1'b0;
      xform_cycles[k]    = 12'($urandom_range(0, 4095));
      if (ev_mode[k] == RANDOM) begin
        ev_decision[k]     = ($urandom_range(0, 3) != 0);
        ev_err_header[k]   = ($urandom_range(0, 63) == 0);
        ev_err_short[k]    = ($urandom_range(0, 63) == 0);
        ev_err_long[k]     = ($urandom_range(0, 63) == 0);
        ev_tile_decoded[k] = ($urandom_range(0, 31) == 0);
        ev_tile_output[k]  = ($urandom_range(0, 31) == 0);
        xform_done[k]      = ($urandom_range(0, 31) == 0);
      end else if (ev_mode[k] == EVERY) begin
        ev_decision[k] = 1'b1;
      end
      if (burst_header[k] != 0) begin
        ev_err_header[k] = 1'b1;
        burst_header[k]--;
      end
      if (burst_short[k] != 0) begin
        ev_err_short[k] = 1'b1;
        burst_short[k]--;
      end
      if (burst_long[k] != 0) begin
        ev_err_long[k] = 1'b1;
        burst_long[k]--;
      end
      if (burst_decoded[k] != 0) begin
        ev_tile_decoded[k] = 1'b1;
        burst_decoded[k]--;
      end
      if (burst_output[k] != 0) begin
        ev_tile_output[k] = 1'b1;
        burst_output[k]--;
      end
    end
  end

  // REFERENCE MODEL
  // Counts what the core domain of each unit should have counted, from the
  // same synchronized core reset that the unit sees.
  longint      cycle_count = 0;
  int unsigned m_decisions [NODES];
  bit          m_seen [NODES];
  longint      m_first [NODES];
  int unsigned m_cycles [NODES];
  int unsigned m_xform [NODES];
  int unsigned m_header [NODES];
  int unsigned m_short [NODES];
  int unsigned m_long [NODES];
  int unsigned m_decoded [NODES];
  int unsigned m_output [NODES];
  bit          core_was_reset [NODES];   // core reset seen at the last clk edge

  always @(posedge clk) begin
    cycle_count++;
    for (int k = 0; k < NODES; k++) begin
      core_was_reset[k] = !core_rst_n[k];
      if (!core_rst_n[k]) begin
        m_decisions[k] = 0;
        m_seen[k]      = 1'b0;
        m_first[k]     = 0;
        m_cycles[k]    = 0;
        m_xform[k]     = 0;
        m_header[k]    = 0;
        m_short[k]     = 0;
        m_long[k]      = 0;
        m_decoded[k]   = 0;
        m_output[k]    = 0;
      end else begin
        if (ev_decision[k]) begin
          m_decisions[k]++;
          if (!m_seen[k]) begin
            m_seen[k]  = 1'b1;
            m_first[k] = cycle_count;
          end
          m_cycles[k] = 32'(cycle_count - m_first[k] + 1);
        end
        if (ev_err_header[k] && m_header[k] < 255) begin
          m_header[k]++;
        end
        if (ev_err_short[k] && m_short[k] < 255) begin
          m_short[k]++;
        end
        if (ev_err_long[k] && m_long[k] < 255) begin
          m_long[k]++;
        end
        if (xform_done[k] && xform_cycles[k] > m_xform[k]) begin
          m_xform[k] = xform_cycles[k];
        end
        if (ev_tile_decoded[k]) begin
          m_decoded[k]++;
        end
        if (ev_tile_output[k]) begin
          m_output[k]++;
        end
      end
    end
  end

  // The core takes no configuration while in reset or in the cycle after it.
  always @(negedge clk) begin
    for (int k = 0; k < NODES; k++) begin
      if (core_was_reset[k]) begin
        check(!cfg_valid[k], $sformatf("node %0d: cfg_valid high in or just after core reset", k));
      end
    end
  end

  // The configuration reaches the core within ten ring_clk periods of the
  // later of its two resets rising.
  realtime reset_release [NODES];
  realtime config_seen = 0.0;

  for (genvar k = 0; k < NODES; k++) begin : g_watch
    always @(posedge core_rst_in_n[k] or posedge ring_rst_in_n[k]) begin
      reset_release[k] = $realtime;
    end

    always @(posedge cfg_valid[k]) begin
      config_seen = ($realtime - reset_release[k] > config_seen) ? $realtime - reset_release[k] : config_seen;
      check($realtime - reset_release[k] <= 10.0 * RING_PERIOD,
            $sformatf("node %0d: configuration %0.1f ns after reset", k, $realtime - reset_release[k]));
    end
  end

  // Only a core reset may take the configuration away.
  logic [NODES-1:0] cfg_valid_before = '0;

  always @(posedge clk) begin
    for (int k = 0; k < NODES; k++) begin
      if (cfg_valid_before[k] && !cfg_valid[k] && core_rst_n[k]) begin
        check(1'b0, $sformatf("node %0d: cfg_valid fell without a core reset", k));
      end
    end
    cfg_valid_before = cfg_valid;
  end

  // RING MASTER
  frame_t rx_queue [$];
  frame_t rx_current = '0;

  always @(posedge ring_clk) begin
    if (chain_valid[NODES]) begin
      if (rx_current.len < 16) begin
        rx_current.b[rx_current.len] = chain_data[NODES];
      end
      if (rx_current.len != 5'd31) begin
        rx_current.len = rx_current.len + 5'd1;
      end
    end else if (rx_current.len != 0) begin
      rx_queue.push_back(rx_current);
      rx_current = '0;
    end
  end

  function automatic frame_t make_frame(logic [7:0] first, logic write, logic [5:0] addr, logic [31:0] data, int len);
    frame_t f;
    f      = '0;
    f.len  = 5'(len);
    f.b[0] = first;
    f.b[1] = {write, 1'b0, addr};
    f.b[2] = data[31:24];
    f.b[3] = data[23:16];
    f.b[4] = data[15:8];
    f.b[5] = data[7:0];
    for (int i = 6; i < 16; i++) begin
      f.b[i] = 8'(8'h30 + i);
    end
    for (int i = len; i < 16; i++) begin
      f.b[i] = 8'h00;
    end
    return f;
  endfunction

  // Byte 0 is sampled by node 0 on the first ring_clk edge after the call.
  task automatic send_frame(frame_t f);
    for (int i = 0; i < int'(f.len); i++) begin
      @(negedge ring_clk);
      master_valid = 1'b1;
      master_data  = f.b[i];
    end
    @(negedge ring_clk);
    master_valid = 1'b0;
    master_data  = 8'h00;
  endtask

  task automatic await_frame(output frame_t r, output bit got);
    got = 1'b0;
    r   = '0;
    for (int t = 0; t < 2 * NODES + 24 && !got; t++) begin
      @(posedge ring_clk);
      #1;
      if (rx_queue.size() != 0) begin
        r   = rx_queue.pop_front();
        got = 1'b1;
      end
    end
  endtask

  task automatic transact(frame_t f, output frame_t r, output bit got);
    rx_queue.delete();
    send_frame(f);
    await_frame(r, got);
  endtask

  task automatic read_reg(int k, logic [5:0] addr, output logic [31:0] data);
    frame_t f;
    frame_t r;
    bit     got;
    f = make_frame(8'(k), 1'b0, addr, 32'h5a5a5a5a, 6);
    transact(f, r, got);
    check(got, $sformatf("node %0d read 0x%02h: no frame came back", k, addr));
    check(r.len == 6, $sformatf("node %0d read 0x%02h: %0d bytes came back", k, addr, r.len));
    check(r.b[0] == 8'h80, $sformatf("node %0d read 0x%02h: byte 0 is 0x%02h", k, addr, r.b[0]));
    check(r.b[1] == f.b[1], $sformatf("node %0d read 0x%02h: byte 1 changed", k, addr));
    data = {r.b[2], r.b[3], r.b[4], r.b[5]};
  endtask

  task automatic expect_reg(int k, logic [5:0] addr, logic [31:0] expected);
    logic [31:0] data;
    read_reg(k, addr, data);
    check(data == expected, $sformatf("node %0d reg 0x%02h reads 0x%08h, expected 0x%08h", k, addr, data, expected));
  endtask

  task automatic write_reg(int k, logic [5:0] addr, logic [31:0] data);
    frame_t f;
    frame_t r;
    frame_t e;
    bit     got;
    f      = make_frame(8'(k), 1'b1, addr, data, 6);
    e      = f;
    e.b[0] = 8'h80;
    transact(f, r, got);
    check(got && r == e, $sformatf("node %0d write 0x%02h: frame came back wrong", k, addr));
  endtask

  // EXPECTED REGISTERS
  logic [31:0] exp_scratch [NODES];
  logic        exp_ctrl [NODES];

  function automatic logic [31:0] expected_reg(int k, logic [5:0] addr);
    case (addr)
      A_ID:      return 32'h48444543;
      A_CTRL:    return {31'h0, exp_ctrl[k]};
      A_STATUS:  return {27'h0, flags[k], 1'b0};
      A_ERRORS:  return {8'h0, 8'(m_long[k]), 8'(m_short[k]), 8'(m_header[k])};
      A_DECIS:   return m_decisions[k];
      A_CYCLES:  return m_cycles[k];
      A_XFORM:   return m_xform[k];
      A_TILES:   return {16'(m_output[k]), 16'(m_decoded[k])};
      A_SCRATCH: return exp_scratch[k];
      default:   return 32'h0;
    endcase
  endfunction

  // Every register of node k against the model, with its events stopped.
  task automatic check_node(int k);
    logic [5:0] addrs [12] = '{6'h00, 6'h01, 6'h02, 6'h03, 6'h04, 6'h05, 6'h06, 6'h07, 6'h08, 6'h09, 6'h20, 6'h3f};
    int mode;
    mode = ev_mode[k];
    ev_mode[k] = QUIET;
    repeat (SETTLE) @(posedge ring_clk);
    foreach (addrs[i]) begin
      expect_reg(k, addrs[i], expected_reg(k, addrs[i]));
    end
    check(cfg_valid[k] && cfg_enable[k] == exp_ctrl[k], $sformatf("node %0d: core configuration %0b/%0b, expected 1/%0b", k, cfg_valid[k], cfg_enable[k], exp_ctrl[k]));
    ev_mode[k] = mode;
  endtask

  // The registers that a reset of node k can change.
  task automatic check_after_reset(int k);
    ev_mode[k] = QUIET;
    repeat (SETTLE) @(posedge ring_clk);
    expect_reg(k, A_CTRL, {31'h0, exp_ctrl[k]});
    expect_reg(k, A_STATUS, expected_reg(k, A_STATUS));
    expect_reg(k, A_DECIS, expected_reg(k, A_DECIS));
    expect_reg(k, A_CYCLES, expected_reg(k, A_CYCLES));
    expect_reg(k, A_SCRATCH, exp_scratch[k]);
    check(cfg_valid[k] && cfg_enable[k] == exp_ctrl[k], $sformatf("node %0d: core configuration %0b/%0b, expected 1/%0b", k, cfg_valid[k], cfg_enable[k], exp_ctrl[k]));
  endtask

  // RESETS
  task automatic ring_reset_all(real length);
    ring_rst_in_n = '0;
    #(length);
    ring_rst_in_n = '1;
    for (int k = 0; k < NODES; k++) begin
      exp_ctrl[k]    = 1'b1;
      exp_scratch[k] = 32'h0;
    end
  endtask

  // A core reset changes the status flags, so that a read can tell the last
  // status before the reset from the first one after it.
  task automatic core_reset(int k, real length, output logic [3:0] last_flags);
    last_flags = flags[k];
    core_rst_in_n[k] = 1'b0;
    flags[k] = ~flags[k];
    #(length);
    core_rst_in_n[k] = 1'b1;
  endtask

  task automatic ring_reset(int k, real length);
    ring_rst_in_n[k] = 1'b0;
    #(length);
    ring_rst_in_n[k] = 1'b1;
    exp_ctrl[k]    = 1'b1;
    exp_scratch[k] = 32'h0;
  endtask

  // Brings node k to the same state at the same clock phase every time.
  task automatic normalize(int k);
    logic [3:0] last_flags;
    ev_mode[k] = QUIET;
    @(posedge ring_clk);
    core_reset(k, 400.0, last_flags);
    repeat (SETTLE) @(posedge ring_clk);
    rx_queue.delete();
  endtask

  // A read in the first ring cycle after a core reset ends returns either
  // CORE_RESET alone, with the other flags cleared, or the first status after
  // the reset.
  task automatic first_access_after_core_reset(int k, logic [3:0] last_flags);
    logic [31:0] data;
    read_reg(k, A_STATUS, data);
    check(data == 32'h1 || data == {27'h0, flags[k], 1'b0},
          $sformatf("node %0d STATUS right after core reset is 0x%08h", k, data));
  endtask

  // Called just after a ring reset rises: node 0 samples byte 0 on the ring_clk
  // edge edge_index after the release, and each later node one edge later.
  task automatic send_at_edge(int edge_index, frame_t f);
    repeat (edge_index - 1) @(posedge ring_clk);
    rx_queue.delete();
    send_frame(f);
  endtask

  task automatic read_at_edge(int k, int edge_index, logic [5:0] addr, output frame_t r, output bit got);
    frame_t f;
    f = make_frame(8'(k), 1'b0, addr, 32'h5a5a5a5a, 6);
    send_at_edge(edge_index - k, f);
    await_frame(r, got);
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    logic [31:0] data;
    logic [3:0]  last_flags;
    for (int k = 0; k < NODES; k++) begin
      check_node(k);
    end

    // random traffic on every core
    for (int k = 0; k < NODES; k++) begin
      ev_mode[k] = RANDOM;
    end
    repeat (3000) @(posedge clk);
    for (int k = 0; k < NODES; k++) begin
      check_node(k);
    end

    // reads under traffic lag the model by no more than the refresh latency
    for (int i = 0; i < 20; i++) begin
      int unsigned low;
      int unsigned high;
      low = m_decisions[1];
      read_reg(1, A_DECIS, data);
      high = m_decisions[1];
      check(data <= high && data >= 32'(low - 64), $sformatf("DECISIONS under traffic 0x%08h outside %0d..%0d", data, low, high));
    end
    for (int k = 0; k < NODES; k++) begin
      ev_mode[k] = QUIET;
    end

    // saturation and wrap, from a core reset
    for (int k = 0; k < NODES; k++) begin
      core_reset(k, CORE_RESET_MIN, last_flags);
    end
    repeat (SETTLE) @(posedge ring_clk);
    burst_header[0]  = 300;
    burst_short[1]   = 256;
    burst_long[2]    = 700;
    burst_decoded[3] = 65541;
    burst_output[3]  = 65539;
    wait (burst_decoded[3] == 0 && burst_output[3] == 0);
    for (int k = 0; k < NODES; k++) begin
      check_node(k);
    end
    expect_reg(0, A_ERRORS, 32'h000000ff);
    expect_reg(1, A_ERRORS, 32'h0000ff00);
    expect_reg(2, A_ERRORS, 32'h00ff0000);
    expect_reg(3, A_TILES, 32'h00030005);

    // CTRL and SCRATCH, and writes that must do nothing
    for (int k = 0; k < NODES; k++) begin
      write_reg(k, A_SCRATCH, 32'hc0de0000 + k);
      exp_scratch[k] = 32'hc0de0000 + k;
      write_reg(k, A_CTRL, 32'hfffffffe);
      exp_ctrl[k] = 1'b0;
      write_reg(k, A_ID, 32'h0);
      write_reg(k, A_STATUS, 32'hffffffff);
      write_reg(k, A_DECIS, 32'h12345678);
      write_reg(k, 6'h09, 32'hffffffff);
      write_reg(k, 6'h3f, 32'hffffffff);
    end
    for (int k = 0; k < NODES; k++) begin
      check_node(k);
    end
    for (int k = 0; k < NODES; k++) begin
      write_reg(k, A_CTRL, 32'h00000001);
      exp_ctrl[k] = 1'b1;
      check_node(k);
    end

    // DECODE_CYCLES counts from the first decision to the latest, both
    // included: decisions 41 cycles apart give 42
    core_reset(2, CORE_RESET_MIN, last_flags);
    repeat (SETTLE) @(posedge ring_clk);
    @(negedge clk);
    ev_mode[2] = EVERY;
    @(negedge clk);
    ev_mode[2] = QUIET;
    repeat (SETTLE) @(posedge ring_clk);
    expect_reg(2, A_DECIS, 32'd1);
    expect_reg(2, A_CYCLES, 32'd1);
    @(negedge clk);
    ev_mode[2] = EVERY;
    @(negedge clk);
    ev_mode[2] = QUIET;
    repeat (40) @(negedge clk);
    ev_mode[2] = EVERY;
    @(negedge clk);
    ev_mode[2] = QUIET;
    repeat (SETTLE) @(posedge ring_clk);
    expect_reg(2, A_DECIS, 32'd3);
    expect_reg(2, A_CYCLES, m_cycles[2]);
    check(m_cycles[2] > 42, "model DECODE_CYCLES too small");
    core_reset(2, CORE_RESET_MIN, last_flags);
    repeat (SETTLE) @(posedge ring_clk);
    @(negedge clk);
    ev_mode[2] = EVERY;
    @(negedge clk);
    ev_mode[2] = QUIET;
    repeat (40) @(negedge clk);
    ev_mode[2] = EVERY;
    @(negedge clk);
    ev_mode[2] = QUIET;
    repeat (SETTLE) @(posedge ring_clk);
    expect_reg(2, A_DECIS, 32'd2);
    expect_reg(2, A_CYCLES, 32'd42);
    check_node(2);

    // refresh latency: a single decision must be seen by every read whose
    // byte 1 reaches the node more than nine clk and eight ring_clk periods
    // after the edge that samples the decision
    latency_bound = 9.0 * clk_period + 8.0 * RING_PERIOD;
    for (int delay = 0; delay < 90; delay++) begin
      realtime event_time;
      realtime byte1_time;
      logic [31:0] old_value;
      logic [31:0] data;
      old_value = m_decisions[1];
      @(negedge clk);
      ev_mode[1] = EVERY;
      @(posedge clk);
      event_time = $realtime;
      @(negedge clk);
      ev_mode[1] = QUIET;
      #(STEP * delay);
      fork
        read_reg(1, A_DECIS, data);
        begin
          // byte 1 reaches node 1 on the third ring_clk edge after the call
          repeat (3) @(posedge ring_clk);
          byte1_time = $realtime;
        end
      join
      if (data == old_value) begin
        latency_seen = (byte1_time - event_time > latency_seen) ? byte1_time - event_time : latency_seen;
        check(byte1_time - event_time <= latency_bound, $sformatf("decision %0.1f ns old not seen by a read", byte1_time - event_time));
      end else begin
        check(data == old_value + 1, "latency read returned a wrong count");
      end
      repeat (SETTLE) @(posedge ring_clk);
    end
    $display("FIGURE refresh_latency_ns %0.1f (bound %0.1f)", latency_seen, latency_bound);
  endtask

  // TEST: FRAMES
  task automatic test_frames();
    frame_t f;
    frame_t r;
    frame_t e;
    bit     got;

    for (int k = 0; k < NODES; k++) begin
      write_reg(k, A_SCRATCH, 32'h11111111 * (k + 1));
      exp_scratch[k] = 32'h11111111 * (k + 1);
    end

    // HOP 0 to 3 reach nodes 0 to 3
    for (int k = 0; k < NODES; k++) begin
      expect_reg(k, A_SCRATCH, exp_scratch[k]);
    end

    // HOP beyond the chain comes back counted down with DONE clear
    for (int hop = NODES; hop < 128; hop += 41) begin
      f = make_frame(8'(hop), 1'b1, A_SCRATCH, 32'hdeadbeef, 6);
      e = f;
      e.b[0] = 8'(hop - NODES);
      transact(f, r, got);
      check(got && r == e, $sformatf("HOP %0d: returned 0x%02h", hop, r.b[0]));
      f = make_frame(8'(hop), 1'b0, A_SCRATCH, 32'h01020304, 6);
      e = f;
      e.b[0] = 8'(hop - NODES);
      transact(f, r, got);
      check(got && r == e, $sformatf("HOP %0d read: data was replaced", hop));
    end

    // DONE already set passes every node unchanged
    f = make_frame(8'h80, 1'b1, A_SCRATCH, 32'hdeadbeef, 6);
    transact(f, r, got);
    check(got && r == f, "DONE frame changed");
    f = make_frame(8'h82, 1'b1, A_SCRATCH, 32'hdeadbeef, 6);
    transact(f, r, got);
    check(got && r == f, "DONE frame with HOP 2 changed");

    // short and long writes are forwarded and never executed
    for (int len = 1; len <= 12; len++) begin
      if (len != 6) begin
        f = make_frame(8'h02, 1'b1, A_SCRATCH, 32'hbad00000 + len, len);
        e = f;
        e.b[0] = 8'h80;
        transact(f, r, got);
        check(got && r == e, $sformatf("write of %0d bytes came back wrong", len));
      end
    end
    for (int k = 0; k < NODES; k++) begin
      expect_reg(k, A_SCRATCH, exp_scratch[k]);
    end

    // short and long reads replace the data bytes that are there
    for (int len = 1; len <= 12; len++) begin
      f = make_frame(8'h03, 1'b0, A_SCRATCH, 32'h01020304, len);
      e = f;
      e.b[0] = 8'h80;
      for (int i = 2; i < 6 && i < len; i++) begin
        e.b[i] = exp_scratch[3][8 * (5 - i) +: 8];
      end
      transact(f, r, got);
      check(got && r == e, $sformatf("read of %0d bytes came back wrong", len));
    end

    // two short frames with one idle cycle between them never write
    rx_queue.delete();
    f = make_frame(8'h01, 1'b1, A_SCRATCH, 32'hbad1bad1, 3);
    send_frame(f);
    f.b[0] = 8'hbe;
    send_frame(f);
    repeat (20) @(posedge ring_clk);
    check(rx_queue.size() == 2, $sformatf("split frame came back as %0d frames", rx_queue.size()));
    expect_reg(1, A_SCRATCH, exp_scratch[1]);

    // back to back: a write, one idle cycle, then a read of the same register
    rx_queue.delete();
    f = make_frame(8'h02, 1'b1, A_SCRATCH, 32'h600dcafe, 6);
    send_frame(f);
    exp_scratch[2] = 32'h600dcafe;
    f = make_frame(8'h02, 1'b0, A_SCRATCH, 32'h0, 6);
    send_frame(f);
    repeat (20) @(posedge ring_clk);
    check(rx_queue.size() == 2, "back-to-back frames lost");
    if (rx_queue.size() == 2) begin
      r = rx_queue[1];
      check({r.b[2], r.b[3], r.b[4], r.b[5]} == 32'h600dcafe, "read right after a write missed it");
    end

    // write to CTRL reaches the core of the node addressed only
    write_reg(1, A_CTRL, 32'h0);
    exp_ctrl[1] = 1'b0;
    repeat (SETTLE) @(posedge ring_clk);
    check(cfg_enable == 4'b1101 && cfg_valid == 4'b1111, $sformatf("cfg_enable %b after CTRL write to node 1", cfg_enable));
    write_reg(1, A_CTRL, 32'h1);
    exp_ctrl[1] = 1'b1;
    for (int k = 0; k < NODES; k++) begin
      check_node(k);
    end
  endtask

  // TEST: RING RESET AND FRAME EDGES
  // The earliest legal frame has byte 0 on the fourth ring_clk edge after
  // ring_rst_n rises, with ring_in_valid low on the third.
  task automatic test_edges();
    frame_t f;
    frame_t r;
    bit     got;

    for (int k = 0; k < NODES; k++) begin
      write_reg(k, A_SCRATCH, 32'h22222222 * (k + 1));
      exp_scratch[k] = 32'h22222222 * (k + 1);
    end

    // whole-chain reset: a frame at edge 4 is taken, at edge 3 it is lost
    for (int target = 0; target < NODES; target++) begin
      @(posedge ring_clk);
      #5;
      ring_reset_all(RING_RESET_MIN);
      read_at_edge(target, 4 + target, A_CTRL, r, got);
      check(got && r.len == 6 && r.b[0] == 8'h80 && {r.b[2], r.b[3], r.b[4], r.b[5]} == 32'h1,
            $sformatf("earliest legal frame to node %0d after ring reset failed", target));

      @(posedge ring_clk);
      #5;
      ring_reset_all(RING_RESET_MIN);
      f = make_frame(8'(target), 1'b1, A_SCRATCH, 32'hbadbad00 + target, 6);
      send_at_edge(3, f);
      repeat (2 * NODES + 20) @(posedge ring_clk);
      check(rx_queue.size() == 0, "frame one cycle before the earliest came back");
      write_reg(target, A_SCRATCH, 32'h33333333 * (target + 1));
      exp_scratch[target] = 32'h33333333 * (target + 1);
      for (int k = 0; k < NODES; k++) begin
        expect_reg(k, A_SCRATCH, exp_scratch[k]);
        expect_reg(k, A_CTRL, 32'h1);
      end
    end

    // single-node reset, first access on that node's earliest edge
    for (int k = 1; k < NODES; k++) begin
      @(posedge ring_clk);
      #3;
      ring_reset(k, RING_RESET_MIN);
      read_at_edge(k, 4, A_SCRATCH, r, got);
      check(got && r.len == 6 && r.b[0] == 8'h80 && {r.b[2], r.b[3], r.b[4], r.b[5]} == 32'h0,
            $sformatf("earliest read of node %0d after its reset failed", k));
    end

    // ring reset of node 1 in mid-frame: the frame is cut and its tail is not
    // taken as a new frame, wherever node 1 wakes up in it
    for (int shift = -2; shift <= 2; shift++) begin
      for (int k = 0; k < NODES; k++) begin
        write_reg(k, A_SCRATCH, 32'h44444444 * (k + 1));
        exp_scratch[k] = 32'h44444444 * (k + 1);
      end
      // With byte 0 on master edge 1, node 1 is reset just after edge 3 and
      // released just after edge 5. Its first edge out of reset is edge 8,
      // where it finds master byte 6, so a node that did not wait for an idle
      // cycle would take the write pattern placed there as a frame for node 2.
      f = '0;
      f.b[0] = 8'h03;
      f.b[1] = {1'b1, 1'b0, A_SCRATCH};
      for (int i = 2; i < 16; i++) begin
        f.b[i] = 8'h01;
      end
      f.b[6 + shift]     = 8'h01;
      f.b[6 + shift + 1] = {1'b1, 1'b0, A_SCRATCH};
      for (int i = 2; i < 6; i++) begin
        f.b[6 + shift + i] = 8'(8'hd0 + i);
      end
      f.len = 5'(6 + shift + 6);
      rx_queue.delete();
      fork
        send_frame(f);
        begin
          repeat (3) @(posedge ring_clk);
          #5;
          ring_reset(1, RING_RESET_MIN);
        end
      join
      repeat (2 * NODES + 24) @(posedge ring_clk);
      check(rx_queue.size() == 1, $sformatf("mid-frame reset: %0d frames came back", rx_queue.size()));
      if (rx_queue.size() != 0) begin
        r = rx_queue[0];
        check(r.len == 1 && r.b[0] == 8'h80, $sformatf("mid-frame reset: cut frame of %0d bytes, byte 0 0x%02h", r.len, r.b[0]));
      end
      for (int k = 0; k < NODES; k++) begin
        expect_reg(k, A_SCRATCH, exp_scratch[k]);
      end
    end

    // core reset alone, and a ring access in its first cycle
    for (int k = 0; k < NODES; k++) begin
      logic [3:0] last_flags;
      ev_mode[k] = RANDOM;
      repeat (50) @(posedge ring_clk);
      @(negedge clk);
      core_reset(k, CORE_RESET_MIN, last_flags);
      first_access_after_core_reset(k, last_flags);
      check_node(k);
    end
  endtask

  // TEST: RESETS IN EACH CYCLE OF A TRANSFER
  // A core reset is followed by a read in its first ring cycle. A ring reset
  // is followed by a read at the earliest legal edge, which after both resets
  // together still finds the core in reset and no status copied yet.
  task automatic reset_and_access(int k, int which_reset);
    logic [3:0] last_flags;
    frame_t     r;
    bit         got;
    if (which_reset == 0) begin
      core_reset(k, CORE_RESET_MIN, last_flags);
      first_access_after_core_reset(k, last_flags);
    end else if (which_reset == 1) begin
      ring_reset(k, RING_RESET_MIN);
      read_at_edge(k, 4, A_CTRL, r, got);
      check(got && r.len == 6 && r.b[0] == 8'h80 && {r.b[2], r.b[3], r.b[4], r.b[5]} == 32'h1,
            $sformatf("node %0d: earliest CTRL read after ring reset failed", k));
    end else begin
      fork
        core_reset(k, CORE_RESET_MIN, last_flags);
        begin
          ring_reset(k, RING_RESET_MIN);
          read_at_edge(k, 4, A_STATUS, r, got);
          check(got && r.len == 6 && r.b[0] == 8'h80 && {r.b[2], r.b[3], r.b[4], r.b[5]} == 32'h1,
                $sformatf("node %0d: earliest STATUS read after both resets is 0x%02h%02h%02h%02h", k, r.b[2], r.b[3], r.b[4], r.b[5]));
        end
      join
    end
  endtask

  task automatic sweep_config(int k, int which_reset);
    int failures_before;
    for (int parity = 0; parity < 2; parity++) begin
      for (int offset = 0; offset < 64; offset++) begin
        logic value;
        frame_t f;
        failures_before = errors;
        normalize(k);
        value = offset[0] ^ parity[0];
        // after normalize the configuration request is high; one more write
        // makes the swept transfer a rising one
        if (parity == 1) begin
          write_reg(k, A_CTRL, {31'h0, !value});
          exp_ctrl[k] = !value;
          repeat (SETTLE) @(posedge ring_clk);
        end
        ev_mode[k] = RANDOM;
        f = make_frame(8'(k), 1'b1, A_CTRL, {31'h0, value}, 6);
        rx_queue.delete();
        send_frame(f);
        exp_ctrl[k] = value;
        // node k takes the write on edge k + 2 after this; start one cycle
        // last_flags it
        repeat (k + 1) @(posedge ring_clk);
        #(STEP * offset + 0.5);
        reset_and_access(k, which_reset);
        check_after_reset(k);
        if (errors != failures_before) begin
          $display("  config sweep node %0d reset %0d parity %0d offset %0d", k, which_reset, parity, offset);
        end
      end
    end
  endtask

  task automatic sweep_status(int k, int which_reset);
    int failures_before;
    for (int offset = 0; offset < 120; offset++) begin
      failures_before = errors;
      normalize(k);
      ev_mode[k] = EVERY;
      repeat (8) @(posedge ring_clk);
      #(STEP * offset + 0.5);
      reset_and_access(k, which_reset);
      check_after_reset(k);
      if (errors != failures_before) begin
        $display("  status sweep node %0d reset %0d offset %0d", k, which_reset, offset);
      end
    end
  endtask

  task automatic test_sweep(int which_reset);
    for (int k = 0; k < NODES; k++) begin
      write_reg(k, A_SCRATCH, 32'h55555555 * (k + 1));
      exp_scratch[k] = 32'h55555555 * (k + 1);
      ev_mode[k] = RANDOM;
    end
    sweep_config(2, which_reset);
    sweep_status(2, which_reset);
    for (int k = 0; k < NODES; k++) begin
      check_node(k);
    end
  endtask

  // WATCHDOG
  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // MAIN
  initial begin
    string test_name;
    logic  [3:0] last_flags;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "registers";
    end
    master_valid  = 1'b0;
    master_data   = 8'h00;
    core_rst_in_n = '0;
    ring_rst_in_n = '0;
    for (int k = 0; k < NODES; k++) begin
      ev_mode[k]       = QUIET;
      burst_header[k]  = 0;
      burst_short[k]   = 0;
      burst_long[k]    = 0;
      burst_decoded[k] = 0;
      burst_output[k]  = 0;
      flags[k]         = 4'(4'h3 + k * 5);
      exp_ctrl[k]      = 1'b1;
      exp_scratch[k]   = 32'h0;
    end
    #(CORE_RESET_MIN + 1.0);
    core_rst_in_n = '1;
    ring_rst_in_n = '1;
    repeat (SETTLE) @(posedge ring_clk);
    // the power-up read must find every node out of reset
    for (int k = 0; k < NODES; k++) begin
      check(cfg_valid[k] && cfg_enable[k], $sformatf("node %0d: no configuration after power-up", k));
    end

    case (test_name)
      "registers":   test_registers();
      "frames":      test_frames();
      "edges":       test_edges();
      "core_reset":  test_sweep(0);
      "ring_reset":  test_sweep(1);
      "both_resets": test_sweep(2);
      default: begin
        check(1'b0, {"unknown test ", test_name});
      end
    endcase

    $display("FIGURE config_after_reset_ns %0.1f", config_seen);
    $display("test %s: %0d checks, %0d errors", test_name, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
