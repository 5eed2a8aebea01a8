// Core side of the clock crossings: configuration in from the ring, status out to it.
module ring_core_link (
  input  logic         clk,
  input  logic         rst_n,
  output logic         core_up,          // to the ring domain
  input  logic         ring_up,          // from the ring domain
  input  logic         cfg_hold,         // from the ring domain, held while cfg_req is pending
  input  logic         cfg_req,          // from the ring domain
  output logic         cfg_ack,          // to the ring domain
  output logic         cfg_enable,
  output logic         cfg_valid,
  input  logic [135:0] snapshot,
  output logic         status_req,       // to the ring domain
  output logic [135:0] status_hold,      // to the ring domain
  input  logic         status_ack        // from the ring domain
);

  logic ring_up_sync;
  logic cfg_req_sync;
  logic status_ack_sync;
  logic cfg_take;
  logic status_loaded;  // status_hold is loaded, status_req toggles next
  logic status_load;

  // OUT-OF-RESET LEVELS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  sync_2ff u_ring_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_up),
    .q     (ring_up_sync)
  );

  // CONFIGURATION DESTINATION
  sync_2ff u_cfg_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  assign cfg_take = ring_up_sync && (cfg_req_sync != cfg_ack);

  // cfg_enable keeps its value through a ring reset. The ring sends its reset
  // value afterwards like any other write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack    <= 1'b0;
      cfg_enable <= 1'b1;
      cfg_valid  <= 1'b0;
    end else begin
      if (!ring_up_sync) begin
        cfg_ack <= 1'b0;
      end else if (cfg_take) begin
        cfg_ack    <= cfg_req_sync;
        cfg_enable <= cfg_hold;
        cfg_valid  <= 1'b1;
      end
    end
  end

  // STATUS SOURCE
  sync_2ff u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  assign status_load = ring_up_sync && !status_loaded && (status_req == status_ack_sync);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_req    <= 1'b0;
      status_loaded <= 1'b0;
    end else begin
      if (!ring_up_sync) begin
        status_req    <= 1'b0;
        status_loaded <= 1'b0;
      end else if (status_loaded) begin
        status_req    <= !status_req;
        status_loaded <= 1'b0;
      end else if (status_load) begin
        status_loaded <= 1'b1;
      end
    end
  end

  // The holding register has no reset, so a core reset cannot change a word
  // that the ring is still sampling.
  always_ff @(posedge clk) begin
    if (status_load) begin
      status_hold <= snapshot;
    end
  end

  // CROSSING CHECKS
  // The held bit must not move in the three clk cycles before it is taken.
  property cfg_held;
    @(posedge clk) disable iff (!rst_n)
      cfg_take |-> (cfg_hold == $past(cfg_hold, 1)) && (cfg_hold == $past(cfg_hold, 2)) && (cfg_hold == $past(cfg_hold, 3));
  endproperty

  assert property (cfg_held);

endmodule
