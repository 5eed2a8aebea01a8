// Register ring node: forwards every frame byte through one register and executes the frames addressed to it.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic [5:0]  read_addr,
  input  logic [31:0] read_data,
  output logic        write_valid,
  output logic [5:0]  write_addr,
  output logic [31:0] write_data
);

  logic        armed;          // an idle cycle has been seen since reset
  logic        in_frame;
  logic [2:0]  count;          // bytes of the frame so far, 7 for seven or more
  logic        taken;          // this node executes the frame
  logic        frame_write;
  logic [31:0] read_value;     // shifted out over bytes 2 to 5
  logic [31:0] data_bytes;     // last four bytes received

  logic        take;
  logic        replace;
  logic        frame_end;
  logic [7:0]  first_byte;
  logic [7:0]  next_byte;

  // BYTE 0
  // DONE set passes unchanged, HOP 0 is taken here, any other HOP counts down.
  assign take = !in_data[7] && (in_data[6:0] == 7'd0);

  always_comb begin
    if (in_data[7]) begin
      first_byte = in_data;
    end else if (take) begin
      first_byte = 8'h80;
    end else begin
      first_byte = {1'b0, in_data[6:0] - 7'd1};
    end
  end

  // FORWARDED BYTE
  assign replace = taken && !frame_write && (count >= 3'd2) && (count <= 3'd5);

  always_comb begin
    if (!in_frame) begin
      next_byte = first_byte;
    end else if (replace) begin
      next_byte = read_value[31:24];
    end else begin
      next_byte = in_data;
    end
  end

  // The register file is read straight from the address byte at the pin, so
  // the whole word is taken on the edge that samples byte 1.
  assign read_addr = in_data[5:0];

  assign frame_end = in_frame && taken && frame_write && (count == 3'd6);

  // ARMING AND STROBES
  // Only these flops clear at once when the reset is asserted. The frame
  // state and the forwarded byte keep going until the next edge, so a reset
  // close to an edge can drop a byte's valid but never change its bits.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      armed       <= 1'b0;
      write_valid <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      out_valid   <= in_valid && armed;
      write_valid <= !in_valid && armed && frame_end;
      if (!in_valid) begin
        armed <= 1'b1;
      end
    end
  end

  // FRAME STATE
  // The idle cycle that arms the node also clears the frame, so these
  // flops need no reset.
  always_ff @(posedge ring_clk) begin
    out_data <= 8'h00;
    if (!in_valid) begin
      in_frame <= 1'b0;
    end else if (armed) begin
      out_data <= next_byte;
      if (!in_frame) begin
        in_frame <= 1'b1;
        count    <= 3'd1;
        taken    <= take;
      end else begin
        if (count != 3'd7) begin
          count <= count + 3'd1;
        end
        if (count == 3'd1) begin
          frame_write <= in_data[7];
        end
      end
    end
  end

  // FRAME DATA
  always_ff @(posedge ring_clk) begin
    if (in_valid && armed && in_frame) begin
      data_bytes <= {data_bytes[23:0], in_data};
      if (count == 3'd1) begin
        write_addr <= in_data[5:0];
        read_value <= read_data;
      end else begin
        read_value <= {read_value[23:0], 8'h00};
      end
    end
  end

  assign write_data = data_bytes;

endmodule
