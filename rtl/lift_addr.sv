// Bank, address and line tags of a transform word, from its pass and word index.
module lift_addr (
  input  logic [2:0] pass,
  input  logic       lane,
  input  logic [9:0] index,        // word index in the pass, bit 0 selects the high-band word
  output logic [1:0] bank,
  output logic [8:0] addr,
  output logic       first,
  output logic       last,
  output logic       raw
);

  // Address in bank 0 of spatial row r and word w after the level-2 row pass
  function automatic logic [8:0] level2_place(input logic [4:0] row, input logic [3:0] word);
    if (!row[0] && !word[0]) begin
      level2_place = {1'b0, row[1], row[4:2], 1'b0, word[1], word[3:2]};
    end else begin
      level2_place = {row[0], row[4:1], word[0], word[3:1]};
    end
  endfunction

  logic high;

  assign high = index[0];

  always_comb begin
    bank  = 2'd0;
    addr  = 9'd0;
    first = 1'b0;
    last  = 1'b0;
    raw   = 1'b0;
    case (pass)

      // Level 3 columns: word column index[6:4], pair index[3:1]
      3'd0: begin
        addr  = {1'b0, high, index[3:1], 1'b0, index[6:4]};
        first = index[3:1] == 3'd0;
        last  = index[3:1] == 3'd7;
        raw   = 1'b1;
      end

      // Level 3 rows: bank row index[6:3], pair index[2:1]
      3'd1: begin
        addr  = {1'b0, index[6:3], 1'b0, high, index[2:1]};
        first = index[2:1] == 2'd0;
        last  = index[2:1] == 2'd3;
      end

      // Level 2 columns: bank word column index[8:5], pair index[4:1]
      3'd2: begin
        if (high) begin
          if (index[8]) begin
            addr = {1'b1, index[4:1], index[8:5]};
          end else begin
            addr = {1'b1, index[4:1], 1'b0, index[6:5], index[7]};
          end
        end else begin
          if (index[8]) begin
            addr = {1'b0, index[4:1], index[8:5]};
          end else begin
            addr = {1'b0, index[1], index[4:2], index[8:5]};
          end
        end
        first = index[4:1] == 4'd0;
        last  = index[4:1] == 4'd15;
        raw   = high | index[8];
      end

      // Level 2 rows: spatial row index[8:4], pair index[3:1]
      3'd3: begin
        if (high) begin
          addr = {index[4], index[8:5], 1'b1, index[3:1]};
        end else if (!index[4]) begin
          addr = {1'b0, index[5], index[8:6], 1'b0, index[1], index[3:2]};
        end else begin
          addr = {1'b1, index[8:5], 1'b0, index[3:1]};
        end
        first = index[3:1] == 3'd0;
        last  = index[3:1] == 3'd7;
      end

      // Level 1 columns: word column index[9:6], pair index[5:1]; lane 0
      // takes the left half from banks 0 and 2, lane 1 the right half
      3'd4: begin
        if (lane) begin
          bank = high ? 2'd3 : 2'd1;
          addr = {index[5:1], index[9:6]};
          raw  = 1'b1;
        end else if (high) begin
          bank = 2'd2;
          addr = {index[5:1], index[9:6]};
          raw  = 1'b1;
        end else begin
          bank = 2'd0;
          addr = level2_place(index[5:1], index[9:6]);
        end
        first = index[5:1] == 5'd0;
        last  = index[5:1] == 5'd31;
      end

      // Level 1 rows: spatial row 2 * index[9:5] + lane, pair index[4:1]
      default: begin
        bank = {lane, high};
        if (!lane && !high) begin
          addr = level2_place(index[9:5], index[4:1]);
        end else begin
          addr = {index[9:5], index[4:1]};
        end
        first = index[4:1] == 4'd0;
        last  = index[4:1] == 4'd15;
      end
    endcase
  end

endmodule
