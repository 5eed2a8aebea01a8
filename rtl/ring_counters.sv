// Core status counters read through the register ring.
module ring_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ev_decision,
  input  logic         ev_err_header,
  input  logic         ev_err_short,
  input  logic         ev_err_long,
  input  logic         ev_tile_decoded,
  input  logic         ev_tile_output,
  input  logic         xform_done,
  input  logic [11:0]  xform_cycles,
  input  logic         st_ready,
  input  logic         st_decoding,
  input  logic         st_transforming,
  input  logic         st_output,
  output logic [135:0] snapshot
);

  logic        decision;        // events, registered at the inputs
  logic        err_header;
  logic        err_short;
  logic        err_long;
  logic        tile_decoded;
  logic        tile_output;
  logic        xform_end;
  logic [11:0] xform_time;
  logic [3:0]  flags_in;
  logic [3:0]  flags;           // OUTPUT, TRANSFORMING, DECODING, READY
  logic [7:0]  header_errors;
  logic [7:0]  short_tiles;
  logic [7:0]  long_tiles;
  logic [31:0] decisions;
  logic        decoding_seen;   // a decision has come since reset
  logic [31:0] span;            // DECODE_CYCLES that a decision in this cycle gives
  logic [31:0] decode_cycles;
  logic [11:0] xform_max;
  logic [15:0] tiles_decoded;
  logic [15:0] tiles_output;

  // INPUT REGISTERS
  // The events come from across the core, so they get a cycle of their own.
  // The flags take two registers to stay in step with the counters.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision     <= 1'b0;
      err_header   <= 1'b0;
      err_short    <= 1'b0;
      err_long     <= 1'b0;
      tile_decoded <= 1'b0;
      tile_output  <= 1'b0;
      xform_end    <= 1'b0;
      xform_time   <= 12'h000;
      flags_in     <= 4'h0;
      flags        <= 4'h0;
    end else begin
      decision     <= ev_decision;
      err_header   <= ev_err_header;
      err_short    <= ev_err_short;
      err_long     <= ev_err_long;
      tile_decoded <= ev_tile_decoded;
      tile_output  <= ev_tile_output;
      xform_end    <= xform_done;
      xform_time   <= xform_cycles;
      flags_in     <= {st_output, st_transforming, st_decoding, st_ready};
      flags        <= flags_in;
    end
  end

  // ERRORS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_errors <= 8'h00;
      short_tiles   <= 8'h00;
      long_tiles    <= 8'h00;
    end else begin
      if (err_header && (header_errors != 8'hff)) begin
        header_errors <= header_errors + 8'h01;
      end
      if (err_short && (short_tiles != 8'hff)) begin
        short_tiles <= short_tiles + 8'h01;
      end
      if (err_long && (long_tiles != 8'hff)) begin
        long_tiles <= long_tiles + 8'h01;
      end
    end
  end

  // DECISIONS AND DECODE CYCLES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decisions     <= 32'h0;
      decoding_seen <= 1'b0;
      span          <= 32'h0;
      decode_cycles <= 32'h0;
    end else begin
      if (decision) begin
        decisions <= decisions + 32'h1;
      end
      if (!decoding_seen) begin
        if (decision) begin
          decoding_seen <= 1'b1;
          span          <= 32'h2;
          decode_cycles <= 32'h1;
        end
      end else begin
        span <= span + 32'h1;
        if (decision) begin
          decode_cycles <= span;
        end
      end
    end
  end

  // TRANSFORM TIME AND TILES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xform_max     <= 12'h000;
      tiles_decoded <= 16'h0000;
      tiles_output  <= 16'h0000;
    end else begin
      if (xform_end && (xform_time > xform_max)) begin
        xform_max <= xform_time;
      end
      if (tile_decoded) begin
        tiles_decoded <= tiles_decoded + 16'h0001;
      end
      if (tile_output) begin
        tiles_output <= tiles_output + 16'h0001;
      end
    end
  end

  assign snapshot = {flags, long_tiles, short_tiles, header_errors, decisions, decode_cycles, xform_max, tiles_output, tiles_decoded};

endmodule
