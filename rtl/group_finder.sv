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
  localparam logic [1:0] SEARCH_WAIT = 2'd1;   // first row target being found
  localparam logic [1:0] SEARCH_READ = 2'd2;   // load the target row
  localparam logic [1:0] SEARCH_COL  = 2'd3;   // find a group in the loaded row

  logic [1:0]   search_q;
  logic [4:0]   base_row_q;          // rows from here on are still to search
  logic [4:0]   target_row_q;        // first row at or after base_row_q with a set bit
  logic         target_none_q;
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

  // ROW TARGET
  // The next row to load is looked up every cycle, one cycle ahead of its use,
  // so a row load never waits for the priority encoder.
  logic [31:0] rows_left;

  assign rows_left = row_any & (32'hFFFF_FFFF << base_row_q);

  always_ff @(posedge clk) begin
    target_row_q  <= lowest(rows_left);
    target_none_q <= (rows_left == 32'd0);
  end

  assign read_row = target_row_q;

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
    if (search_q == SEARCH_READ) begin
      row_bits_q <= read_bits;
      row_q      <= target_row_q;
    end
    if (search_q == SEARCH_COL) begin
      found_column  <= next_column;
      found_bits    <= next_bits;
      found_context <= {next_bits[0] ? 3'd7 : 3'd5, row_q[4], next_column[4]};
    end
  end

  // SEARCH CONTROL
  // The step without a take and the step after a take are formed apart and
  // chosen last, since take follows the decoded bit.
  logic [1:0] held_search;
  logic [4:0] held_base;
  logic       held_valid;
  logic       held_none;
  logic [1:0] taken_search;
  logic [4:0] taken_column;
  logic       taken_valid;
  logic       taken_none;

  always_comb begin
    held_search = search_q;
    held_base   = base_row_q;
    held_valid  = found_valid;
    held_none   = found_none;
    case (search_q)
      SEARCH_WAIT: begin
        held_search = SEARCH_READ;
      end
      SEARCH_READ: begin
        if (target_none_q) begin
          held_search = SEARCH_IDLE;
          held_valid  = 1'b1;
          held_none   = 1'b1;
        end else begin
          held_search = SEARCH_COL;
          held_base   = target_row_q + 5'd1;
        end
      end
      SEARCH_COL: begin
        if (groups_left != 32'd0) begin
          held_search = SEARCH_IDLE;
          held_valid  = 1'b1;
          held_none   = 1'b0;
        end else if (row_q == 5'd31) begin
          held_search = SEARCH_IDLE;
          held_valid  = 1'b1;
          held_none   = 1'b1;
        end else begin
          held_search = SEARCH_READ;
        end
      end
      default: begin
      end
    endcase
  end

  // A taken result leaves the finder idle, so the row target is settled
  always_comb begin
    taken_search = SEARCH_COL;
    taken_column = found_column + 5'd1;
    taken_valid  = 1'b0;
    taken_none   = 1'b0;
    if (found_column == 5'd31) begin
      taken_column = 5'd0;
      if (row_q == 5'd31) begin
        taken_search = SEARCH_IDLE;
        taken_valid  = 1'b1;
        taken_none   = 1'b1;
      end else begin
        taken_search = SEARCH_READ;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_q      <= SEARCH_IDLE;
      base_row_q    <= 5'd0;
      from_column_q <= 5'd0;
      found_valid   <= 1'b0;
      found_none    <= 1'b0;
    end else if (start) begin
      search_q    <= SEARCH_WAIT;
      base_row_q  <= 5'd0;
      found_valid <= 1'b0;
    end else begin
      search_q    <= take ? taken_search : held_search;
      base_row_q  <= take ? base_row_q : held_base;
      found_valid <= take ? taken_valid : held_valid;
      found_none  <= take ? taken_none : held_none;
      if (take) begin
        from_column_q <= taken_column;
      end else if (search_q == SEARCH_READ) begin
        from_column_q <= 5'd0;
      end
    end
  end

  assign found_row = row_q;

endmodule
