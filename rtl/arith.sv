// Adaptive binary arithmetic decoder with 32 context states.
module arith
  import arith_tables::*;
(
  input  logic        clk,
  input  logic        scan_en,

  // TILE START
  input  logic        tile_init,       // clear contexts, RANGE 510, OFFSET from the window

  // BIT WINDOW
  input  logic [15:0] win_bits,
  input  logic        win_valid,
  output logic [3:0]  win_take,

  // DECISIONS
  input  logic        dec_valid,       // a decision waits in the current registers
  input  logic [3:0][4:0] next_options,  // contexts that the next decision can use
  input  logic [1:0]  next_choice0,    // option taken if this decision gives 0
  input  logic [1:0]  next_choice1,    // option taken if this decision gives 1
  output logic        dec_fire,
  output logic        dec_bit
);

  // CURRENT DECISION
  logic [8:0]  range_q;
  logic [8:0]  offset_q;
  logic [4:0]  context_q;
  logic [5:0]  state_q;
  logic        mps_q;
  logic [31:0] row;                 // LPS ranges of state_q for the four quarters
  logic [1:0][31:0] row_q;          // rows of both candidates
  logic        row_pick_q;

  // CONTEXT STATES
  logic [31:0][6:0] contexts_q;     // {MPS, state} per context
  logic [31:0]      context_clk;
  logic [31:0]      context_write;
  logic [6:0]       context_next;

  logic        init_fire;
  logic [7:0]  lps_range;
  logic [8:0]  mps_range;
  logic [9:0]  difference;
  logic        lps;
  logic [2:0]  lps_shift;
  logic [1:0]  mps_shift;
  logic [8:0]  range_next;
  logic [8:0]  offset_lps;
  logic [8:0]  offset_mps;
  logic [8:0]  offset_next;

  function automatic logic [31:0] lps_row(input logic [5:0] state);
    lps_row = LPS_RANGE_TABLE[32 * state +: 32];
  endfunction

  function automatic logic [5:0] lps_next(input logic [5:0] state);
    lps_next = LPS_NEXT_TABLE[6 * state +: 6];
  endfunction

  // Shift that brings an LPS range of 6 to 255 back to 256 or more
  function automatic logic [2:0] lps_shift_of(input logic [7:0] value);
    casez (value)
      8'b1???????: lps_shift_of = 3'd1;
      8'b01??????: lps_shift_of = 3'd2;
      8'b001?????: lps_shift_of = 3'd3;
      8'b0001????: lps_shift_of = 3'd4;
      8'b00001???: lps_shift_of = 3'd5;
      default:     lps_shift_of = 3'd6;
    endcase
  endfunction

  // DECISION
  assign init_fire = tile_init & win_valid;
  assign dec_fire  = dec_valid & win_valid;

  // OFFSET >= RANGE - R_LPS is tested as OFFSET + R_LPS + ~RANGE + 1 >= 512
  // for all four quarters at once, so the quarter select comes after the
  // adders instead of before them. Bits 8:0 of the chosen sum are the LPS
  // offset. The sum is written as a carry-save step and a prefix carry tree
  // to keep it out of a ripple chain.
  function automatic logic [9:0] sum_plus_one(input logic [8:0] a, input logic [8:0] b, input logic [8:0] c);
    logic [9:0] partial;
    logic [9:0] carry;
    logic [9:0] generate_bits;
    logic [9:0] propagate_bits;
    partial        = {1'b0, a ^ b ^ c};
    carry          = {(a & b) | (a & c) | (b & c), 1'b1};
    generate_bits  = partial & carry;
    propagate_bits = partial ^ carry;
    for (int distance = 1; distance < 10; distance = distance * 2) begin
      for (int i = 9; i >= distance; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
    end
    sum_plus_one = (partial ^ carry) ^ {generate_bits[8:0], 1'b0};
  endfunction

  // Both registered candidate rows get their sums, so that the candidate
  // pick, like the quarter, selects after the adders.
  logic [1:0][3:0][9:0] lps_sum;

  for (genvar b = 0; b < 2; b++) begin : g_row
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      assign lps_sum[b][q] = sum_plus_one(offset_q, {1'b0, row_q[b][8 * q +: 8]}, ~range_q);
    end
  end

  assign lps_range  = row[8 * range_q[7:6] +: 8];
  assign mps_range  = range_q - {1'b0, lps_range};
  assign difference = lps_sum[row_pick_q][range_q[7:6]];
  assign lps        = difference[9];
  assign dec_bit    = mps_q ^ lps;

  // RENORMALIZATION
  // The MPS range never falls below 112, so it shifts by two bits at most.
  assign lps_shift = lps_shift_of(lps_range);
  assign mps_shift = mps_range[8] ? 2'd0 : (mps_range[7] ? 2'd1 : 2'd2);

  assign offset_lps = 9'(({difference[8:0], win_bits} << lps_shift) >> 16);
  assign offset_mps = 9'(({offset_q, win_bits} << mps_shift) >> 16);

  always_comb begin
    if (lps) begin
      range_next  = 9'({1'b0, lps_range} << lps_shift);
      offset_next = offset_lps;
    end else begin
      range_next  = 9'(mps_range << mps_shift);
      offset_next = offset_mps;
    end
  end

  always_comb begin
    win_take = 4'd0;
    if (init_fire) begin
      win_take = 4'd9;
    end else if (dec_fire) begin
      win_take = lps ? {1'b0, lps_shift} : {2'b00, mps_shift};
    end
  end

  always_ff @(posedge clk) begin
    if (init_fire) begin
      range_q  <= 9'd510;
      offset_q <= win_bits[15:7];
    end else if (dec_fire) begin
      range_q  <= range_next;
      offset_q <= offset_next;
    end
  end

  // CONTEXT UPDATE
  logic [5:0] state_mps;
  logic [5:0] state_lps;
  logic       mps_after_lps;

  assign state_mps     = (state_q >= 6'd62) ? 6'd62 : state_q + 6'd1;
  assign state_lps     = lps_next(state_q);
  assign mps_after_lps = mps_q ^ (state_q == 6'd0);

  assign context_next = init_fire ? 7'd0 : (lps ? {mps_after_lps, state_lps} : {mps_q, state_mps});

  for (genvar i = 0; i < 32; i++) begin : g_context
    assign context_write[i] = init_fire | (dec_fire & (context_q == 5'(i)));

    clock_gate u_gate (
      .clk     (clk),
      .enable  (context_write[i]),
      .scan_en (scan_en),
      .gclk    (context_clk[i])
    );

    logic [6:0] context_state_q;

    always_ff @(posedge context_clk[i]) begin
      context_state_q <= context_next;
    end

    assign contexts_q[i] = context_state_q;
  end

  // NEXT DECISION CANDIDATES
  // The context flops are read for every option at the start of the cycle,
  // and each candidate then takes one of the four reads. A read takes the
  // update of this decision instead when it names the same context. Which
  // update applies is fixed by the candidate's own bit, so no compare result
  // is needed here.
  logic [3:0][6:0]  option_stored;
  logic [3:0]       option_forward;
  logic [1:0][1:0]  candidate_choice;
  logic [1:0][4:0]  candidate_context;
  logic [1:0][5:0]  candidate_state;
  logic [1:0]       candidate_mps;
  logic [1:0][31:0] candidate_row;

  for (genvar o = 0; o < 4; o++) begin : g_option
    assign option_stored[o]  = contexts_q[next_options[o]];
    assign option_forward[o] = dec_fire & (next_options[o] == context_q);
  end

  assign candidate_choice[0] = next_choice0;
  assign candidate_choice[1] = next_choice1;

  for (genvar b = 0; b < 2; b++) begin : g_candidate
    logic       forward;
    logic       would_be_lps;
    logic [6:0] stored;

    assign candidate_context[b] = next_options[candidate_choice[b]];
    assign forward              = option_forward[candidate_choice[b]];
    assign stored               = option_stored[candidate_choice[b]];
    assign would_be_lps         = mps_q ^ 1'(b);

    always_comb begin
      if (forward && would_be_lps) begin
        candidate_state[b] = state_lps;
        candidate_mps[b]   = mps_after_lps;
      end else if (forward) begin
        candidate_state[b] = state_mps;
        candidate_mps[b]   = mps_q;
      end else begin
        candidate_state[b] = stored[5:0];
        candidate_mps[b]   = stored[6];
      end
    end

    assign candidate_row[b] = lps_row(candidate_state[b]);
  end

  // A stalled decision keeps its registers; otherwise the bit picks a candidate.
  // Both candidate rows are registered and picked in the next cycle, which
  // keeps the table lookup out of the logic after the compare.
  logic pick;

  assign pick = dec_fire & dec_bit;

  always_ff @(posedge clk) begin
    if (dec_fire || !dec_valid) begin
      context_q  <= candidate_context[pick];
      state_q    <= candidate_state[pick];
      mps_q      <= candidate_mps[pick];
      row_q      <= candidate_row;
      row_pick_q <= pick;
    end
  end

  assign row = row_q[row_pick_q];

endmodule
