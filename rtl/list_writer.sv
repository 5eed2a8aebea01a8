// Next-list writer: packs appended sets three to a word per size class.
module list_writer (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            tile_init,
  input  logic            plane_end,      // set pass over: flush, then swap

  input  logic            append,
  input  logic [2:0]      append_level,   // size class 1 to 5
  input  logic [9:0]      append_index,

  // SRAM WRITE
  output logic            write_en,
  output logic [8:0]      write_addr,
  output logic [31:0]     write_data,
  output logic            current_sel,

  // SWAP
  output logic            swap,           // one cycle: the next list is now current
  output logic [4:0][8:0] swap_words,     // words per class, 2 x 2 first
  output logic [4:0][1:0] swap_last       // entries in the last word of each class
);

  logic [4:0][8:0] words_q;
  logic [4:0][1:0] fill_q;
  logic [4:0][1:0] last_q;
  logic [4:0][9:0] first_q;
  logic [4:0][9:0] second_q;
  logic            flushing_q;

  function automatic logic [8:0] region_base(input logic [2:0] index);
    case (index)
      3'd0:    region_base = 9'd0;
      3'd1:    region_base = 9'd342;
      3'd2:    region_base = 9'd428;
      3'd3:    region_base = 9'd450;
      default: region_base = 9'd456;
    endcase
  endfunction

  // FLUSH CHOICE
  logic [4:0] partial;
  logic [2:0] flush_class;

  always_comb begin
    flush_class = 3'd0;
    for (int k = 4; k >= 0; k--) begin
      partial[k] = (fill_q[k] != 2'd0);
      if (partial[k]) begin
        flush_class = 3'(k);
      end
    end
  end

  // WRITE PORT
  logic [2:0] append_class;

  assign append_class = append_level - 3'd1;

  always_comb begin
    write_en   = 1'b0;
    write_addr = region_base(append_class) + words_q[append_class];
    write_data = {2'b00, append_index, second_q[append_class], first_q[append_class]};
    if (flushing_q) begin
      write_en   = (partial != 5'd0);
      write_addr = region_base(flush_class) + words_q[flush_class];
      write_data = {12'd0, (fill_q[flush_class] == 2'd2) ? second_q[flush_class] : 10'd0,
                    first_q[flush_class]};
    end else if (append) begin
      write_en = (fill_q[append_class] == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (append && !flushing_q) begin
      if (fill_q[append_class] == 2'd0) begin
        first_q[append_class] <= append_index;
      end
      if (fill_q[append_class] == 2'd1) begin
        second_q[append_class] <= append_index;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_q     <= '0;
      fill_q      <= '0;
      last_q      <= '0;
      flushing_q  <= 1'b0;
      current_sel <= 1'b0;
    end else begin
      if (tile_init) begin
        words_q     <= '0;
        fill_q      <= '0;
        flushing_q  <= 1'b0;
        current_sel <= 1'b0;
      end else if (flushing_q) begin
        if (partial != 5'd0) begin
          words_q[flush_class] <= words_q[flush_class] + 9'd1;
          last_q[flush_class]  <= fill_q[flush_class];
          fill_q[flush_class]  <= 2'd0;
        end else begin
          flushing_q  <= 1'b0;
          current_sel <= ~current_sel;
          words_q     <= '0;
        end
      end else begin
        if (plane_end) begin
          flushing_q <= 1'b1;
        end
        if (append) begin
          if (fill_q[append_class] == 2'd2) begin
            words_q[append_class] <= words_q[append_class] + 9'd1;
            last_q[append_class]  <= 2'd3;
            fill_q[append_class]  <= 2'd0;
          end else begin
            fill_q[append_class] <= fill_q[append_class] + 2'd1;
          end
        end
      end
    end
  end

  // SWAP
  assign swap       = flushing_q && (partial == 5'd0);
  assign swap_words = words_q;
  assign swap_last  = last_q;

endmodule
