// Search for the next 2 x 2 group with a set state bit, in raster order.
module group_finder (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,          // search from group 0
  input  logic         take,           // the result is used; search past it

  // STATE ARRAY
  input  logic [31:0]  row_any,
  output logic [4:0]   read_row,
  input  logic [127:0] read_bits,

  // RESULT
  output logic         found_valid,
  output logic         found_none,     // no group left in this pass
  output logic [4:0]   found_row,
  output logic [4:0]   found_column,
  output logic [3:0]   found_bits,     // state bits in coefficient order
  output logic [4:0]   found_context   // context of the group's first decision
);

  localparam logic [1:0] SEARCH_IDLE = 2'd0;
  localparam logic [1:0] SEARCH_ROW  = 2'd1;
  localparam logic [1:0] SEARCH_COL  = 2'd2;

  logic [1:0]   search_q;
  logic [4:0]   from_row_q;
  logic [4:0]   from_column_q;
  logic [4:0]   row_q;
  logic [127:0] row_bits_q;

  function automatic logic [4:0] lowest(input logic [31:0] value);
    lowest = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (value[i]) begin
        lowest = 5'(i);
      end
    end
  endfunction

  // ROW STAGE
  logic [31:0] rows_left;
  logic [4:0]  next_row;

  assign rows_left = row_any & (32'hFFFF_FFFF << from_row_q);
  assign next_row  = lowest(rows_left);
  assign read_row  = next_row;

  // COLUMN STAGE
  logic [31:0] group_any;
  logic [31:0] groups_left;
  logic [4:0]  next_column;
  logic [3:0]  next_bits;

  for (genvar c = 0; c < 32; c++) begin : g_group
    assign group_any[c] = row_bits_q[2 * c] | row_bits_q[2 * c + 1]
                        | row_bits_q[64 + 2 * c] | row_bits_q[64 + 2 * c + 1];
  end

  assign groups_left = group_any & (32'hFFFF_FFFF << from_column_q);
  assign next_column = lowest(groups_left);
  assign next_bits   = {row_bits_q[64 + 2 * next_column + 1], row_bits_q[64 + 2 * next_column],
                        row_bits_q[2 * next_column + 1], row_bits_q[2 * next_column]};

  always_ff @(posedge clk) begin
    if (search_q == SEARCH_ROW) begin
      row_bits_q <= read_bits;
      row_q      <= next_row;
    end
    if (search_q == SEARCH_COL) begin
      found_column  <= next_column;
      found_bits    <= next_bits;
      found_context <= {next_bits[0] ? 3'd7 : 3'd5, row_q[4], next_column[4]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_q      <= SEARCH_IDLE;
      from_row_q    <= 5'd0;
      from_column_q <= 5'd0;
      found_valid   <= 1'b0;
      found_none    <= 1'b0;
    end else begin
      if (start) begin
        search_q    <= SEARCH_ROW;
        from_row_q  <= 5'd0;
        found_valid <= 1'b0;
      end else if (take) begin
        found_valid <= 1'b0;
        if (found_column == 5'd31) begin
          if (row_q == 5'd31) begin
            found_valid <= 1'b1;
            found_none  <= 1'b1;
          end else begin
            search_q   <= SEARCH_ROW;
            from_row_q <= row_q + 5'd1;
          end
        end else begin
          search_q      <= SEARCH_COL;
          from_column_q <= found_column + 5'd1;
        end
      end else begin
        case (search_q)
          SEARCH_ROW: begin
            if (rows_left == 32'd0) begin
              search_q    <= SEARCH_IDLE;
              found_valid <= 1'b1;
              found_none  <= 1'b1;
            end else begin
              search_q      <= SEARCH_COL;
              from_column_q <= 5'd0;
            end
          end
          SEARCH_COL: begin
            if (groups_left != 32'd0) begin
              search_q    <= SEARCH_IDLE;
              found_valid <= 1'b1;
              found_none  <= 1'b0;
            end else if (row_q == 5'd31) begin
              search_q    <= SEARCH_IDLE;
              found_valid <= 1'b1;
              found_none  <= 1'b1;
            end else begin
              search_q   <= SEARCH_ROW;
              from_row_q <= row_q + 5'd1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign found_row = row_q;

endmodule
