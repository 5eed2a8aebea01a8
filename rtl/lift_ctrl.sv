// Buffer-set ownership, transform pass schedule, lane routing and the clear after reset.
module lift_ctrl (
  input  logic             clk,
  input  logic             rst_n,

  // DECODER
  input  logic             dec_start,
  input  logic             dec_done,
  input  logic [3:0]       dec_stop,
  output logic             set_free,
  output logic             dec_set,
  output logic             clear_done,

  // BANKS
  output logic             clear_en,
  output logic [8:0]       clear_addr,
  output logic             xfm_set,
  output logic [3:0]       xfm_rd_en,
  output logic [3:0][8:0]  xfm_rd_addr,
  output logic [3:0]       xfm_wr_en,
  output logic [3:0][8:0]  xfm_wr_addr,
  output logic [3:0][31:0] xfm_wr_data,
  input  logic [3:0][31:0] xfm_rd_data,

  // LANES
  output logic             lane_column,
  output logic [3:0]       lane_stop,
  output logic [1:0]       lane_in_valid,
  output logic [1:0]       lane_in_high,
  output logic [1:0]       lane_in_first,
  output logic [1:0]       lane_in_last,
  output logic [1:0]       lane_in_raw,
  output logic [1:0][31:0] lane_in_word,
  input  logic [1:0]       lane_out_valid,
  input  logic [1:0][31:0] lane_out_word,

  // PIXEL OUTPUT
  output logic             out_start,
  output logic             out_set,
  input  logic             out_read_done,

  // STATUS
  output logic             xform_done,
  output logic [11:0]      xform_cycles,
  output logic             st_transforming
);

  // SET STATES
  localparam logic [2:0] FREE         = 3'd0;
  localparam logic [2:0] DECODING     = 3'd1;
  localparam logic [2:0] DECODED      = 3'd2;
  localparam logic [2:0] TRANSFORMING = 3'd3;
  localparam logic [2:0] OUTPUT       = 3'd4;

  localparam logic [2:0] LAST_PASS = 3'd5;

  // A command issued with dec_done is written five edges later, so the
  // first transform read must wait two cycles; one more is kept as margin.
  localparam logic [2:0] DRAIN_CYCLES = 3'd3;

  logic [1:0][2:0] set_state;
  logic [1:0][3:0] set_stop;
  logic [1:0][2:0] set_drain;
  logic            decode_pointer;
  logic            transform_pointer;
  logic            output_pointer;
  logic            output_busy;

  // CLEAR AFTER RESET
  logic       clearing;
  logic [8:0] clear_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_count <= 9'd0;
      clear_done  <= 1'b0;
    end else if (clearing) begin
      clear_count <= clear_count + 9'd1;
      if (clear_count == 9'd511) begin
        clearing   <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  assign clear_en   = clearing;
  assign clear_addr = clear_count;

  // TRANSFORM SEQUENCER
  logic        busy;
  logic [2:0]  pass;
  logic        reading;
  logic [9:0]  read_index;
  logic [9:0]  write_index;
  logic [9:0]  pass_last;
  logic [11:0] cycle_count;
  logic        two_lanes;
  logic        transform_start;
  logic        pass_end;
  logic        transform_end;

  always_comb begin
    case (pass)
      3'd0,
      3'd1:    pass_last = 10'd127;
      3'd2,
      3'd3:    pass_last = 10'd511;
      default: pass_last = 10'd1023;
    endcase
  end

  assign two_lanes       = pass[2];
  assign transform_start = ~busy & (set_state[transform_pointer] == DECODED) & (set_drain[transform_pointer] == 3'd0);
  assign pass_end        = busy & lane_out_valid[0] & (write_index == pass_last);
  assign transform_end   = pass_end & (pass == LAST_PASS);

  // A pass begins the cycle after the previous one wrote its last word, so
  // its first read is sampled by the macro after that write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      pass        <= 3'd0;
      reading     <= 1'b0;
      read_index  <= 10'd0;
      write_index <= 10'd0;
      cycle_count <= 12'd0;
    end else begin
      if (transform_start) begin
        busy        <= 1'b1;
        pass        <= 3'd0;
        reading     <= 1'b1;
        read_index  <= 10'd0;
        write_index <= 10'd0;
        cycle_count <= 12'd0;
      end else if (busy) begin
        if (cycle_count != 12'hfff) begin
          cycle_count <= cycle_count + 12'd1;
        end
        if (reading) begin
          read_index <= read_index + 10'd1;
          if (read_index == pass_last) begin
            reading <= 1'b0;
          end
        end
        if (lane_out_valid[0]) begin
          write_index <= write_index + 10'd1;
        end
        if (pass_end) begin
          write_index <= 10'd0;
          read_index  <= 10'd0;
          if (pass == LAST_PASS) begin
            busy <= 1'b0;
          end else begin
            pass    <= pass + 3'd1;
            reading <= 1'b1;
          end
        end
      end
    end
  end

  // TRANSFORM TIME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xform_done   <= 1'b0;
      xform_cycles <= 12'd0;
    end else begin
      xform_done <= transform_end;
      if (transform_end) begin
        xform_cycles <= (cycle_count == 12'hfff) ? cycle_count : cycle_count + 12'd1;
      end
    end
  end

  assign st_transforming = busy;

  // READ REQUESTS
  logic [1:0][1:0] read_bank;
  logic [1:0][8:0] read_addr;
  logic [1:0]      read_first;
  logic [1:0]      read_last;
  logic [1:0]      read_raw;
  logic [1:0]      read_valid;

  for (genvar l = 0; l < 2; l++) begin : g_read
    lift_addr u_read_addr (
      .pass  (pass),
      .lane  (1'(l)),
      .index (read_index),
      .bank  (read_bank[l]),
      .addr  (read_addr[l]),
      .first (read_first[l]),
      .last  (read_last[l]),
      .raw   (read_raw[l])
    );
  end

  assign read_valid[0] = busy & reading;
  assign read_valid[1] = busy & reading & two_lanes;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      xfm_rd_en[q] = (read_valid[0] & (read_bank[0] == 2'(q))) | (read_valid[1] & (read_bank[1] == 2'(q)));
      xfm_rd_addr[q] = (read_bank[0] == 2'(q)) ? read_addr[0] : read_addr[1];
    end
  end

  // Word tags travel with the read until its data leaves the bank read
  // register three cycles later.
  logic [3:1][1:0]      tag_valid;
  logic [3:1][1:0]      tag_high;
  logic [3:1][1:0]      tag_first;
  logic [3:1][1:0]      tag_last;
  logic [3:1][1:0]      tag_raw;
  logic [3:1][1:0][1:0] tag_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:1], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_high  <= {tag_high[2:1], {2{read_index[0]}}};
    tag_first <= {tag_first[2:1], read_first};
    tag_last  <= {tag_last[2:1], read_last};
    tag_raw   <= {tag_raw[2:1], read_raw};
    tag_bank  <= {tag_bank[2:1], read_bank};
  end

  // LANE INPUTS
  assign lane_column   = ~pass[0];
  assign lane_stop     = set_stop[transform_pointer];
  assign lane_in_valid = tag_valid[3];
  assign lane_in_high  = tag_high[3];
  assign lane_in_first = tag_first[3];
  assign lane_in_last  = tag_last[3];
  assign lane_in_raw   = tag_raw[3];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_in_word[l] = xfm_rd_data[tag_bank[3][l]];
    end
  end

  // WRITE REQUESTS
  // Both lanes leave a word on the same cycles, in read order, so one write
  // index serves both.
  logic [1:0][1:0] write_bank;
  logic [1:0][8:0] write_addr;

  for (genvar l = 0; l < 2; l++) begin : g_write
    lift_addr u_write_addr (
      .pass  (pass),
      .lane  (1'(l)),
      .index (write_index),
      .bank  (write_bank[l]),
      .addr  (write_addr[l]),
      .first (),
      .last  (),
      .raw   ()
    );
  end

  logic [3:0] write_lane0;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      write_lane0[q] = lane_out_valid[0] & (write_bank[0] == 2'(q));
      xfm_wr_en[q]   = write_lane0[q] | (lane_out_valid[1] & (write_bank[1] == 2'(q)));
      xfm_wr_addr[q] = write_lane0[q] ? write_addr[0] : write_addr[1];
      xfm_wr_data[q] = write_lane0[q] ? lane_out_word[0] : lane_out_word[1];
    end
  end

  assign xfm_set = transform_pointer;

  // BUFFER SETS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_state         <= {FREE, FREE};
      set_stop          <= '0;
      set_drain         <= '0;
      decode_pointer    <= 1'b0;
      transform_pointer <= 1'b0;
      output_pointer    <= 1'b0;
      output_busy       <= 1'b0;
      out_start         <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (set_drain[k] != 3'd0) begin
          set_drain[k] <= set_drain[k] - 3'd1;
        end
      end

      if (dec_start) begin
        set_state[decode_pointer] <= DECODING;
      end

      if (dec_done) begin
        set_state[decode_pointer] <= DECODED;
        set_stop[decode_pointer]  <= dec_stop;
        set_drain[decode_pointer] <= DRAIN_CYCLES;
        decode_pointer            <= ~decode_pointer;
      end

      if (transform_start) begin
        set_state[transform_pointer] <= TRANSFORMING;
      end

      if (transform_end) begin
        set_state[transform_pointer] <= OUTPUT;
        transform_pointer            <= ~transform_pointer;
      end

      out_start <= 1'b0;
      if (~output_busy & (set_state[output_pointer] == OUTPUT)) begin
        out_start   <= 1'b1;
        output_busy <= 1'b1;
      end

      if (out_read_done) begin
        set_state[output_pointer] <= FREE;
        output_pointer            <= ~output_pointer;
        output_busy               <= 1'b0;
      end
    end
  end

  assign out_set  = output_pointer;
  assign set_free = clear_done & (set_state[decode_pointer] == FREE);
  assign dec_set  = decode_pointer;

endmodule
