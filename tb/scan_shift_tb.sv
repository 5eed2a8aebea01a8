`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS         = 8;
  localparam int  RING_CHAIN     = 7;
  localparam int  EXTRA_BITS     = 64;      // pattern bits shifted beyond two chain lengths
  localparam int  REPORT_LIMIT   = 5;
  localparam real CLK_PERIOD_NS  = 40.0;
  localparam real RING_PERIOD_NS = 48.0;
  // The ring clock starts 8 ns late, so its rising edges stay at least 4 ns
  // from those of clk. A chain that crosses the clocks then loses the pattern.
  localparam real RING_OFFSET_NS = 8.0;
  localparam real WATCHDOG_NS    = 400000.0;

  // PORTS
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  hawaiite_dec dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .s_axis_tdata   (32'h0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  initial begin : core_clock
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin : ring_clock
    #(RING_OFFSET_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // SHIFT
  int lengths[CHAINS];
  int compared[CHAINS];
  int mismatches[CHAINS];

  // A chain of length L shows after edge n the bit that scan_in held before
  // edge n - L + 1. Bits go in and come out at the falling edges.
  task automatic shift_chain(input int index);
    logic [31:0] lfsr;
    logic        pattern[$];
    logic        expected;
    int          inverted;

    if (!$value$plusargs($sformatf("length%0d=%%d", index), lengths[index]) ||
        !$value$plusargs($sformatf("inverted%0d=%%d", index), inverted) || lengths[index] < 1) begin
      $error("chain %0d: no length or inversion given", index);
      lengths[index] = 0;
      return;
    end

    lfsr = 32'hC0DE_0001 + 32'(index) * 32'h9E37_79B9;
    pattern.push_back(lfsr[0]);
    scan_in[index] = lfsr[0];
    for (int shift = 1; shift <= 2 * lengths[index] + EXTRA_BITS; shift++) begin
      if (index == RING_CHAIN) begin
        @(negedge ring_clk);
      end else begin
        @(negedge clk);
      end

      if (shift >= lengths[index]) begin
        expected = pattern[shift - lengths[index]] ^ inverted[0];
        compared[index]++;
        if (scan_out[index] !== expected) begin
          mismatches[index]++;
          if (mismatches[index] <= REPORT_LIMIT) begin
            $error("chain %0d: after edge %0d scan_out is %b, expected %b (t=%0t)",
                   index, shift, scan_out[index], expected, $time);
          end
        end
      end

      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      pattern.push_back(lfsr[0]);
      scan_in[index] = lfsr[0];
    end
  endtask

  initial begin : shift
    int failed;

    for (int index = 0; index < CHAINS; index++) begin
      fork
        automatic int chain = index;
        shift_chain(chain);
      join_none
    end
    wait fork;

    failed = 0;
    for (int index = 0; index < CHAINS; index++) begin
      $display("chain %0d on %s: %0d flops, %0d bits compared, %0d mismatches", index,
               index == RING_CHAIN ? "ring_clk" : "clk", lengths[index], compared[index], mismatches[index]);
      if (lengths[index] == 0 || mismatches[index] != 0 || compared[index] != lengths[index] + EXTRA_BITS + 1) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("%0d chains failed", failed);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    $error("watchdog: the shift did not end by %0t", $time);
    $display("SCAN FAIL");
    $finish;
  end

endmodule
