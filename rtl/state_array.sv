// Significance state bits of the 64 x 64 coefficients, clock-gated by rows.
module state_array (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         clear,
  input  logic         set_en,
  input  logic [5:0]   set_x,
  input  logic [5:0]   set_y,

  // GROUP ROW READ
  output logic [31:0]  row_any,     // group row r (y = 2r, 2r + 1) holds a set bit
  input  logic [4:0]   read_row,
  output logic [127:0] read_bits    // {row 2r + 1, row 2r}, bit x of each
);

  logic [63:0][63:0] bits_q;
  logic [63:0]       row_clk;
  logic [63:0]       row_write;
  logic [63:0]       column_set;
  logic [31:0]       row_any_q;

  always_comb begin
    column_set = 64'd0;
    column_set[set_x] = set_en;
  end

  // ROWS
  for (genvar r = 0; r < 64; r++) begin : g_row
    assign row_write[r] = clear | (set_en & (set_y == 6'(r)));

    clock_gate u_gate (
      .clk     (clk),
      .enable  (row_write[r]),
      .scan_en (scan_en),
      .gclk    (row_clk[r])
    );

    logic [63:0] row_q;

    always_ff @(posedge row_clk[r]) begin
      row_q <= clear ? 64'd0 : (row_q | column_set);
    end

    assign bits_q[r] = row_q;
  end

  // GROUP ROW FLAGS
  always_ff @(posedge clk) begin
    if (clear) begin
      row_any_q <= 32'd0;
    end else if (set_en) begin
      row_any_q[set_y[5:1]] <= 1'b1;
    end
  end

  assign row_any   = row_any_q;
  assign read_bits = {bits_q[{read_row, 1'b1}], bits_q[{read_row, 1'b0}]};

endmodule
