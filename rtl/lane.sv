// Lifting lane: one sample pair a cycle through the scalings and the four lifting steps.
module lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        column,       // column pass: pairs A and B come from two columns
  input  logic [3:0]  stop,         // STOP of the tile, for reconstruction
  input  logic        in_valid,
  input  logic        in_high,      // high-band word, second of a word pair
  input  logic        in_first,     // word pair opens a line
  input  logic        in_last,      // word pair closes a line
  input  logic        in_raw,       // word holds sign-magnitude coefficients
  input  logic [31:0] in_word,
  output logic        out_valid,
  output logic [31:0] out_word
);

  // CONSTANTS
  localparam logic [11:0] ROUND_BELOW = 12'h7ff;

  // FUNCTIONS
  function automatic logic signed [17:0] saturate18(input logic signed [33:0] value);
    if (value > 34'sd131071) begin
      saturate18 = 18'sd131071;
    end else if (value < -34'sd131072) begin
      saturate18 = -18'sd131072;
    end else begin
      saturate18 = value[17:0];
    end
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate16 = 16'h7fff;
    end else if (value < -18'sd32768) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  // Sign-magnitude coefficient to sample word. Bits below STOP are never set
  // in a decoded magnitude, so adding the half step is an OR, and 4 * v stays
  // within 16 bits without saturation.
  function automatic logic [15:0] reconstruct(input logic [15:0] coefficient, input logic [12:0] half_step);
    logic [12:0] magnitude;
    logic [15:0] scaled;
    magnitude = coefficient[12:0] | half_step;
    scaled = {1'b0, magnitude, 2'b00};
    if (coefficient[12:0] == 13'd0) begin
      reconstruct = 16'd0;
    end else if (coefficient[15]) begin
      reconstruct = -scaled;
    end else begin
      reconstruct = scaled;
    end
  endfunction

  // Final add of a lifting step: x - ((p1 + p2 + 2048) >>> 12), folded into
  // one sum with the rounding carried by the low ones of {x, 0x7ff}.
  function automatic logic signed [17:0] lift_final(input logic signed [17:0] x,
                                                    input logic signed [32:0] p1,
                                                    input logic signed [32:0] p2);
    logic signed [33:0] total;
    total = 34'($signed({x, ROUND_BELOW})) - p1 - p2;
    lift_final = saturate18(total >>> 12);
  endfunction

  // CLOCK GATE
  logic lane_clk;
  logic busy;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (busy),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  // INPUT REGISTER
  logic        word_valid;
  logic        word_high;
  logic        word_first;
  logic        word_last;
  logic        word_raw;
  logic [31:0] word_data;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    word_high  <= in_high;
    word_first <= in_first;
    word_last  <= in_last;
    word_raw   <= in_raw;
    word_data  <= in_word;
  end

  // RECONSTRUCTION AND PAIRING
  logic [12:0] half_step;
  logic [31:0] word_samples;
  logic [31:0] low_word;
  logic        pair_b_valid;
  logic [15:0] pair_b_s;
  logic [15:0] pair_b_d;
  logic        pair_b_first;
  logic        pair_b_last;

  always_comb begin
    half_step = 13'd0;
    if (stop != 4'd0) begin
      half_step[stop - 4'd1] = 1'b1;
    end
  end

  assign word_samples = word_raw ? {reconstruct(word_data[31:16], half_step), reconstruct(word_data[15:0], half_step)}
                                 : word_data;

  // Element stage: pair A leaves with the high word, pair B one cycle later
  logic                     e1_valid;
  logic                     e1_second;
  logic                     e1_first;
  logic                     e1_last;
  logic signed [15:0]       e1_s;
  logic signed [15:0]       e1_d;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid     <= 1'b0;
      pair_b_valid <= 1'b0;
    end else begin
      e1_valid     <= (word_valid & word_high) | pair_b_valid;
      pair_b_valid <= word_valid & word_high;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (word_valid & ~word_high) begin
      low_word <= word_samples;
    end
    if (word_valid & word_high) begin
      e1_second    <= 1'b0;
      e1_first     <= word_first;
      e1_last      <= word_last & column;
      e1_s         <= low_word[15:0];
      e1_d         <= word_samples[15:0];
      pair_b_s     <= low_word[31:16];
      pair_b_d     <= word_samples[31:16];
      pair_b_first <= word_first & column;
      pair_b_last  <= word_last;
    end else begin
      e1_second <= 1'b1;
      e1_first  <= pair_b_first;
      e1_last   <= pair_b_last;
      e1_s      <= pair_b_s;
      e1_d      <= pair_b_d;
    end
  end

  // SCALING
  // K = 4096 + 1024 - 64 - 16 - 1, KINV = 4096 - 1024 + 256 + 2
  logic signed [32:0] s_in;
  logic signed [32:0] d_in;
  logic               e2_valid;
  logic               e2_second;
  logic               e2_first;
  logic               e2_last;
  logic signed [32:0] e2_s_part1;
  logic signed [32:0] e2_s_part2;
  logic signed [32:0] e2_d_part1;
  logic signed [32:0] e2_d_part2;

  assign s_in = 33'(e1_s);
  assign d_in = 33'(e1_d);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    e2_second  <= e1_second;
    e2_first   <= e1_first;
    e2_last    <= e1_last;
    e2_s_part1 <= (s_in <<< 12) + (s_in <<< 10) - (s_in <<< 6);
    e2_s_part2 <= 33'sd2048 - (s_in <<< 4) - s_in;
    e2_d_part1 <= (d_in <<< 12) - (d_in <<< 10) + (d_in <<< 8);
    e2_d_part2 <= 33'sd2048 + (d_in <<< 1);
  end

  // The scaled range stays within 18 bits, so no saturation is needed here
  logic               e3_valid;
  logic               e3_second;
  logic               e3_first;
  logic               e3_last;
  logic signed [17:0] e3_s;
  logic signed [17:0] e3_d;
  logic signed [32:0] scaled_s;
  logic signed [32:0] scaled_d;

  assign scaled_s = e2_s_part1 + e2_s_part2;
  assign scaled_d = e2_d_part1 + e2_d_part2;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    e3_second <= e2_second;
    e3_first  <= e2_first;
    e3_last   <= e2_last;
    e3_s      <= scaled_s[29:12];
    e3_d      <= scaled_d[29:12];
  end

  // STEP DELTA: S UPDATE FROM D[N-1] AND D[N]
  logic signed [17:0] delta_back1;
  logic signed [17:0] delta_back2;
  logic signed [17:0] delta_previous;
  logic               e4_valid;
  logic               e4_second;
  logic               e4_first;
  logic               e4_last;
  logic signed [17:0] e4_s;
  logic signed [17:0] e4_d;
  logic signed [18:0] e4_sum;

  assign delta_previous = e3_first ? e3_d : (column ? delta_back2 : delta_back1);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
    end else begin
      e4_valid <= e3_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    delta_back1 <= e3_d;
    delta_back2 <= delta_back1;
    e4_second   <= e3_second;
    e4_first    <= e3_first;
    e4_last     <= e3_last;
    e4_s        <= e3_s;
    e4_d        <= e3_d;
    e4_sum      <= 19'(delta_previous) + 19'(e3_d);
  end

  // DELTA = 2048 - 256 + 32 - 8 + 1
  logic signed [32:0] delta_sum;
  logic               e5_valid;
  logic               e5_second;
  logic               e5_first;
  logic               e5_last;
  logic signed [17:0] e5_s;
  logic signed [17:0] e5_d;
  logic signed [32:0] e5_part1;
  logic signed [32:0] e5_part2;

  assign delta_sum = 33'(e4_sum);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      e5_valid <= 1'b0;
    end else begin
      e5_valid <= e4_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    e5_second <= e4_second;
    e5_first  <= e4_first;
    e5_last   <= e4_last;
    e5_s      <= e4_s;
    e5_d      <= e4_d;
    e5_part1  <= (delta_sum <<< 11) - (delta_sum <<< 8) + (delta_sum <<< 5);
    e5_part2  <= delta_sum - (delta_sum <<< 3);
  end

  logic               e6_valid;
  logic               e6_second;
  logic               e6_first;
  logic               e6_last;
  logic signed [17:0] e6_s;
  logic signed [17:0] e6_d;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      e6_valid <= 1'b0;
    end else begin
      e6_valid <= e5_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    e6_second <= e5_second;
    e6_first  <= e5_first;
    e6_last   <= e5_last;
    e6_s      <= lift_final(e5_s, e5_part1, e5_part2);
    e6_d      <= e5_d;
  end

  // STEP GAMMA: D UPDATE FROM S[N] AND S[N+1]
  // Two delay stages hold the element until its successor has its S
  logic               e7_valid;
  logic               e7_second;
  logic               e7_first;
  logic               e7_last;
  logic signed [17:0] e7_s;
  logic signed [17:0] e7_d;
  logic               e8_valid;
  logic               e8_second;
  logic               e8_first;
  logic               e8_last;
  logic signed [17:0] e8_s;
  logic signed [17:0] e8_d;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      e7_valid <= 1'b0;
      e8_valid <= 1'b0;
    end else begin
      e7_valid <= e6_valid;
      e8_valid <= e7_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    e7_second <= e6_second;
    e7_first  <= e6_first;
    e7_last   <= e6_last;
    e7_s      <= e6_s;
    e7_d      <= e6_d;
    e8_second <= e7_second;
    e8_first  <= e7_first;
    e8_last   <= e7_last;
    e8_s      <= e7_s;
    e8_d      <= e7_d;
  end

  logic signed [17:0] gamma_next;
  logic               e9_valid;
  logic               e9_second;
  logic               e9_first;
  logic               e9_last;
  logic signed [17:0] e9_s;
  logic signed [17:0] e9_d;
  logic signed [18:0] e9_sum;

  assign gamma_next = e8_last ? e8_s : (column ? e6_s : e7_s);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      e9_valid <= 1'b0;
    end else begin
      e9_valid <= e8_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    e9_second <= e8_second;
    e9_first  <= e8_first;
    e9_last   <= e8_last;
    e9_s      <= e8_s;
    e9_d      <= e8_d;
    e9_sum    <= 19'(e8_s) + 19'(gamma_next);
  end

  // GAMMA = 4096 - 512 + 32
  logic signed [32:0] gamma_sum;
  logic               e10_valid;
  logic               e10_second;
  logic               e10_first;
  logic               e10_last;
  logic signed [17:0] e10_s;
  logic signed [17:0] e10_d;
  logic signed [32:0] e10_part1;

  assign gamma_sum = 33'(e9_sum);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      e10_valid <= 1'b0;
    end else begin
      e10_valid <= e9_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    e10_second <= e9_second;
    e10_first  <= e9_first;
    e10_last   <= e9_last;
    e10_s      <= e9_s;
    e10_d      <= e9_d;
    e10_part1  <= (gamma_sum <<< 12) - (gamma_sum <<< 9) + (gamma_sum <<< 5);
  end

  logic               e11_valid;
  logic               e11_second;
  logic               e11_first;
  logic               e11_last;
  logic signed [17:0] e11_s;
  logic signed [17:0] e11_d;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      e11_valid <= 1'b0;
    end else begin
      e11_valid <= e10_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    e11_second <= e10_second;
    e11_first  <= e10_first;
    e11_last   <= e10_last;
    e11_s      <= e10_s;
    e11_d      <= lift_final(e10_d, e10_part1, 33'sd0);
  end

  // STEP BETA: S UPDATE FROM D[N-1] AND D[N]
  logic signed [17:0] beta_back1;
  logic signed [17:0] beta_back2;
  logic signed [17:0] beta_previous;
  logic               e12_valid;
  logic               e12_second;
  logic               e12_last;
  logic signed [17:0] e12_s;
  logic signed [17:0] e12_d;
  logic signed [18:0] e12_sum;

  assign beta_previous = e11_first ? e11_d : (column ? beta_back2 : beta_back1);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      e12_valid <= 1'b0;
    end else begin
      e12_valid <= e11_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    beta_back1 <= e11_d;
    beta_back2 <= beta_back1;
    e12_second <= e11_second;
    e12_last   <= e11_last;
    e12_s      <= e11_s;
    e12_d      <= e11_d;
    e12_sum    <= 19'(beta_previous) + 19'(e11_d);
  end

  // BETA = -256 + 32 + 8 - 1
  logic signed [32:0] beta_sum;
  logic               e13_valid;
  logic               e13_second;
  logic               e13_last;
  logic signed [17:0] e13_s;
  logic signed [17:0] e13_d;
  logic signed [32:0] e13_part1;
  logic signed [32:0] e13_part2;

  assign beta_sum = 33'(e12_sum);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      e13_valid <= 1'b0;
    end else begin
      e13_valid <= e12_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    e13_second <= e12_second;
    e13_last   <= e12_last;
    e13_s      <= e12_s;
    e13_d      <= e12_d;
    e13_part1  <= (beta_sum <<< 5) + (beta_sum <<< 3) - (beta_sum <<< 8);
    e13_part2  <= -beta_sum;
  end

  logic               e14_valid;
  logic               e14_second;
  logic               e14_last;
  logic signed [17:0] e14_s;
  logic signed [17:0] e14_d;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      e14_valid <= 1'b0;
    end else begin
      e14_valid <= e13_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    e14_second <= e13_second;
    e14_last   <= e13_last;
    e14_s      <= lift_final(e13_s, e13_part1, e13_part2);
    e14_d      <= e13_d;
  end

  // STEP ALPHA: D UPDATE FROM S[N] AND S[N+1]
  logic               e15_valid;
  logic               e15_second;
  logic               e15_last;
  logic signed [17:0] e15_s;
  logic signed [17:0] e15_d;
  logic               e16_valid;
  logic               e16_second;
  logic               e16_last;
  logic signed [17:0] e16_s;
  logic signed [17:0] e16_d;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      e15_valid <= 1'b0;
      e16_valid <= 1'b0;
    end else begin
      e15_valid <= e14_valid;
      e16_valid <= e15_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    e15_second <= e14_second;
    e15_last   <= e14_last;
    e15_s      <= e14_s;
    e15_d      <= e14_d;
    e16_second <= e15_second;
    e16_last   <= e15_last;
    e16_s      <= e15_s;
    e16_d      <= e15_d;
  end

  logic signed [17:0] alpha_next;
  logic               e17_valid;
  logic               e17_second;
  logic signed [17:0] e17_s;
  logic signed [17:0] e17_d;
  logic signed [18:0] e17_sum;

  assign alpha_next = e16_last ? e16_s : (column ? e14_s : e15_s);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      e17_valid <= 1'b0;
    end else begin
      e17_valid <= e16_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    e17_second <= e16_second;
    e17_s      <= e16_s;
    e17_d      <= e16_d;
    e17_sum    <= 19'(e16_s) + 19'(alpha_next);
  end

  // ALPHA = -(4096 + 2048 + 256 + 64 + 32 + 1)
  logic signed [32:0] alpha_sum;
  logic               e18_valid;
  logic               e18_second;
  logic signed [17:0] e18_s;
  logic signed [17:0] e18_d;
  logic signed [32:0] e18_part1;
  logic signed [32:0] e18_part2;

  assign alpha_sum = 33'(e17_sum);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      e18_valid <= 1'b0;
    end else begin
      e18_valid <= e17_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    e18_second <= e17_second;
    e18_s      <= e17_s;
    e18_d      <= e17_d;
    e18_part1  <= -((alpha_sum <<< 12) + (alpha_sum <<< 11) + (alpha_sum <<< 8));
    e18_part2  <= -((alpha_sum <<< 6) + (alpha_sum <<< 5) + alpha_sum);
  end

  logic               e19_valid;
  logic               e19_second;
  logic signed [17:0] e19_s;
  logic signed [17:0] e19_d;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      e19_valid <= 1'b0;
    end else begin
      e19_valid <= e18_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    e19_second <= e18_second;
    e19_s      <= e18_s;
    e19_d      <= lift_final(e18_d, e18_part1, e18_part2);
  end

  // OUTPUT WORDS
  // Column pass: low word {s_B, s_A}, high word {d_B, d_A}.
  // Row pass: low word {d_A, s_A}, high word {d_B, s_B}.
  logic [15:0] final_s;
  logic [15:0] final_d;
  logic [15:0] hold_s;
  logic [15:0] hold_d;
  logic        high_pending;
  logic [31:0] high_word;

  assign final_s = saturate16(e19_s);
  assign final_d = saturate16(e19_d);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      high_pending <= 1'b0;
    end else begin
      out_valid    <= (e19_valid & e19_second) | high_pending;
      high_pending <= e19_valid & e19_second;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (e19_valid & ~e19_second) begin
      hold_s <= final_s;
      hold_d <= final_d;
    end
    if (e19_valid & e19_second) begin
      out_word  <= column ? {final_s, hold_s} : {hold_d, hold_s};
      high_word <= column ? {final_d, hold_d} : {final_d, final_s};
    end else begin
      out_word <= high_word;
    end
  end

  // ACTIVITY
  assign busy = in_valid | word_valid | e1_valid | pair_b_valid | e2_valid | e3_valid | e4_valid
              | e5_valid | e6_valid | e7_valid | e8_valid | e9_valid | e10_valid | e11_valid
              | e12_valid | e13_valid | e14_valid | e15_valid | e16_valid | e17_valid | e18_valid
              | e19_valid | high_pending | out_valid;

endmodule
