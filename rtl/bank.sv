// Coefficient bank of one quadrant: buffers A and B, read-modify-write with bypass.
module bank #(
  parameter logic [1:0] QUADRANT = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // COEFFICIENT COMMANDS
  input  logic        cmd_valid,
  input  logic [5:0]  cmd_x,
  input  logic [5:0]  cmd_y,
  input  logic [3:0]  cmd_plane,
  input  logic        cmd_sign,
  input  logic        dec_set,        // buffer set of the tile being decoded

  // CLEAR AFTER RESET
  input  logic        clear_en,
  input  logic [8:0]  clear_addr,

  // TRANSFORM ACCESS
  input  logic        xfm_set,
  input  logic        xfm_rd_en,
  input  logic [8:0]  xfm_rd_addr,
  input  logic        xfm_wr_en,
  input  logic [8:0]  xfm_wr_addr,
  input  logic [31:0] xfm_wr_data,
  output logic [31:0] xfm_rd_data,

  // PIXEL ACCESS
  input  logic        pix_set,
  input  logic        pix_rd_en,
  input  logic [8:0]  pix_rd_addr,
  output logic [31:0] pix_rd_data
);

  // COMMAND DECODE
  logic       command_hit;
  logic [8:0] command_addr;
  logic [4:0] command_bit;

  assign command_hit  = cmd_valid & ({cmd_y[5], cmd_x[5]} == QUADRANT);
  assign command_addr = {cmd_y[4:0], cmd_x[4:1]};
  assign command_bit  = {cmd_x[0], cmd_sign ? 4'd15 : cmd_plane};

  // READ-MODIFY-WRITE PIPELINE
  // Stage 1 holds the read in the port registers, stage 3 sees the read data
  // and computes the word, stage 4 holds the write in the port registers and
  // stages 5 and 6 remember the words written on the two edges before.
  logic [5:1]       rmw_valid;
  logic [5:1]       rmw_set;
  logic [5:1][8:0]  rmw_addr;
  logic [3:1][4:0]  rmw_bit;
  logic [6:5][31:0] rmw_data;
  logic [6:4]       rmw_match;      // stage 3 word is the one in stage 4, 5 or 6

  // PORT REGISTERS AT THE MACROS
  logic [1:0]       port1_en;
  logic [1:0]       port1_pixel;    // the read belongs to the pixel reader
  logic [1:0][8:0]  port1_addr;
  logic [1:0]       port0_en;
  logic [1:0][8:0]  port0_addr;
  logic [1:0][31:0] port0_data;
  logic [1:0][31:0] port1_q;

  // Merged word of the command in stage 3
  logic [31:0] stage3_read;
  logic [31:0] stage4_data;
  logic [31:0] stage3_bit;
  logic [31:0] merged;

  assign stage3_read = port1_q[rmw_set[3]];
  assign stage4_data = port0_data[rmw_set[4]];

  always_comb begin
    stage3_bit = 32'd0;
    stage3_bit[rmw_bit[3]] = 1'b1;
  end

  // A read that met a stage 6 write on the same edge returned no data, and
  // the stage 6 word replaces it.
  always_comb begin
    merged = stage3_bit;
    if (!rmw_match[6]) begin
      merged = merged | stage3_read;
    end
    if (rmw_match[4]) begin
      merged = merged | stage4_data;
    end
    if (rmw_match[5]) begin
      merged = merged | rmw_data[5];
    end
    if (rmw_match[6]) begin
      merged = merged | rmw_data[6];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_valid <= '0;
      rmw_match <= '0;
    end else begin
      rmw_valid    <= {rmw_valid[4:1], command_hit};
      rmw_match[4] <= rmw_valid[3] & (rmw_set[3] == rmw_set[2]) & (rmw_addr[3] == rmw_addr[2]);
      rmw_match[5] <= rmw_valid[4] & (rmw_set[4] == rmw_set[2]) & (rmw_addr[4] == rmw_addr[2]);
      rmw_match[6] <= rmw_valid[5] & (rmw_set[5] == rmw_set[2]) & (rmw_addr[5] == rmw_addr[2]);
    end
  end

  always_ff @(posedge clk) begin
    rmw_set     <= {rmw_set[4:1], dec_set};
    rmw_addr    <= {rmw_addr[4:1], command_addr};
    rmw_bit     <= {rmw_bit[2:1], command_bit};
    rmw_data[5] <= stage4_data;
    rmw_data[6] <= rmw_data[5];
  end

  // PORT SELECTION
  // The buffer-set states give every buffer a single owner at a time, so the
  // requests below never meet on one buffer.
  logic [1:0]       next_port1_en;
  logic [1:0]       next_port1_pixel;
  logic [1:0][8:0]  next_port1_addr;
  logic [1:0]       next_port0_en;
  logic [1:0][8:0]  next_port0_addr;
  logic [1:0][31:0] next_port0_data;
  logic [1:0]       decode_read;
  logic [1:0]       transform_read;
  logic [1:0]       pixel_read;
  logic [1:0]       decode_write;
  logic [1:0]       transform_write;
  logic [1:0]       pixel_clear;

  assign decode_read     = {command_hit & dec_set, command_hit & ~dec_set};
  assign transform_read  = {xfm_rd_en & xfm_set, xfm_rd_en & ~xfm_set};
  assign pixel_read      = {pix_rd_en & pix_set, pix_rd_en & ~pix_set};
  assign decode_write    = {rmw_valid[3] & rmw_set[3], rmw_valid[3] & ~rmw_set[3]};
  assign transform_write = {xfm_wr_en & xfm_set, xfm_wr_en & ~xfm_set};
  assign pixel_clear     = port1_en & port1_pixel;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      next_port1_en[k]    = decode_read[k] | transform_read[k] | pixel_read[k];
      next_port1_pixel[k] = pixel_read[k];
      if (decode_read[k]) begin
        next_port1_addr[k] = command_addr;
      end else if (transform_read[k]) begin
        next_port1_addr[k] = xfm_rd_addr;
      end else begin
        next_port1_addr[k] = pix_rd_addr;
      end

      // Each word read by the pixel reader is cleared on the next edge
      next_port0_en[k] = decode_write[k] | transform_write[k] | pixel_clear[k] | clear_en;
      if (decode_write[k]) begin
        next_port0_addr[k] = rmw_addr[3];
        next_port0_data[k] = merged;
      end else if (transform_write[k]) begin
        next_port0_addr[k] = xfm_wr_addr;
        next_port0_data[k] = xfm_wr_data;
      end else if (pixel_clear[k]) begin
        next_port0_addr[k] = port1_addr[k];
        next_port0_data[k] = 32'd0;
      end else begin
        next_port0_addr[k] = clear_addr;
        next_port0_data[k] = 32'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port1_en    <= '0;
      port1_pixel <= '0;
      port0_en    <= '0;
    end else begin
      port1_en    <= next_port1_en;
      port1_pixel <= next_port1_pixel;
      port0_en    <= next_port0_en;
    end
  end

  always_ff @(posedge clk) begin
    port1_addr <= next_port1_addr;
    port0_addr <= next_port0_addr;
    port0_data <= next_port0_data;
  end

  // BUFFERS
  sram_512x32 #(.READ0(1'b0)) u_sram_a (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en0     (port0_en[0]),
    .we0     (port0_en[0]),
    .addr0   (port0_addr[0]),
    .din0    (port0_data[0]),
    .q0      (),
    .en1     (port1_en[0]),
    .addr1   (port1_addr[0]),
    .q1      (port1_q[0])
  );

  sram_512x32 #(.READ0(1'b0)) u_sram_b (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en0     (port0_en[1]),
    .we0     (port0_en[1]),
    .addr0   (port0_addr[1]),
    .din0    (port0_data[1]),
    .q0      (),
    .en1     (port1_en[1]),
    .addr1   (port1_addr[1]),
    .q1      (port1_q[1])
  );

  // READ DATA
  // Set of each read, carried to the cycle its data leaves the read register
  logic [3:1] xfm_set_delay;
  logic [3:1] pix_set_delay;

  always_ff @(posedge clk) begin
    xfm_set_delay <= {xfm_set_delay[2:1], xfm_set};
    pix_set_delay <= {pix_set_delay[2:1], pix_set};
  end

  assign xfm_rd_data = port1_q[xfm_set_delay[3]];
  assign pix_rd_data = port1_q[pix_set_delay[3]];

endmodule
