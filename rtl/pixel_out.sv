// Raster reader, pixel conversion and pixel stream master.
module pixel_out (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // TILE HAND-OVER
  input  logic             out_start,
  input  logic             out_set,
  output logic             out_read_done,

  // BANK READS
  output logic             pix_set,
  output logic [3:0]       pix_rd_en,
  output logic [8:0]       pix_rd_addr,
  input  logic [3:0][31:0] pix_rd_data,

  // PIXEL STREAM
  output logic [31:0]      m_axis_tdata,
  output logic             m_axis_tvalid,
  output logic             m_axis_tlast,
  input  logic             m_axis_tready,

  // STATUS
  output logic             ev_tile_output,
  output logic             st_output
);

  // Reads in flight or buffered, enough to cover the eight cycles from a
  // read decision to the return of its credit at full rate
  localparam logic [3:0] CREDITS = 4'd8;

  // FUNCTIONS
  // Address in bank 0 of spatial row r and word w after the level-2 row pass
  function automatic logic [8:0] level2_place(input logic [4:0] row, input logic [3:0] word);
    if (!row[0] && !word[0]) begin
      level2_place = {1'b0, row[1], row[4:2], 1'b0, word[1], word[3:2]};
    end else begin
      level2_place = {row[0], row[4:1], word[0], word[3:1]};
    end
  endfunction

  function automatic logic [11:0] pixel(input logic signed [15:0] sample);
    logic signed [16:0] rounded;
    logic signed [14:0] shifted;
    rounded = 17'(sample) + 17'sd2;
    shifted = 15'(rounded >>> 2) + 15'sd2048;
    if (shifted < 15'sd0) begin
      pixel = 12'd0;
    end else if (shifted > 15'sd4095) begin
      pixel = 12'd4095;
    end else begin
      pixel = shifted[11:0];
    end
  endfunction

  // RASTER READER
  logic        reading;
  logic        read_set;
  logic [10:0] beat;
  logic [3:0]  outstanding;
  logic        issue;
  logic        transfer;
  logic [5:0]  row;
  logic [4:0]  word;
  logic [1:0]  read_bank;
  logic [8:0]  read_addr;
  logic        read_end;

  assign issue    = reading & (outstanding != CREDITS);
  assign transfer = m_axis_tvalid & m_axis_tready;

  // Raster row y and word u sit in bank 2 * y[0] + u[0]
  assign row       = beat[10:5];
  assign word      = beat[4:0];
  assign read_bank = {row[0], word[0]};
  assign read_addr = (read_bank == 2'd0) ? level2_place(row[5:1], word[4:1]) : {row[5:1], word[4:1]};

  // The set is handed back one cycle after the last read request, so the
  // clear of the last word is written before a new tile can read it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading       <= 1'b0;
      read_set      <= 1'b0;
      beat          <= 11'd0;
      outstanding   <= 4'd0;
      read_end      <= 1'b0;
      out_read_done <= 1'b0;
    end else begin
      outstanding   <= outstanding + {3'd0, issue} - {3'd0, transfer};
      read_end      <= 1'b0;
      out_read_done <= read_end;
      if (out_start) begin
        reading  <= 1'b1;
        read_set <= out_set;
        beat     <= 11'd0;
      end else if (issue) begin
        beat <= beat + 11'd1;
        if (beat == 11'd2047) begin
          reading  <= 1'b0;
          read_end <= 1'b1;
        end
      end
    end
  end

  // Read requests leave registered; their tags follow the data out of the
  // bank read register three cycles later.
  logic             request_last;
  logic [3:1]       tag_valid;
  logic [3:1]       tag_last;
  logic [3:1][1:0]  tag_bank;
  logic [1:0]       request_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_rd_en <= 4'd0;
      tag_valid <= '0;
    end else begin
      pix_rd_en <= issue ? (4'd1 << read_bank) : 4'd0;
      tag_valid <= {tag_valid[2:1], |pix_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    pix_rd_addr  <= read_addr;
    pix_set      <= read_set;
    request_bank <= read_bank;
    request_last <= beat == 11'd2047;
    tag_last     <= {tag_last[2:1], request_last};
    tag_bank     <= {tag_bank[2:1], request_bank};
  end

  // INPUT REGISTER
  logic        sample_valid;
  logic        sample_last;
  logic [31:0] sample_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= tag_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    sample_last <= tag_last[3];
    sample_word <= pix_rd_data[tag_bank[3]];
  end

  // SKID BUFFER
  logic [7:0][24:0] buffer;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       buffer_count;
  logic             buffer_pop;
  logic [24:0]      buffer_head;

  assign buffer_head = buffer[read_pointer];
  assign buffer_pop  = (buffer_count != 4'd0) & (~m_axis_tvalid | m_axis_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      buffer_count  <= 4'd0;
    end else begin
      buffer_count <= buffer_count + {3'd0, sample_valid} - {3'd0, buffer_pop};
      if (sample_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (buffer_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      buffer[write_pointer] <= {sample_last, pixel(sample_word[31:16]), pixel(sample_word[15:0])};
    end
  end

  // OUTPUT REGISTER
  logic output_clk;

  clock_gate u_output_gate (
    .clk     (clk),
    .enable  (buffer_pop),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= (buffer_count != 4'd0) | (m_axis_tvalid & ~m_axis_tready);
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else begin
      m_axis_tlast <= buffer_head[24];
    end
  end

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= {4'd0, buffer_head[23:12], 4'd0, buffer_head[11:0]};
  end

  // STATUS
  // Tiles handed over and not yet sent, at most one reading and one draining
  logic [1:0] tiles_open;
  logic       tile_sent;

  assign tile_sent = transfer & m_axis_tlast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tiles_open     <= 2'd0;
      ev_tile_output <= 1'b0;
    end else begin
      tiles_open     <= tiles_open + {1'b0, out_start} - {1'b0, tile_sent};
      ev_tile_output <= tile_sent;
    end
  end

  assign st_output = tiles_open != 2'd0;

endmodule
