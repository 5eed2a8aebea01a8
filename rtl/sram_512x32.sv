// 512 x 32 SRAM with registered read data on both ports.
module sram_512x32 #(
  parameter bit READ0 = 1'b1,   // port 0 read data is used
  parameter bit READ1 = 1'b1    // port 1 is used
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PORT 0, READ-WRITE
  input  logic        en0,
  input  logic        we0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] q0,

  // PORT 1, READ-ONLY
  input  logic        en1,
  input  logic [8:0]  addr1,
  output logic [31:0] q1
);

  logic [31:0] dout0;
  logic [31:0] dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~en0),
    .web0   (~we0),
    .wmask0 (4'hf),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (~en1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // READ REGISTERS
  // Data is valid only after the falling edge, so nothing stands between
  // the macro and these flops.
  if (READ0) begin : g_read0
    logic read0_pending;
    logic q0_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read0_pending <= 1'b0;
      end else begin
        read0_pending <= en0 & ~we0;
      end
    end

    clock_gate u_q0_gate (
      .clk     (clk),
      .enable  (read0_pending),
      .scan_en (scan_en),
      .gclk    (q0_clk)
    );

    always_ff @(posedge q0_clk) begin
      q0 <= dout0;
    end
  end else begin : g_no_read0
    assign q0 = 32'h0;
  end

  if (READ1) begin : g_read1
    logic read1_pending;
    logic q1_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read1_pending <= 1'b0;
      end else begin
        read1_pending <= en1;
      end
    end

    clock_gate u_q1_gate (
      .clk     (clk),
      .enable  (read1_pending),
      .scan_en (scan_en),
      .gclk    (q1_clk)
    );

    always_ff @(posedge q1_clk) begin
      q1 <= dout1;
    end
  end else begin : g_no_read1
    assign q1 = 32'h0;
  end

endmodule
