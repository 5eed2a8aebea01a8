// A lane fed only as the transform control feeds it, for the equivalence checks of the lane.
module lane_rules (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        want_column,
  input  logic [3:0]  stop,
  input  logic        offer,        // a word pair may start while no line is open
  input  logic        want_high,
  input  logic        want_first,
  input  logic        want_last,
  input  logic        in_raw,
  input  logic [31:0] in_word,
  output logic        out_valid,
  output logic [31:0] out_word
);

  // INPUT RULES
  // Words come in pairs, low band first, and the pairs of a line come back to
  // back. A gap can only follow the last pair of a line, and the pair after a
  // gap opens a line. The pass, and with it column, changes only while the
  // lane holds no word: every word in has come out again.
  logic       high_next;
  logic       line_open;
  logic [5:0] words_inside;
  logic       column_held;
  logic       column;
  logic       in_valid;
  logic       in_high;
  logic       in_first;

  assign in_valid = high_next | line_open | offer;
  assign in_high  = in_valid ? high_next : want_high;
  assign in_first = want_first | (in_valid & high_next & ~line_open);
  assign column   = (words_inside == 6'd0) ? want_column : column_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_next    <= 1'b0;
      line_open    <= 1'b0;
      words_inside <= 6'd0;
    end else begin
      if (in_valid) begin
        high_next <= ~high_next;
        if (high_next) begin
          line_open <= ~want_last;
        end
      end
      words_inside <= words_inside + 6'(in_valid) - 6'(out_valid);
    end
  end

  always_ff @(posedge clk) begin
    column_held <= column;
  end

  // LANE
  lane u_lane (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .column    (column),
    .stop      (stop),
    .in_valid  (in_valid),
    .in_high   (in_high),
    .in_first  (in_first),
    .in_last   (want_last),
    .in_raw    (in_raw),
    .in_word   (in_word),
    .out_valid (out_valid),
    .out_word  (out_word)
  );

endmodule
