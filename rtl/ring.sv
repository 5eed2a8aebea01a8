// Register ring unit: ring node and registers on ring_clk, status counters on clk, and the crossings between them.
module ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        ev_decision,
  input  logic        ev_err_header,
  input  logic        ev_err_short,
  input  logic        ev_err_long,
  input  logic        ev_tile_decoded,
  input  logic        ev_tile_output,
  input  logic        xform_done,
  input  logic [11:0] xform_cycles,
  input  logic        st_ready,
  input  logic        st_decoding,
  input  logic        st_transforming,
  input  logic        st_output,
  output logic        cfg_enable,
  output logic        cfg_valid
);

  // RING DOMAIN
  logic [5:0]   read_addr;
  logic [31:0]  read_data;
  logic         write_valid;
  logic [5:0]   write_addr;
  logic [31:0]  write_data;
  logic         ctrl_enable;
  logic         ctrl_written;
  logic         status_current;
  logic [135:0] status_copy;

  // CROSSING SIGNALS
  logic         ring_up;
  logic         core_up;
  logic         cfg_hold;
  logic         cfg_req;
  logic         cfg_ack;
  logic         status_req;
  logic [135:0] status_hold;
  logic         status_ack;

  // CORE DOMAIN
  logic [135:0] snapshot;

  ring_node u_node (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .in_valid    (ring_in_valid),
    .in_data     (ring_in_data),
    .out_valid   (ring_out_valid),
    .out_data    (ring_out_data),
    .read_addr   (read_addr),
    .read_data   (read_data),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data)
  );

  ring_regs u_regs (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .read_addr      (read_addr),
    .read_data      (read_data),
    .write_valid    (write_valid),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .ctrl_enable    (ctrl_enable),
    .ctrl_written   (ctrl_written),
    .status_current (status_current),
    .status_copy    (status_copy)
  );

  ring_link u_link (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_up        (ring_up),
    .core_up        (core_up),
    .ctrl_enable    (ctrl_enable),
    .ctrl_written   (ctrl_written),
    .cfg_hold       (cfg_hold),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .status_req     (status_req),
    .status_hold    (status_hold),
    .status_ack     (status_ack),
    .status_current (status_current),
    .status_copy    (status_copy)
  );

  ring_core_link u_core_link (
    .clk         (clk),
    .rst_n       (rst_n),
    .core_up     (core_up),
    .ring_up     (ring_up),
    .cfg_hold    (cfg_hold),
    .cfg_req     (cfg_req),
    .cfg_ack     (cfg_ack),
    .cfg_enable  (cfg_enable),
    .cfg_valid   (cfg_valid),
    .snapshot    (snapshot),
    .status_req  (status_req),
    .status_hold (status_hold),
    .status_ack  (status_ack)
  );

  ring_counters u_counters (
    .clk             (clk),
    .rst_n           (rst_n),
    .ev_decision     (ev_decision),
    .ev_err_header   (ev_err_header),
    .ev_err_short    (ev_err_short),
    .ev_err_long     (ev_err_long),
    .ev_tile_decoded (ev_tile_decoded),
    .ev_tile_output  (ev_tile_output),
    .xform_done      (xform_done),
    .xform_cycles    (xform_cycles),
    .st_ready        (st_ready),
    .st_decoding     (st_decoding),
    .st_transforming (st_transforming),
    .st_output       (st_output),
    .snapshot        (snapshot)
  );

endmodule
