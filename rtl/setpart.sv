// Set-partition engine: plane and pass order, next contexts and coefficient commands.
module setpart (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // TILE INPUT
  input  logic        tile_valid,
  input  logic [3:0]  tile_top,
  input  logic [3:0]  tile_stop,
  output logic        tile_take,
  output logic        tile_end,
  input  logic        win_valid,

  // CONTROL
  input  logic        cfg_enable,
  input  logic        set_free,
  output logic        dec_start,
  output logic        dec_done,
  output logic [3:0]  dec_stop,
  output logic        st_decoding,

  // ARITHMETIC DECODER
  output logic        arith_init,
  output logic        dec_valid,
  output logic [3:0][4:0] next_options,
  output logic [1:0]  next_choice0,
  output logic [1:0]  next_choice1,
  input  logic        dec_fire,
  input  logic        dec_bit,

  // LIST MEMORY
  output logic        current_sel,
  output logic        list_read_en,
  output logic [8:0]  list_read_addr,
  input  logic [31:0] list_read_data,
  output logic        list_write_en,
  output logic [8:0]  list_write_addr,
  output logic [31:0] list_write_data,

  // COEFFICIENT COMMANDS
  output logic        cmd_valid,
  output logic [5:0]  cmd_x,
  output logic [5:0]  cmd_y,
  output logic [3:0]  cmd_plane,
  output logic        cmd_sign,
  output logic        ev_decision
);

  localparam logic [2:0] WAIT_IDLE   = 3'd0;
  localparam logic [2:0] WAIT_INIT   = 3'd1;   // first nine bits into OFFSET
  localparam logic [2:0] WAIT_GROUP  = 3'd2;   // single-coefficient pass, group search
  localparam logic [2:0] WAIT_SET    = 3'd3;   // set pass, list read
  localparam logic [2:0] WAIT_PLANE  = 3'd4;   // set pass over
  localparam logic [2:0] WAIT_DONE   = 3'd5;

  localparam logic [1:0] MODE_SIG    = 2'd0;   // significance of a set or coefficient
  localparam logic [1:0] MODE_SIGN   = 2'd1;
  localparam logic [1:0] MODE_REFINE = 2'd2;

  // CURRENT DECISION
  logic       valid_q;
  logic [2:0] wait_q;
  logic       set_pass_q;
  logic [5:0] x_q;
  logic [5:0] y_q;
  logic [2:0] level_q;          // 0 for a coefficient, k for a set of size 2^k
  logic [2:0] root_q;           // level of the list entry being visited
  logic [1:0] mode_q;
  logic [3:0] group_q;          // state bits of the group in the single-coefficient pass
  logic       step_found_q;     // the set pass can step to a sibling from here
  logic [2:0] step_kind_q;      // KIND of that sibling's decision
  logic [3:0] plane_q;
  logic [3:0] stop_q;

  // NEIGHBOUR UNITS
  logic         finder_start;
  logic         finder_take;
  logic [31:0]  row_any;
  logic [4:0]   read_row;
  logic [127:0] read_bits;
  logic         found_valid;
  logic         found_none;
  logic [4:0]   found_row;
  logic [4:0]   found_column;
  logic [3:0]   found_bits;
  logic [4:0]   found_context;

  logic         head_pop;
  logic         head_valid;
  logic [5:0]   head_x;
  logic [5:0]   head_y;
  logic [2:0]   head_level;
  logic [4:0]   head_context;
  logic         list_done;

  logic         tile_init;
  logic         plane_end;
  logic         swap;
  logic [4:0][8:0] swap_words;
  logic [4:0][1:0] swap_last;

  logic         append_q;
  logic [2:0]   append_level_q;
  logic [9:0]   append_index_q;
  logic         state_set_q;
  logic [5:0]   state_x_q;
  logic [5:0]   state_y_q;

  // ADVANCE
  // The decision that follows once the current coefficient or set is complete.
  // It is the same for both bits wherever both bits lead to it.
  logic       advance_valid;
  logic [2:0] advance_wait;
  logic       advance_set_pass;
  logic [5:0] advance_x;
  logic [5:0] advance_y;
  logic [2:0] advance_level;
  logic [2:0] advance_root;
  logic [1:0] advance_mode;
  logic [3:0] advance_group;
  logic       advance_take;
  logic       advance_pop;
  logic       advance_step_found;
  logic [2:0] advance_step_kind;

  // Set-pass step: the lowest level from the current one whose child index is
  // below 3 moves to its next sibling
  logic [4:0] can_step;
  logic       step_found;
  logic [2:0] step_level;
  logic [5:0] step_x;
  logic [5:0] step_y;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      can_step[j] = (3'(j) >= level_q) && (3'(j) < root_q) && !(x_q[j] && y_q[j]);
    end
    step_found = (can_step != 5'd0);
    step_level = 3'd0;
    for (int j = 4; j >= 0; j--) begin
      if (can_step[j]) begin
        step_level = 3'(j);
      end
    end
    step_x = x_q;
    step_y = y_q;
    for (int j = 0; j < 6; j++) begin
      if (3'(j) < step_level) begin
        step_x[j] = 1'b0;
        step_y[j] = 1'b0;
      end else if (3'(j) == step_level) begin
        step_x[j] = ~x_q[j];
        step_y[j] = y_q[j] | x_q[j];
      end
    end
  end

  // Step of the sibling reached by this step, kept with the decision so that
  // the next context never waits for the level compare above
  function automatic logic [2:0] kind_of(input logic [2:0] level);
    kind_of = (level == 3'd0) ? 3'd5 : level - 3'd1;
  endfunction

  logic [4:0] step_higher;
  logic [2:0] step_higher_level;
  logic       sibling_found;
  logic [2:0] sibling_kind;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      step_higher[j] = can_step[j] && (3'(j) > step_level);
    end
    step_higher_level = 3'd0;
    for (int j = 4; j >= 0; j--) begin
      if (step_higher[j]) begin
        step_higher_level = 3'(j);
      end
    end
    if (x_q[step_level] || !y_q[step_level]) begin
      sibling_found = 1'b1;
      sibling_kind  = kind_of(step_level);
    end else begin
      sibling_found = (step_higher != 5'd0);
      sibling_kind  = kind_of(step_higher_level);
    end
  end

  // Single-coefficient pass: next coefficient of the group
  logic [1:0] coefficient;
  logic [1:0] coefficient_next;

  assign coefficient      = {y_q[0], x_q[0]};
  assign coefficient_next = coefficient + 2'd1;

  // Start of a list entry or of a group, shared with the wait states
  logic       entry_valid;
  logic [2:0] entry_wait;
  logic       group_valid;
  logic [2:0] group_wait;

  assign entry_valid = head_valid;
  assign entry_wait  = list_done ? WAIT_PLANE : WAIT_SET;
  assign group_valid = found_valid && !found_none;
  assign group_wait  = found_valid ? (head_valid ? WAIT_SET : entry_wait) : WAIT_GROUP;

  always_comb begin
    advance_valid    = 1'b1;
    advance_wait     = WAIT_GROUP;
    advance_set_pass = set_pass_q;
    advance_x        = x_q;
    advance_y        = y_q;
    advance_level    = level_q;
    advance_root     = root_q;
    advance_mode     = MODE_SIG;
    advance_group    = group_q;
    advance_take       = 1'b0;
    advance_pop        = 1'b0;
    advance_step_found = 1'b0;
    advance_step_kind  = sibling_kind;

    if (!set_pass_q && coefficient != 2'd3) begin
      advance_x[0] = ~x_q[0];
      advance_y[0] = y_q[0] | x_q[0];
      advance_mode = group_q[coefficient_next] ? MODE_REFINE : MODE_SIG;
    end else if (!set_pass_q && group_valid) begin
      advance_x     = {found_column, 1'b0};
      advance_y     = {found_row, 1'b0};
      advance_group = found_bits;
      advance_mode  = found_bits[0] ? MODE_REFINE : MODE_SIG;
      advance_take  = 1'b1;
    end else if (!set_pass_q && !(found_valid && head_valid)) begin
      advance_valid = 1'b0;
      advance_wait  = group_wait;
    end else if (set_pass_q && step_found) begin
      advance_x          = step_x;
      advance_y          = step_y;
      advance_level      = step_level;
      advance_step_found = sibling_found;
    end else if (entry_valid) begin
      advance_set_pass = 1'b1;
      advance_x        = head_x;
      advance_y        = head_y;
      advance_level    = head_level;
      advance_root     = head_level;
      advance_pop      = 1'b1;
    end else begin
      advance_valid = 1'b0;
      advance_wait  = entry_wait;
    end
  end

  // CANDIDATES FOR BOTH BITS
  // Bit 0 always advances. Bit 1 after a significance decision opens the set's
  // first child or the coefficient's sign; after a sign or refinement it advances.
  logic       opens;
  logic       one_valid;
  logic [2:0] one_wait;
  logic       one_set_pass;
  logic [5:0] one_x;
  logic [5:0] one_y;
  logic [2:0] one_level;
  logic [2:0] one_root;
  logic [1:0] one_mode;
  logic [3:0] one_group;
  logic       one_take;
  logic       one_pop;
  logic       one_step_found;
  logic [2:0] one_step_kind;

  assign opens = (mode_q == MODE_SIG);

  always_comb begin
    one_valid    = advance_valid;
    one_wait     = advance_wait;
    one_set_pass = advance_set_pass;
    one_x        = advance_x;
    one_y        = advance_y;
    one_level    = advance_level;
    one_root     = advance_root;
    one_mode     = advance_mode;
    one_group    = advance_group;
    one_take       = advance_take;
    one_pop        = advance_pop;
    one_step_found = advance_step_found;
    one_step_kind  = advance_step_kind;
    if (opens) begin
      one_valid    = 1'b1;
      one_set_pass = set_pass_q;
      one_x        = x_q;
      one_y        = y_q;
      one_root     = root_q;
      one_group    = group_q;
      one_take     = 1'b0;
      one_pop      = 1'b0;
      if (level_q == 3'd0) begin
        one_level      = 3'd0;
        one_mode       = MODE_SIGN;
        one_step_found = step_found_q;
        one_step_kind  = step_kind_q;
      end else begin
        one_level      = level_q - 3'd1;
        one_mode       = MODE_SIG;
        one_step_found = 1'b1;
        one_step_kind  = kind_of(level_q - 3'd1);
      end
    end
  end

  // WAIT STATES
  // A decision starts from a wait state through candidate 0 of the arithmetic
  // decoder, which is then not firing.
  logic       start_valid;
  logic [2:0] start_wait;
  logic       start_set_pass;
  logic [5:0] start_x;
  logic [5:0] start_y;
  logic [2:0] start_level;
  logic [1:0] start_mode;
  logic [3:0] start_group;
  logic       start_take;
  logic       start_pop;
  logic       tile_go;

  assign tile_go = (wait_q == WAIT_IDLE) && tile_valid && set_free && cfg_enable;

  always_comb begin
    start_valid    = 1'b0;
    start_wait     = wait_q;
    start_set_pass = set_pass_q;
    start_x        = head_x;
    start_y        = head_y;
    start_level    = head_level;
    start_mode     = MODE_SIG;
    start_group    = found_bits;
    start_take     = 1'b0;
    start_pop      = 1'b0;
    case (wait_q)
      WAIT_IDLE: begin
        if (tile_go) begin
          start_wait = WAIT_INIT;
        end
      end
      WAIT_INIT: begin
        if (win_valid) begin
          start_wait     = WAIT_GROUP;
          start_set_pass = 1'b0;
        end
      end
      WAIT_GROUP: begin
        if (group_valid) begin
          start_valid = 1'b1;
          start_x     = {found_column, 1'b0};
          start_y     = {found_row, 1'b0};
          start_level = 3'd0;
          start_mode  = found_bits[0] ? MODE_REFINE : MODE_SIG;
          start_take  = 1'b1;
        end else if (found_valid && head_valid) begin
          start_valid    = 1'b1;
          start_set_pass = 1'b1;
          start_pop      = 1'b1;
        end else if (found_valid) begin
          start_wait     = entry_wait;
          start_set_pass = 1'b1;
        end
      end
      WAIT_SET: begin
        if (head_valid) begin
          start_valid    = 1'b1;
          start_set_pass = 1'b1;
          start_pop      = 1'b1;
        end else begin
          start_wait = entry_wait;
        end
      end
      WAIT_PLANE: begin
        start_wait     = (plane_q == stop_q) ? WAIT_DONE : WAIT_GROUP;
        start_set_pass = 1'b0;
      end
      default: begin
        start_wait = WAIT_IDLE;
      end
    endcase
  end

  // DECISION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q    <= 1'b0;
      wait_q     <= WAIT_IDLE;
      set_pass_q <= 1'b0;
    end else if (dec_fire) begin
      valid_q    <= dec_bit ? one_valid : advance_valid;
      wait_q     <= dec_bit ? one_wait : advance_wait;
      set_pass_q <= dec_bit ? one_set_pass : advance_set_pass;
    end else if (!valid_q) begin
      valid_q    <= start_valid;
      wait_q     <= start_wait;
      set_pass_q <= start_set_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_fire) begin
      x_q          <= dec_bit ? one_x : advance_x;
      y_q          <= dec_bit ? one_y : advance_y;
      level_q      <= dec_bit ? one_level : advance_level;
      root_q       <= dec_bit ? one_root : advance_root;
      mode_q       <= dec_bit ? one_mode : advance_mode;
      group_q      <= dec_bit ? one_group : advance_group;
      step_found_q <= dec_bit ? one_step_found : advance_step_found;
      step_kind_q  <= dec_bit ? one_step_kind : advance_step_kind;
    end else if (!valid_q) begin
      x_q          <= start_x;
      y_q          <= start_y;
      level_q      <= start_level;
      root_q       <= start_level;
      mode_q       <= start_mode;
      group_q      <= start_group;
      step_found_q <= 1'b0;
      step_kind_q  <= 3'd0;
    end
  end

  // PLANES
  always_ff @(posedge clk) begin
    if (tile_go) begin
      plane_q <= tile_top;
      stop_q  <= tile_stop;
    end else if (!valid_q && wait_q == WAIT_PLANE && plane_q != stop_q) begin
      plane_q <= plane_q - 4'd1;
    end
  end

  // NEXT CONTEXTS
  // Four options cover every candidate: the next coefficient of the group or
  // the next sibling set, the group found, the list head and the first child
  // or sign. Each option comes from registered fields only, so the context
  // array read starts early in the cycle, and the choices only need the
  // registered control. An unused choice has no effect.
  localparam logic [1:0] OPTION_LOCAL = 2'd0;
  localparam logic [1:0] OPTION_GROUP = 2'd1;
  localparam logic [1:0] OPTION_HEAD  = 2'd2;
  localparam logic [1:0] OPTION_OPEN  = 2'd3;

  logic [4:0] local_context;
  logic [4:0] open_context;
  logic [1:0] advance_choice;
  logic [1:0] start_choice;

  assign local_context = set_pass_q ? {step_kind_q, y_q[5], x_q[5]}
                                    : {group_q[coefficient_next] ? 3'd7 : 3'd5, y_q[5], x_q[5]};

  always_comb begin
    if (level_q == 3'd0) begin
      open_context = {3'd6, y_q[5], x_q[5]};
    end else if (level_q == 3'd1) begin
      open_context = {3'd5, y_q[5], x_q[5]};
    end else begin
      open_context = {level_q - 3'd2, y_q[5], x_q[5]};
    end
  end

  always_comb begin
    if (set_pass_q ? step_found_q : (coefficient != 2'd3)) begin
      advance_choice = OPTION_LOCAL;
    end else if (!set_pass_q && !found_none) begin
      advance_choice = OPTION_GROUP;
    end else begin
      advance_choice = OPTION_HEAD;
    end
  end

  assign start_choice = (wait_q == WAIT_GROUP && group_valid) ? OPTION_GROUP : OPTION_HEAD;

  assign next_options[OPTION_LOCAL] = local_context;
  assign next_options[OPTION_GROUP] = found_context;
  assign next_options[OPTION_HEAD]  = head_context;
  assign next_options[OPTION_OPEN]  = open_context;

  assign next_choice0 = valid_q ? advance_choice : start_choice;
  assign next_choice1 = opens ? OPTION_OPEN : advance_choice;

  assign dec_valid  = valid_q;
  assign arith_init = (wait_q == WAIT_INIT) && !valid_q;

  // UNIT CONTROLS
  assign tile_take    = tile_go;
  assign tile_init    = tile_go;
  assign plane_end    = !valid_q && (wait_q == WAIT_PLANE) && (plane_q != stop_q);
  assign finder_start = plane_end || (arith_init && win_valid);
  assign finder_take  = dec_fire ? (dec_bit ? one_take : advance_take) : (!valid_q && start_take);
  assign head_pop     = dec_fire ? (dec_bit ? one_pop : advance_pop) : (!valid_q && start_pop);

  // SIDE EFFECTS OF A DECISION
  logic is_set;
  logic is_coefficient;

  assign is_set         = (mode_q == MODE_SIG) && (level_q != 3'd0);
  assign is_coefficient = (mode_q == MODE_SIG) && (level_q == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      append_q    <= 1'b0;
      state_set_q <= 1'b0;
      cmd_valid   <= 1'b0;
      ev_decision <= 1'b0;
    end else begin
      append_q    <= dec_fire && !dec_bit && is_set;
      state_set_q <= dec_fire && dec_bit && is_coefficient;
      cmd_valid   <= dec_fire && dec_bit && !is_set;
      ev_decision <= dec_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_fire) begin
      append_level_q <= level_q;
      append_index_q <= set_index(x_q, y_q, level_q);
      state_x_q      <= x_q;
      state_y_q      <= y_q;
      cmd_x          <= x_q;
      cmd_y          <= y_q;
      cmd_plane      <= plane_q;
      cmd_sign       <= (mode_q == MODE_SIGN);
    end
  end

  function automatic logic [9:0] set_index(input logic [5:0] x, input logic [5:0] y,
                                           input logic [2:0] level);
    case (level)
      3'd1:    set_index = {y[5:1], x[5:1]};
      3'd2:    set_index = {2'd0, y[5:2], x[5:2]};
      3'd3:    set_index = {4'd0, y[5:3], x[5:3]};
      3'd4:    set_index = {6'd0, y[5:4], x[5:4]};
      default: set_index = {8'd0, y[5], x[5]};
    endcase
  endfunction

  // TILE EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_start   <= 1'b0;
      dec_done    <= 1'b0;
      st_decoding <= 1'b0;
    end else begin
      dec_start   <= tile_go;
      dec_done    <= !valid_q && (wait_q == WAIT_DONE);
      st_decoding <= (wait_q != WAIT_IDLE) || valid_q;
    end
  end

  assign tile_end = !valid_q && (wait_q == WAIT_DONE);
  assign dec_stop = stop_q;

  // STATE ARRAY
  state_array u_state (
    .clk       (clk),
    .scan_en   (scan_en),
    .clear     (tile_init),
    .set_en    (state_set_q),
    .set_x     (state_x_q),
    .set_y     (state_y_q),
    .row_any   (row_any),
    .read_row  (read_row),
    .read_bits (read_bits)
  );

  group_finder u_finder (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (finder_start),
    .take         (finder_take),
    .row_any      (row_any),
    .read_row     (read_row),
    .read_bits    (read_bits),
    .found_valid  (found_valid),
    .found_none   (found_none),
    .found_row    (found_row),
    .found_column (found_column),
    .found_bits    (found_bits),
    .found_context (found_context)
  );

  // LISTS
  list_reader u_reader (
    .clk        (clk),
    .rst_n      (rst_n),
    .tile_init  (tile_init),
    .plane_end  (plane_end),
    .swap       (swap),
    .swap_words (swap_words),
    .swap_last  (swap_last),
    .read_en    (list_read_en),
    .read_addr  (list_read_addr),
    .read_data  (list_read_data),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_x     (head_x),
    .head_y     (head_y),
    .head_level   (head_level),
    .head_context (head_context),
    .list_done  (list_done)
  );

  list_writer u_writer (
    .clk          (clk),
    .rst_n        (rst_n),
    .tile_init    (tile_init),
    .plane_end    (plane_end),
    .append       (append_q),
    .append_level (append_level_q),
    .append_index (append_index_q),
    .write_en     (list_write_en),
    .write_addr   (list_write_addr),
    .write_data   (list_write_data),
    .current_sel  (current_sel),
    .swap         (swap),
    .swap_words   (swap_words),
    .swap_last    (swap_last)
  );

endmodule
