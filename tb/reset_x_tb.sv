`timescale 1ns/1ps

module reset_x_tb;

  localparam real RING_PERIOD_NS    = 40.0;
  localparam real RING_OFFSET_NS    = 7.37;
  localparam real RESET_START_NS    = 118.0;
  localparam real CORE_RESET_MIN_NS = 200.0;
  localparam real RING_RESET_MIN_NS = 80.0;
  localparam int  RUN_CYCLES        = 4000;
  localparam int  FRAME_CYCLE       = 1500;     // clk cycle after the release at which the read goes out
  localparam int  FRAME_BYTES       = 6;
  localparam int  REPORT_LIMIT      = 5;
  localparam logic [5:0]  ADDR_STATUS = 6'h02;
  localparam logic [31:0] STATUS_IDLE = 32'h00000002;

  // PORTS
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;

  hawaiite_dec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (32'h0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b1),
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

  // CLOCKS
  real clk_period_ns = 13.333;          // +period_ns=<ns> for another grade

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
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

  // RESETS
  // Both resets fall together and each rises after its minimum low time.
  // rst_n rises 4.7 ns after a clk edge, ring_rst_n 10.6 ns after a ring_clk edge.
  logic core_released = 1'b0;
  logic ring_released = 1'b0;
  logic unknown_start;

  initial begin : resets
    #(RESET_START_NS);
    unknown_start = $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, ring_out_valid});
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RING_RESET_MIN_NS);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
    #(CORE_RESET_MIN_NS - RING_RESET_MIN_NS);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  // UNKNOWN OUTPUTS
  int core_samples;
  int ring_samples;
  int unknown_core;
  int unknown_ring;
  int ready_edge;
  int core_edges;

  always @(posedge clk) begin
    if (core_released) begin
      core_edges++;
    end
  end

  always @(negedge clk) begin
    if (core_released) begin
      core_samples++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast}) ||
          (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))) begin
        unknown_core++;
        if (unknown_core <= REPORT_LIMIT) begin
          $error("core outputs unknown after edge %0d: tready %b tvalid %b tlast %b tdata %h",
                 core_edges, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdata);
        end
      end
      if (ready_edge == 0 && s_axis_tready === 1'b1) begin
        ready_edge = core_edges;
      end
    end
  end

  // RING READ
  // One read of STATUS at the block, which is the only node: the frame comes
  // back with DONE set and the register in bytes 2 to 5.
  logic [7:0]  sent[FRAME_BYTES];
  logic [7:0]  returned[$];
  logic [31:0] status;

  always @(negedge ring_clk) begin
    if (ring_released) begin
      ring_samples++;
      if (ring_out_valid === 1'b1) begin
        returned.push_back(ring_out_data);
      end
      if ($isunknown({ring_out_valid, ring_out_data})) begin
        unknown_ring++;
        if (unknown_ring <= REPORT_LIMIT) begin
          $error("ring outputs unknown at %0t: valid %b data %h", $time, ring_out_valid, ring_out_data);
        end
      end
    end
  end

  initial begin : ring_read
    sent = '{8'h00, {2'b00, ADDR_STATUS}, 8'h00, 8'h00, 8'h00, 8'h00};
    wait (core_released);
    repeat (FRAME_CYCLE) @(posedge clk);
    @(negedge ring_clk);
    for (int index = 0; index < FRAME_BYTES; index++) begin
      ring_in_valid = 1'b1;
      ring_in_data = sent[index];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  end

  // END
  initial begin : finish
    int failed;

    wait (core_released);
    repeat (RUN_CYCLES) @(negedge clk);

    // Known outputs before the reset mean that the simulator did not start
    // the design from an unknown state, and the run proves nothing.
    failed = unknown_core + unknown_ring;
    if (unknown_start !== 1'b1) begin
      $error("every control output was known before the reset");
      failed++;
    end
    status = returned.size() == FRAME_BYTES ? {returned[2], returned[3], returned[4], returned[5]} : 'x;
    if (returned.size() != FRAME_BYTES || returned[0] !== 8'h80 || returned[1] !== sent[1]) begin
      $error("the read returned %0d bytes, %p", returned.size(), returned);
      failed++;
    end else if (status !== STATUS_IDLE) begin
      $error("STATUS read %h, expected %h", status, STATUS_IDLE);
      failed++;
    end

    $display("core: clk period %.3f ns, %0d cycles checked, %0d with an unknown output, s_axis_tready high after edge %0d",
             clk_period_ns, core_samples, unknown_core, ready_edge);
    $display("ring: %0d cycles checked, %0d with an unknown output, STATUS read %h", ring_samples,
             unknown_ring, status);
    if (failed != 0) begin
      $display("XSIM FAIL");
    end else begin
      $display("XSIM PASS");
    end
    $finish;
  end

endmodule
