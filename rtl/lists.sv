// List memory: the current and next set lists in two SRAMs.
module lists (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        current_sel,   // SRAM that holds the current list

  // CURRENT LIST READ
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data,     // three cycles after read_en

  // NEXT LIST WRITE
  input  logic        write_en,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data
);

  // REQUEST REGISTERS AT THE MACROS
  logic [1:0]       en_q;
  logic [1:0]       we_q;
  logic [1:0][8:0]  addr_q;
  logic [1:0][31:0] din_q;
  logic [1:0][31:0] dout;
  logic [1:0][31:0] port1_unused;
  logic [2:0]       read_sel_q;      // current_sel of each read in flight

  for (genvar m = 0; m < 2; m++) begin : g_memory
    logic reads;

    assign reads = (current_sel == 1'(m));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        en_q[m] <= 1'b0;
        we_q[m] <= 1'b0;
      end else begin
        en_q[m] <= reads ? read_en : write_en;
        we_q[m] <= !reads && write_en;
      end
    end

    always_ff @(posedge clk) begin
      addr_q[m] <= reads ? read_addr : write_addr;
      din_q[m]  <= write_data;
    end

    sram_512x32 #(.READ1(1'b0)) u_sram (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .en0     (en_q[m]),
      .we0     (we_q[m]),
      .addr0   (addr_q[m]),
      .din0    (din_q[m]),
      .q0      (dout[m]),
      .en1     (1'b0),
      .addr1   (9'd0),
      .q1      (port1_unused[m])
    );
  end

  // READ DATA SELECT
  always_ff @(posedge clk) begin
    read_sel_q <= {read_sel_q[1:0], current_sel};
  end

  assign read_data = dout[read_sel_q[2]];

endmodule
