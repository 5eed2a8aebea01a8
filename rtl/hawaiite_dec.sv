// Set-partitioned image decoder for one downlink channel.
module hawaiite_dec (
  input  logic        clk,
  input  logic        rst_n,

  // COMPRESSED STREAM
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // PIXEL STREAM
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // REGISTER RING
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic ring_domain_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_domain_rst_n)
  );

  // Chains are stitched after placement
  assign scan_out = 8'h00;

  // INTERCONNECT
  logic        cfg_enable;
  logic        cfg_valid;
  logic        clear_done;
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

  logic        set_free;
  logic        dec_set;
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

  logic             clear_en;
  logic [8:0]       clear_addr;
  logic             xfm_set;
  logic [3:0]       xfm_rd_en;
  logic [3:0][8:0]  xfm_rd_addr;
  logic [3:0]       xfm_wr_en;
  logic [3:0][8:0]  xfm_wr_addr;
  logic [3:0][31:0] xfm_wr_data;
  logic [3:0][31:0] xfm_rd_data;

  logic             lane_column;
  logic [3:0]       lane_stop;
  logic [1:0]       lane_in_valid;
  logic [1:0]       lane_in_high;
  logic [1:0]       lane_in_first;
  logic [1:0]       lane_in_last;
  logic [1:0]       lane_in_raw;
  logic [1:0][31:0] lane_in_word;
  logic [1:0]       lane_out_valid;
  logic [1:0][31:0] lane_out_word;

  logic             out_start;
  logic             out_set;
  logic             out_read_done;
  logic             pix_set;
  logic [3:0]       pix_rd_en;
  logic [8:0]       pix_rd_addr;
  logic [3:0][31:0] pix_rd_data;

  logic        xform_done;
  logic [11:0] xform_cycles;
  logic        st_transforming;
  logic        st_output;
  logic        ev_tile_output;

  assign core_ready = clear_done & cfg_valid;

  // DECODER
  stream_in u_stream_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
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
    .rst_n           (core_rst_n),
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
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .current_sel (current_sel),
    .read_en     (list_read_en),
    .read_addr   (list_read_addr),
    .read_data   (list_read_data),
    .write_en    (list_write_en),
    .write_addr  (list_write_addr),
    .write_data  (list_write_data)
  );

  // COEFFICIENT BANKS
  bank #(.QUADRANT(2'd0)) u_bank0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cmd_valid   (cmd_valid),
    .cmd_x       (cmd_x),
    .cmd_y       (cmd_y),
    .cmd_plane   (cmd_plane),
    .cmd_sign    (cmd_sign),
    .dec_set     (dec_set),
    .clear_en    (clear_en),
    .clear_addr  (clear_addr),
    .xfm_set     (xfm_set),
    .xfm_rd_en   (xfm_rd_en[0]),
    .xfm_rd_addr (xfm_rd_addr[0]),
    .xfm_wr_en   (xfm_wr_en[0]),
    .xfm_wr_addr (xfm_wr_addr[0]),
    .xfm_wr_data (xfm_wr_data[0]),
    .xfm_rd_data (xfm_rd_data[0]),
    .pix_set     (pix_set),
    .pix_rd_en   (pix_rd_en[0]),
    .pix_rd_addr (pix_rd_addr),
    .pix_rd_data (pix_rd_data[0])
  );

  bank #(.QUADRANT(2'd1)) u_bank1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cmd_valid   (cmd_valid),
    .cmd_x       (cmd_x),
    .cmd_y       (cmd_y),
    .cmd_plane   (cmd_plane),
    .cmd_sign    (cmd_sign),
    .dec_set     (dec_set),
    .clear_en    (clear_en),
    .clear_addr  (clear_addr),
    .xfm_set     (xfm_set),
    .xfm_rd_en   (xfm_rd_en[1]),
    .xfm_rd_addr (xfm_rd_addr[1]),
    .xfm_wr_en   (xfm_wr_en[1]),
    .xfm_wr_addr (xfm_wr_addr[1]),
    .xfm_wr_data (xfm_wr_data[1]),
    .xfm_rd_data (xfm_rd_data[1]),
    .pix_set     (pix_set),
    .pix_rd_en   (pix_rd_en[1]),
    .pix_rd_addr (pix_rd_addr),
    .pix_rd_data (pix_rd_data[1])
  );

  bank #(.QUADRANT(2'd2)) u_bank2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cmd_valid   (cmd_valid),
    .cmd_x       (cmd_x),
    .cmd_y       (cmd_y),
    .cmd_plane   (cmd_plane),
    .cmd_sign    (cmd_sign),
    .dec_set     (dec_set),
    .clear_en    (clear_en),
    .clear_addr  (clear_addr),
    .xfm_set     (xfm_set),
    .xfm_rd_en   (xfm_rd_en[2]),
    .xfm_rd_addr (xfm_rd_addr[2]),
    .xfm_wr_en   (xfm_wr_en[2]),
    .xfm_wr_addr (xfm_wr_addr[2]),
    .xfm_wr_data (xfm_wr_data[2]),
    .xfm_rd_data (xfm_rd_data[2]),
    .pix_set     (pix_set),
    .pix_rd_en   (pix_rd_en[2]),
    .pix_rd_addr (pix_rd_addr),
    .pix_rd_data (pix_rd_data[2])
  );

  bank #(.QUADRANT(2'd3)) u_bank3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cmd_valid   (cmd_valid),
    .cmd_x       (cmd_x),
    .cmd_y       (cmd_y),
    .cmd_plane   (cmd_plane),
    .cmd_sign    (cmd_sign),
    .dec_set     (dec_set),
    .clear_en    (clear_en),
    .clear_addr  (clear_addr),
    .xfm_set     (xfm_set),
    .xfm_rd_en   (xfm_rd_en[3]),
    .xfm_rd_addr (xfm_rd_addr[3]),
    .xfm_wr_en   (xfm_wr_en[3]),
    .xfm_wr_addr (xfm_wr_addr[3]),
    .xfm_wr_data (xfm_wr_data[3]),
    .xfm_rd_data (xfm_rd_data[3]),
    .pix_set     (pix_set),
    .pix_rd_en   (pix_rd_en[3]),
    .pix_rd_addr (pix_rd_addr),
    .pix_rd_data (pix_rd_data[3])
  );

  // INVERSE TRANSFORM
  lift_ctrl u_lift_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .dec_start       (dec_start),
    .dec_done        (dec_done),
    .dec_stop        (dec_stop),
    .set_free        (set_free),
    .dec_set         (dec_set),
    .clear_done      (clear_done),
    .clear_en        (clear_en),
    .clear_addr      (clear_addr),
    .xfm_set         (xfm_set),
    .xfm_rd_en       (xfm_rd_en),
    .xfm_rd_addr     (xfm_rd_addr),
    .xfm_wr_en       (xfm_wr_en),
    .xfm_wr_addr     (xfm_wr_addr),
    .xfm_wr_data     (xfm_wr_data),
    .xfm_rd_data     (xfm_rd_data),
    .lane_column     (lane_column),
    .lane_stop       (lane_stop),
    .lane_in_valid   (lane_in_valid),
    .lane_in_high    (lane_in_high),
    .lane_in_first   (lane_in_first),
    .lane_in_last    (lane_in_last),
    .lane_in_raw     (lane_in_raw),
    .lane_in_word    (lane_in_word),
    .lane_out_valid  (lane_out_valid),
    .lane_out_word   (lane_out_word),
    .out_start       (out_start),
    .out_set         (out_set),
    .out_read_done   (out_read_done),
    .xform_done      (xform_done),
    .xform_cycles    (xform_cycles),
    .st_transforming (st_transforming)
  );

  lane u_lane0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .column    (lane_column),
    .stop      (lane_stop),
    .in_valid  (lane_in_valid[0]),
    .in_high   (lane_in_high[0]),
    .in_first  (lane_in_first[0]),
    .in_last   (lane_in_last[0]),
    .in_raw    (lane_in_raw[0]),
    .in_word   (lane_in_word[0]),
    .out_valid (lane_out_valid[0]),
    .out_word  (lane_out_word[0])
  );

  lane u_lane1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .column    (lane_column),
    .stop      (lane_stop),
    .in_valid  (lane_in_valid[1]),
    .in_high   (lane_in_high[1]),
    .in_first  (lane_in_first[1]),
    .in_last   (lane_in_last[1]),
    .in_raw    (lane_in_raw[1]),
    .in_word   (lane_in_word[1]),
    .out_valid (lane_out_valid[1]),
    .out_word  (lane_out_word[1])
  );

  // PIXEL OUTPUT
  pixel_out u_pixel_out (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .out_start      (out_start),
    .out_set        (out_set),
    .out_read_done  (out_read_done),
    .pix_set        (pix_set),
    .pix_rd_en      (pix_rd_en),
    .pix_rd_addr    (pix_rd_addr),
    .pix_rd_data    (pix_rd_data),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .ev_tile_output (ev_tile_output),
    .st_output      (st_output)
  );

  // REGISTER RING
  ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_domain_rst_n),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ev_decision     (ev_decision),
    .ev_err_header   (err_header),
    .ev_err_short    (err_short),
    .ev_err_long     (err_long),
    .ev_tile_decoded (dec_done),
    .ev_tile_output  (ev_tile_output),
    .xform_done      (xform_done),
    .xform_cycles    (xform_cycles),
    .st_ready        (core_ready),
    .st_decoding     (st_decoding),
    .st_transforming (st_transforming),
    .st_output       (st_output),
    .cfg_enable      (cfg_enable),
    .cfg_valid       (cfg_valid)
  );

endmodule
