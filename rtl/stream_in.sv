// Compressed stream input: skid FIFO, tile header checks and the payload bit window.
module stream_in (
  input  logic        clk,
  input  logic        rst_n,

  // COMPRESSED STREAM
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic        core_ready,

  // TILE HANDSHAKE
  output logic        tile_valid,
  output logic [3:0]  tile_top,
  output logic [3:0]  tile_stop,
  input  logic        tile_take,
  input  logic        tile_end,

  // BIT WINDOW
  output logic [15:0] win_bits,
  output logic        win_valid,
  input  logic [3:0]  win_take,

  // FAULT EVENTS
  output logic        err_header,
  output logic        err_short,
  output logic        err_long
);

  localparam logic [1:0] PARSE_HEADER  = 2'd0;
  localparam logic [1:0] PARSE_PAYLOAD = 2'd1;
  localparam logic [1:0] PARSE_DROP    = 2'd2;   // words up to the next tlast
  localparam logic [1:0] PARSE_DONE    = 2'd3;   // payload complete, padding

  // INPUT REGISTERS
  logic [31:0] in_data_q;
  logic        in_last_q;
  logic        in_valid_q;

  always_ff @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      in_data_q <= s_axis_tdata;
      in_last_q <= s_axis_tlast;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= s_axis_tvalid & s_axis_tready;
    end
  end

  // SKID FIFO
  logic [3:0][32:0] fifo_q;
  logic [1:0]       fifo_write_q;
  logic [1:0]       fifo_read_q;
  logic [2:0]       fifo_count_q;
  logic [2:0]       fifo_count_next;
  logic             fifo_pop;
  logic [31:0]      word;
  logic             word_last;
  logic             word_valid;

  assign word_valid = (fifo_count_q != 3'd0);
  assign word       = fifo_q[fifo_read_q][31:0];
  assign word_last  = fifo_q[fifo_read_q][32];

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      fifo_q[fifo_write_q] <= {in_last_q, in_data_q};
    end
  end

  assign fifo_count_next = fifo_count_q + {2'b00, in_valid_q} - {2'b00, fifo_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_q <= 2'd0;
      fifo_read_q  <= 2'd0;
      fifo_count_q <= 3'd0;
    end else begin
      if (in_valid_q) begin
        fifo_write_q <= fifo_write_q + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_q <= fifo_read_q + 2'd1;
      end
      fifo_count_q <= fifo_count_next;
    end
  end

  // The ready flop assumes that a word is accepted whenever ready is high, so
  // no path runs from s_axis_tvalid to s_axis_tready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= core_ready && ((fifo_count_next + {2'b00, s_axis_tready}) <= 3'd3);
    end
  end

  // HEADER FIELDS
  logic        header_good;
  logic [15:0] header_length;

  assign header_length = word[23:8];
  assign header_good   = (word[31:24] == 8'hA5) && (word[3:0] <= 4'd12) && (word[7:4] <= word[3:0]);

  // TILE PARSER
  logic [1:0]  parse_q;
  logic [15:0] remaining_q;
  logic        tile_open_q;     // header parsed, tile not yet ended by the decoder
  logic        tile_taken_q;
  logic        tile_ended_q;    // decoder done while words of the tile still arrive
  logic        window_room;
  logic        append_word;
  logic        append_zero;
  logic [63:0] window_q;
  logic [6:0]  window_count_q;
  logic [3:0]  take_q;
  logic [63:0] window_view;
  logic [6:0]  view_count;

  assign window_room = (view_count <= 7'd32);

  always_comb begin
    fifo_pop = 1'b0;
    case (parse_q)
      PARSE_HEADER:  fifo_pop = word_valid && !tile_open_q;
      PARSE_PAYLOAD: fifo_pop = word_valid && (tile_ended_q || window_room);
      PARSE_DROP:    fifo_pop = word_valid;
      default:       fifo_pop = 1'b0;
    endcase
  end

  assign append_word = (parse_q == PARSE_PAYLOAD) && fifo_pop && !tile_ended_q && !tile_end;
  assign append_zero = (parse_q == PARSE_DONE || parse_q == PARSE_DROP) && tile_open_q
                       && !tile_ended_q && !tile_end && window_room;

  always_ff @(posedge clk) begin
    if (parse_q == PARSE_HEADER && fifo_pop && header_good) begin
      tile_top  <= word[3:0];
      tile_stop <= word[7:4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_q      <= PARSE_HEADER;
      remaining_q  <= 16'd0;
      tile_open_q  <= 1'b0;
      tile_taken_q <= 1'b0;
      tile_ended_q <= 1'b0;
      err_header   <= 1'b0;
      err_short    <= 1'b0;
      err_long     <= 1'b0;
    end else begin
      err_header <= 1'b0;
      err_short  <= 1'b0;
      err_long   <= 1'b0;

      if (tile_take) begin
        tile_taken_q <= 1'b1;
      end

      // Tile end from the decoder
      if (tile_end) begin
        if (parse_q == PARSE_DONE) begin
          tile_open_q <= 1'b0;
          parse_q     <= PARSE_HEADER;
        end else begin
          tile_ended_q <= 1'b1;
        end
      end

      case (parse_q)
        PARSE_HEADER: begin
          if (fifo_pop) begin
            if (!header_good) begin
              err_header <= 1'b1;
              if (!word_last) begin
                parse_q <= PARSE_DROP;
              end
            end else begin
              tile_open_q  <= 1'b1;
              tile_taken_q <= 1'b0;
              tile_ended_q <= 1'b0;
              remaining_q  <= header_length;
              if (word_last) begin
                parse_q   <= PARSE_DONE;
                err_short <= (header_length != 16'd0);
              end else if (header_length == 16'd0) begin
                parse_q  <= PARSE_DROP;
                err_long <= 1'b1;
              end else begin
                parse_q <= PARSE_PAYLOAD;
              end
            end
          end
        end

        PARSE_PAYLOAD: begin
          if (fifo_pop) begin
            remaining_q <= remaining_q - 16'd1;
            if (remaining_q == 16'd1) begin
              if (word_last) begin
                parse_q <= PARSE_DONE;
              end else begin
                parse_q  <= PARSE_DROP;
                err_long <= 1'b1;
              end
            end else if (word_last) begin
              parse_q   <= PARSE_DONE;
              err_short <= 1'b1;
            end
          end
        end

        PARSE_DROP: begin
          if (fifo_pop && word_last) begin
            parse_q <= tile_open_q ? PARSE_DONE : PARSE_HEADER;
          end
        end

        default: begin
          if (tile_ended_q) begin
            tile_open_q  <= 1'b0;
            tile_ended_q <= 1'b0;
            parse_q      <= PARSE_HEADER;
          end
        end
      endcase
    end
  end

  assign tile_valid = tile_open_q && !tile_taken_q;

  // BIT WINDOW
  // The bits taken in a cycle are registered and shifted out in the next one,
  // so the late take count of the arithmetic decoder only reaches flop inputs.
  // Bits at and beyond window_count_q are always zero, so a word is merged by
  // OR and padding only raises the count.
  logic [63:0] window_merged;
  logic [6:0]  window_filled;

  assign window_view = window_q << take_q;
  assign view_count  = window_count_q - {3'b000, take_q};

  always_comb begin
    window_merged = window_view;
    window_filled = view_count;
    if (append_word) begin
      window_merged = window_view | ({word, 32'd0} >> view_count);
    end
    if (append_word || append_zero) begin
      window_filled = view_count + 7'd32;
    end
  end

  // The valid flag is registered and assumes the largest take of nine bits,
  // so it does not wait for the take of this cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q       <= 64'd0;
      window_count_q <= 7'd0;
      take_q         <= 4'd0;
      win_valid      <= 1'b0;
    end else if (tile_end) begin
      window_q       <= 64'd0;
      window_count_q <= 7'd0;
      take_q         <= 4'd0;
      win_valid      <= 1'b0;
    end else begin
      window_q       <= window_merged;
      window_count_q <= window_filled;
      take_q         <= win_take;
      win_valid      <= (window_filled >= 7'd25);
    end
  end

  assign win_bits = window_view[63:48];

endmodule
