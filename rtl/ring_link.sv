// Ring side of the clock crossings: configuration out to the core, status in from it.
module ring_link (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  output logic         ring_up,          // to the core domain
  input  logic         core_up,          // from the core domain
  input  logic         ctrl_enable,
  input  logic         ctrl_written,
  output logic         cfg_hold,         // to the core domain, held while cfg_req is pending
  output logic         cfg_req,          // to the core domain
  input  logic         cfg_ack,          // from the core domain
  input  logic         status_req,       // from the core domain
  input  logic [135:0] status_hold,      // from the core domain, held while status_req is pending
  output logic         status_ack,       // to the core domain
  output logic         status_current,
  output logic [135:0] status_copy
);

  logic core_up_sync;
  logic cfg_ack_sync;
  logic status_req_sync;
  logic cfg_dirty;      // CTRL has not reached the core yet
  logic cfg_loaded;     // cfg_hold is loaded, cfg_req toggles next
  logic cfg_load;
  logic status_take;

  // OUT-OF-RESET LEVELS
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_up <= 1'b0;
    end else begin
      ring_up <= 1'b1;
    end
  end

  sync_2ff u_core_up_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_up),
    .q     (core_up_sync)
  );

  // CONFIGURATION SOURCE
  sync_2ff u_cfg_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  assign cfg_load = core_up_sync && cfg_dirty && !cfg_loaded && (cfg_req == cfg_ack_sync);

  // While the core is in reset the request is parked at 0 and the
  // configuration is marked for sending again, so it follows every core reset.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      cfg_req    <= 1'b0;
      cfg_dirty  <= 1'b1;
      cfg_loaded <= 1'b0;
    end else begin
      if (!core_up_sync) begin
        cfg_req    <= 1'b0;
        cfg_dirty  <= 1'b1;
        cfg_loaded <= 1'b0;
      end else if (cfg_loaded) begin
        cfg_req    <= !cfg_req;
        cfg_loaded <= 1'b0;
      end else if (cfg_load) begin
        cfg_dirty  <= 1'b0;
        cfg_loaded <= 1'b1;
      end
      if (ctrl_written) begin
        cfg_dirty <= 1'b1;
      end
    end
  end

  // Crossing data is not reset, so a ring reset never changes it while the
  // core samples it.
  always_ff @(posedge ring_clk) begin
    if (cfg_load) begin
      cfg_hold <= ctrl_enable;
    end
  end

  // STATUS DESTINATION
  sync_2ff u_status_req_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_req),
    .q     (status_req_sync)
  );

  assign status_take = core_up_sync && (status_req_sync != status_ack);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ack     <= 1'b0;
      status_current <= 1'b0;
    end else begin
      if (!core_up_sync) begin
        status_ack     <= 1'b0;
        status_current <= 1'b0;
      end else if (status_take) begin
        status_ack     <= status_req_sync;
        status_current <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_copy <= '0;
    end else if (status_take) begin
      status_copy <= status_hold;
    end
  end

  // CROSSING CHECKS
  // The held word must not move in the two ring_clk cycles before it is taken.
  property status_held;
    @(posedge ring_clk) disable iff (!ring_rst_n)
      status_take |-> (status_hold == $past(status_hold, 1)) && (status_hold == $past(status_hold, 2));
  endproperty

  assert property (status_held);

endmodule
