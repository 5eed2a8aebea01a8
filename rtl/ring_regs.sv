// Ring register file: CTRL and SCRATCH, and the read mux over every register.
module ring_regs (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [5:0]   read_addr,
  output logic [31:0]  read_data,
  input  logic         write_valid,
  input  logic [5:0]   write_addr,
  input  logic [31:0]  write_data,
  output logic         ctrl_enable,
  output logic         ctrl_written,
  input  logic         status_current,   // the status copy was taken after the last core reset
  input  logic [135:0] status_copy
);

  localparam logic [31:0] ID_VALUE = 32'h48444543;

  logic [31:0] scratch;

  // WRITES
  assign ctrl_written = write_valid && (write_addr == 6'h01);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ctrl_enable <= 1'b1;
      scratch     <= 32'h0;
    end else begin
      if (ctrl_written) begin
        ctrl_enable <= write_data[0];
      end
      if (write_valid && (write_addr == 6'h08)) begin
        scratch <= write_data;
      end
    end
  end

  // READS
  // status_copy holds STATUS bits 4:1, ERRORS, DECISIONS, DECODE_CYCLES,
  // XFORM_MAX and TILES, in that order from the top.
  always_comb begin
    case (read_addr)
      6'h00:   read_data = ID_VALUE;
      6'h01:   read_data = {31'h0, ctrl_enable};
      6'h02:   read_data = {27'h0, status_current ? status_copy[135:132] : 4'h0, !status_current};
      6'h03:   read_data = {8'h0, status_copy[131:108]};
      6'h04:   read_data = status_copy[107:76];
      6'h05:   read_data = status_copy[75:44];
      6'h06:   read_data = {20'h0, status_copy[43:32]};
      6'h07:   read_data = status_copy[31:0];
      6'h08:   read_data = scratch;
      default: read_data = 32'h0;
    endcase
  end

endmodule
