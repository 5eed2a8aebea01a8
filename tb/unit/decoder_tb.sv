// Unit testbench for the stream input and the decoder group against the model's bank words.
`timescale 1ns / 1ps

module decoder_tb;

  localparam int MAX_WORDS = 8192;
  localparam int MAX_TILES = 16;

  // SETTINGS
  string   case_name;
  string   case_dir;
  string   dump_dir;
  real     period_ns;
  int      stall_pct;
  int      backend_cycles;
  int      trace_on;
  int      seed;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "small";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("dump=%s", dump_dir)) dump_dir = "build/model";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 13.333;
    if (!$value$plusargs("stall=%d", stall_pct)) stall_pct = 0;
    if (!$value$plusargs("backend=%d", backend_cycles)) backend_cycles = 0;
    if (!$value$plusargs("trace=%d", trace_on)) trace_on = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
  end

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Outputs are sampled only after the first edge out of reset, since the
  // flops start from random values.
  logic sampling = 1'b0;

  always_ff @(posedge clk) begin
    sampling <= rst_n;
  end

  // DEVICE UNDER TEST
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic        core_ready;
  logic        tile_valid;
  logic [3:0]  tile_top;
  logic [3:0]  tile_stop;
  logic        tile_take;
  logic        tile_end;
  logic [15:0] win_bits;
  logic        win_valid;
  logic [3:0]  win_take;
  logic        err_header;
  logic        err_short;
  logic        err_long;

  logic        cfg_enable;
  logic        set_free;
  logic        dec_start;
  logic        dec_done;
  logic [3:0]  dec_stop;
  logic        cmd_valid;
  logic [5:0]  cmd_x;
  logic [5:0]  cmd_y;
  logic [3:0]  cmd_plane;
  logic        cmd_sign;
  logic        ev_decision;
  logic        st_decoding;

  logic        arith_init;
  logic        dec_valid;
  logic [3:0][4:0] next_options;
  logic [1:0]  next_choice0;
  logic [1:0]  next_choice1;
  logic        dec_fire;
  logic        dec_bit;
  logic        current_sel;
  logic        list_read_en;
  logic [8:0]  list_read_addr;
  logic [31:0] list_read_data;
  logic        list_write_en;
  logic [8:0]  list_write_addr;
  logic [31:0] list_write_data;
  logic        scan_en = 1'b0;

  stream_in u_stream_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .core_ready    (core_ready),
    .tile_valid    (tile_valid),
    .tile_top      (tile_top),
    .tile_stop     (tile_stop),
    .tile_take     (tile_take),
    .tile_end      (tile_end),
    .win_bits      (win_bits),
    .win_valid     (win_valid),
    .win_take      (win_take),
    .err_header    (err_header),
    .err_short     (err_short),
    .err_long      (err_long)
  );

  arith u_arith (
    .clk           (clk),
    .scan_en       (scan_en),
    .tile_init     (arith_init),
    .win_bits      (win_bits),
    .win_valid     (win_valid),
    .win_take      (win_take),
    .dec_valid     (dec_valid),
    .next_options  (next_options),
    .next_choice0  (next_choice0),
    .next_choice1  (next_choice1),
    .dec_fire      (dec_fire),
    .dec_bit       (dec_bit)
  );

  setpart u_setpart (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tile_valid      (tile_valid),
    .tile_top        (tile_top),
    .tile_stop       (tile_stop),
    .tile_take       (tile_take),
    .tile_end        (tile_end),
    .win_valid       (win_valid),
    .cfg_enable      (cfg_enable),
    .set_free        (set_free),
    .dec_start       (dec_start),
    .dec_done        (dec_done),
    .dec_stop        (dec_stop),
    .st_decoding     (st_decoding),
    .arith_init      (arith_init),
    .dec_valid       (dec_valid),
    .next_options    (next_options),
    .next_choice0    (next_choice0),
    .next_choice1    (next_choice1),
    .dec_fire        (dec_fire),
    .dec_bit         (dec_bit),
    .current_sel     (current_sel),
    .list_read_en    (list_read_en),
    .list_read_addr  (list_read_addr),
    .list_read_data  (list_read_data),
    .list_write_en   (list_write_en),
    .list_write_addr (list_write_addr),
    .list_write_data (list_write_data),
    .cmd_valid       (cmd_valid),
    .cmd_x           (cmd_x),
    .cmd_y           (cmd_y),
    .cmd_plane       (cmd_plane),
    .cmd_sign        (cmd_sign),
    .ev_decision     (ev_decision)
  );

  lists u_lists (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .current_sel (current_sel),
    .read_en     (list_read_en),
    .read_addr   (list_read_addr),
    .read_data   (list_read_data),
    .write_en    (list_write_en),
    .write_addr  (list_write_addr),
    .write_data  (list_write_data)
  );

  // CASE FILES
  logic [35:0] words [MAX_WORDS];
  logic [31:0] info [8];
  logic [31:0] expected [2048];
  int          word_count;

  initial begin
    $readmemh({case_dir, "/", case_name, ".in.hex"}, words);
    $readmemh({case_dir, "/", case_name, ".info.hex"}, info);
    word_count = int'(info[0]);
  end

  // STREAM SOURCE
  int  next_word = 0;
  logic offer;

  always_ff @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      next_word <= next_word + 1;
    end
  end

  always_ff @(posedge clk) begin
    offer <= ($urandom_range(99) >= stall_pct);
  end

  assign s_axis_tvalid = rst_n && offer && (next_word < word_count);
  assign s_axis_tdata  = words[next_word][31:0];
  assign s_axis_tlast  = words[next_word][32];

  // BUFFER SETS
  // Two sets; one is released backend_cycles after its tile's decode ends.
  int free_sets = 2;
  int release_at [$];
  int cycle = 0;

  always_ff @(posedge clk) begin
    int change;
    change = 0;
    cycle <= cycle + 1;
    if (sampling && dec_done) release_at.push_back(cycle + backend_cycles);
    if (release_at.size() > 0 && release_at[0] <= cycle) begin
      change++;
      void'(release_at.pop_front());
    end
    if (sampling && dec_start) change--;
    free_sets <= free_sets + change;
  end

  assign set_free = rst_n && (free_sets > 0) && !dec_start;

  // COEFFICIENTS
  logic [15:0] coef [4096];
  int          tile_number = 0;
  int          tile_errors = 0;
  int          failed_tiles = 0;
  int          decisions = 0;
  int          tile_decisions = 0;
  longint      first_cycle = -1;
  longint      last_cycle = 0;
  int          headers = 0;
  int          shorts = 0;
  int          longs = 0;
  logic        finished = 1'b0;

  function automatic int index_of(input logic [5:0] x, input logic [5:0] y);
    return 64 * int'(y) + int'(x);
  endfunction

  task automatic check_tile();
    string path;
    int    mismatches;
    path = $sformatf("%s/%s/tile%0d.banks.hex", dump_dir, case_name, tile_number);
    for (int i = 0; i < 2048; i++) expected[i] = 32'hxxxxxxxx;
    $readmemh(path, expected);
    mismatches = 0;
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x++) begin
        int          q;
        int          address;
        logic [15:0] want;
        q       = 2 * (y / 32) + (x / 32);
        address = 16 * (y % 32) + (x % 32) / 2;
        want    = (x % 2 == 1) ? expected[512 * q + address][31:16] : expected[512 * q + address][15:0];
        if (want !== coef[64 * y + x]) begin
          if (mismatches < 5) begin
            $display("  tile %0d (%0d, %0d): got %04h, want %04h", tile_number, x, y, coef[64 * y + x], want);
          end
          mismatches++;
        end
      end
    end
    $display("tile %0d: %0d decisions, %0d coefficient mismatches, stop %0d", tile_number, tile_decisions,
             mismatches, dec_stop);
    if (mismatches != 0) failed_tiles++;
  endtask

  always_ff @(posedge clk) begin
    if (!sampling) begin
    end else if (dec_start) begin
      for (int i = 0; i < 4096; i++) coef[i] <= 16'd0;
      tile_decisions <= 0;
    end else begin
      if (cmd_valid) begin
        if (cmd_sign) coef[index_of(cmd_x, cmd_y)][15] <= 1'b1;
        else coef[index_of(cmd_x, cmd_y)][cmd_plane] <= 1'b1;
      end
      if (ev_decision) begin
        tile_decisions <= tile_decisions + 1;
      end
    end
    if (sampling && ev_decision) begin
      decisions <= decisions + 1;
      if (first_cycle < 0) first_cycle <= cycle;
      last_cycle <= cycle;
    end
    if (sampling && err_header) headers <= headers + 1;
    if (sampling && err_short) shorts <= shorts + 1;
    if (sampling && err_long) longs <= longs + 1;
    if (sampling && dec_done) begin
      check_tile();
      tile_number <= tile_number + 1;
    end
  end

  // DECISION TRACE
  int    trace_file = 0;
  int    trace_index;
  int    trace_context;
  int    trace_kind;
  int    trace_q;
  int    trace_bin;
  int    trace_range;
  int    trace_offset;
  int    trace_x;
  int    trace_y;
  int    trace_plane;
  int    trace_errors = 0;
  string trace_header;

  always_ff @(posedge clk) begin
    if (trace_on != 0 && dec_start) begin
      if (trace_file != 0) $fclose(trace_file);
      trace_file = $fopen($sformatf("%s/%s/tile%0d.trace.txt", dump_dir, case_name, tile_number), "r");
      void'($fgets(trace_header, trace_file));
    end
    if (trace_on != 0 && dec_fire && trace_file != 0 && trace_errors < 5) begin
      void'($fscanf(trace_file, "%d %d %d %d %d %d %d %d %d %d\n", trace_index, trace_context, trace_kind,
                    trace_q, trace_bin, trace_range, trace_offset, trace_x, trace_y, trace_plane));
      if (int'(u_arith.context_q) != trace_context || int'(dec_bit) != trace_bin
          || int'(u_arith.range_q) != trace_range || int'(u_arith.offset_q) != trace_offset) begin
        $display("  trace %0d: context %0d bin %0d range %0d offset %0d, want %0d %0d %0d %0d at (%0d, %0d) plane %0d",
                 trace_index, u_arith.context_q, dec_bit, u_arith.range_q, u_arith.offset_q,
                 trace_context, trace_bin, trace_range, trace_offset, trace_x, trace_y, trace_plane);
        trace_errors++;
      end
    end
  end

  // REGISTERED STEP CHECK
  int step_errors = 0;

  always_ff @(posedge clk) begin
    if (trace_on != 0 && u_setpart.valid_q && u_setpart.set_pass_q && step_errors < 5) begin
      if (u_setpart.step_found_q !== u_setpart.step_found
          || (u_setpart.step_found && u_setpart.step_kind_q !== u_setpart.kind_of(u_setpart.step_level))) begin
        $display("  step mismatch at cycle %0d: registered %0d/%0d, computed %0d/%0d", cycle,
                 u_setpart.step_found_q, u_setpart.step_kind_q, u_setpart.step_found, u_setpart.step_level);
        step_errors++;
      end
    end
  end

  // RUN
  initial begin
    cfg_enable = 1'b1;
    core_ready = 1'b0;
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    core_ready = 1'b1;
  end

  int idle_cycles = 0;

  always_ff @(posedge clk) begin
    if (st_decoding || (next_word < word_count)) idle_cycles <= 0;
    else idle_cycles <= idle_cycles + 1;
  end

  always_ff @(posedge clk) begin
    if (!finished && idle_cycles == 200) begin
      finished <= 1'b1;
      report();
      $finish;
    end
    if (cycle > 400000) begin
      $display("decoder %s: FAIL watchdog at cycle %0d", case_name, cycle);
      $finish;
    end
  end

  task automatic report();
    real rate;
    int  fails;
    rate  = (last_cycle > first_cycle) ? 100.0 * decisions / real'(last_cycle - first_cycle + 1) : 0.0;
    fails = failed_tiles + trace_errors + step_errors;
    if (tile_number != int'(info[7])) fails++;
    if (decisions != int'(info[2])) fails++;
    if (headers != int'(info[4]) || shorts != int'(info[5]) || longs != int'(info[6])) fails++;
    $display("decoder %s: tiles %0d/%0d decisions %0d/%0d errors %0d/%0d/%0d want %0d/%0d/%0d",
             case_name, tile_number, info[7], decisions, info[2], headers, shorts, longs,
             info[4], info[5], info[6]);
    $display("decoder %s: cycles %0d rate %0.2f decisions per 100 cycles", case_name,
             last_cycle - first_cycle + 1, rate);
    $display("decoder %s: %s", case_name, (fails == 0) ? "PASS" : "FAIL");
  endtask

endmodule
