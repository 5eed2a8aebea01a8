// Current-list reader: prefetches list words and presents the next set.
module list_reader (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            tile_init,      // the current list is the four 32 x 32 sets
  input  logic            plane_end,      // wait for the next swap
  input  logic            swap,
  input  logic [4:0][8:0] swap_words,
  input  logic [4:0][1:0] swap_last,

  // SRAM READ
  output logic            read_en,
  output logic [8:0]      read_addr,
  input  logic [31:0]     read_data,

  // NEXT SET
  input  logic            pop,            // head is used; may arrive late in the cycle
  output logic            head_valid,
  output logic [5:0]      head_x,
  output logic [5:0]      head_y,
  output logic [2:0]      head_level,
  output logic [4:0]      head_context,   // context of the set's significance decision
  output logic            list_done       // no set left in the current list
);

  localparam int DEPTH = 4;

  // ISSUE
  logic [4:0][8:0] words_q;
  logic [4:0][1:0] last_q;
  logic [2:0]      class_q;         // size class being read, 5 when all issued
  logic [8:0]      word_q;
  logic            waiting_q;       // plane ended, swap not yet seen

  logic [2:0]      tag_valid_q;
  logic [2:0][2:0] tag_class_q;
  logic [2:0][1:0] tag_count_q;

  logic [2:0]      fifo_count_q;
  logic [1:0]      fifo_read_q;
  logic [1:0]      fifo_write_q;
  logic [3:0][29:0] fifo_data_q;
  logic [3:0][2:0]  fifo_class_q;
  logic [3:0][1:0]  fifo_entries_q;
  logic [1:0]      slot_q;

  logic [2:0]      in_flight;
  logic            issue;
  logic [1:0]      issue_count;
  logic            class_end;
  logic [2:0]      class_after;

  function automatic logic [8:0] region_base(input logic [2:0] index);
    case (index)
      3'd0:    region_base = 9'd0;
      3'd1:    region_base = 9'd342;
      3'd2:    region_base = 9'd428;
      3'd3:    region_base = 9'd450;
      default: region_base = 9'd456;
    endcase
  endfunction

  // First class at or after a given one that holds words
  function automatic logic [2:0] first_class(input logic [4:0][8:0] words, input logic [2:0] from);
    first_class = 3'd5;
    for (int k = 4; k >= 0; k--) begin
      if (k >= from && words[k] != 9'd0) begin
        first_class = 3'(k);
      end
    end
  endfunction

  assign in_flight   = {2'b00, tag_valid_q[0]} + {2'b00, tag_valid_q[1]} + {2'b00, tag_valid_q[2]};
  assign issue       = (class_q != 3'd5) && !waiting_q && ((fifo_count_q + in_flight) < 3'(DEPTH));
  assign read_en     = issue;
  assign read_addr   = region_base(class_q) + word_q;
  assign class_end   = (word_q + 9'd1 == words_q[class_q]);
  assign issue_count = class_end ? last_q[class_q] : 2'd3;
  assign class_after = first_class(words_q, class_q + 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_q     <= 3'd5;
      word_q      <= 9'd0;
      waiting_q   <= 1'b0;
      tag_valid_q <= 3'd0;
    end else begin
      tag_valid_q <= {tag_valid_q[1:0], issue};
      if (tile_init) begin
        class_q   <= 3'd5;
        waiting_q <= 1'b0;
      end else if (plane_end) begin
        waiting_q <= 1'b1;
      end else if (swap) begin
        waiting_q <= 1'b0;
        class_q   <= first_class(swap_words, 3'd0);
        word_q    <= 9'd0;
      end else if (issue) begin
        if (class_end) begin
          class_q <= class_after;
          word_q  <= 9'd0;
        end else begin
          word_q <= word_q + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_class_q <= {tag_class_q[1:0], class_q};
    tag_count_q <= {tag_count_q[1:0], issue_count};
    if (swap) begin
      words_q <= swap_words;
      last_q  <= swap_last;
    end
  end

  // WORD FIFO
  logic        push;
  logic        following_valid;
  logic [9:0]  following_index;
  logic [2:0]  following_class;
  logic        following_last;     // last entry of the FIFO's first word
  logic        take;

  assign push            = tag_valid_q[2];
  assign following_valid = (fifo_count_q != 3'd0);
  assign following_index = fifo_data_q[fifo_read_q][10 * slot_q +: 10];
  assign following_class = fifo_class_q[fifo_read_q];
  assign following_last  = (slot_q + 2'd1 == fifo_entries_q[fifo_read_q]);
  assign take            = (pop || !head_valid) && following_valid;

  // Pop follows the decoded bit, so the pointer steps are formed before it
  logic [2:0] count_held;
  logic [2:0] count_taken;
  logic [1:0] read_taken;
  logic [1:0] slot_taken;

  assign count_held  = fifo_count_q + {2'b00, push};
  assign count_taken = following_last ? count_held - 3'd1 : count_held;
  assign read_taken  = following_last ? fifo_read_q + 2'd1 : fifo_read_q;
  assign slot_taken  = following_last ? 2'd0 : slot_q + 2'd1;

  always_ff @(posedge clk) begin
    if (tile_init) begin
      fifo_data_q[0]    <= {10'd2, 10'd1, 10'd0};
      fifo_class_q[0]   <= 3'd4;
      fifo_entries_q[0] <= 2'd3;
      fifo_data_q[1]    <= {20'd0, 10'd3};
      fifo_class_q[1]   <= 3'd4;
      fifo_entries_q[1] <= 2'd1;
    end else if (push) begin
      fifo_data_q[fifo_write_q]    <= read_data[29:0];
      fifo_class_q[fifo_write_q]   <= tag_class_q[2];
      fifo_entries_q[fifo_write_q] <= tag_count_q[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count_q <= 3'd0;
      fifo_read_q  <= 2'd0;
      fifo_write_q <= 2'd0;
      slot_q       <= 2'd0;
    end else if (tile_init) begin
      fifo_count_q <= 3'd2;
      fifo_read_q  <= 2'd0;
      fifo_write_q <= 2'd2;
      slot_q       <= 2'd0;
    end else begin
      fifo_count_q <= take ? count_taken : count_held;
      fifo_read_q  <= take ? read_taken : fifo_read_q;
      slot_q       <= take ? slot_taken : slot_q;
      if (push) begin
        fifo_write_q <= fifo_write_q + 2'd1;
      end
    end
  end

  // HEAD SET
  logic [5:0] set_x;
  logic [5:0] set_y;

  always_comb begin
    case (following_class)
      3'd0:    begin set_x = {following_index[4:0], 1'b0};  set_y = {following_index[9:5], 1'b0};  end
      3'd1:    begin set_x = {following_index[3:0], 2'b00}; set_y = {following_index[7:4], 2'b00}; end
      3'd2:    begin set_x = {following_index[2:0], 3'd0};  set_y = {following_index[5:3], 3'd0};  end
      3'd3:    begin set_x = {following_index[1:0], 4'd0};  set_y = {following_index[3:2], 4'd0};  end
      default: begin set_x = {following_index[0], 5'd0};    set_y = {following_index[1], 5'd0};    end
    endcase
  end

  always_ff @(posedge clk) begin
    if (take) begin
      head_x       <= set_x;
      head_y       <= set_y;
      head_level   <= following_class + 3'd1;
      head_context <= {following_class, set_y[5], set_x[5]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (tile_init || plane_end) begin
      head_valid <= 1'b0;
    end else if (pop || !head_valid) begin
      head_valid <= following_valid;
    end
  end

  assign list_done = !head_valid && !following_valid && (in_flight == 3'd0) && (class_q == 3'd5)
                   && !waiting_q && !swap;

endmodule
