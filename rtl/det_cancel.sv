// Cancellation engine
module det_cancel #(
  parameter int LIST_DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [55:0]      win_template,
  input  logic [5:0]       win_cap,
  input  logic             scan_done,
  input  logic [19:0]      detect_limit,
  input  logic             head_valid,
  input  logic [7:0]       head_delay,
  input  logic [3:0]       head_bin,
  input  logic [15:0]      head_energy,
  output logic             pop,
  output logic [1:0]       insert_valid,
  output logic [1:0][7:0]  insert_delay,
  output logic [1:0][3:0]  insert_bin,
  output logic [1:0][15:0] insert_energy,
  output logic [3:0]       read_enable,
  output logic [3:0][7:0]  read_address,
  output logic [1:0]       read_rotation,
  input  logic [3:0][63:0] read_data,
  output logic [1:0]       write_enable,
  output logic [1:0][1:0]  write_bank,
  output logic [1:0][7:0]  write_address,
  output logic [1:0][63:0] write_data,
  output logic             pick_valid,
  output logic [7:0]       pick_delay,
  output logic [3:0]       pick_bin,
  output logic [15:0]      pick_energy,
  output logic             cap_reached,
  output logic [5:0]       cancel_cycles
);

  import det_pkg::*;

  // Neighbourhood frame: rows are bins b - 3 to b + 3, and each row holds the three map
  // words of columns col(d) - 1 to col(d) + 1, so position p is delay 4 (col(d) - 1) + p.
  localparam int ROWS = 7;
  localparam int STORE_ROWS = ROWS + 1;
  localparam int LOAD_PHASES = 8;
  localparam int LAST_STEP = 6;

  typedef enum logic [2:0] {
    IDLE,
    DECIDE,
    LOAD,
    PROCESS,
    SETTLE,
    LAND
  } state_t;

  state_t      state;
  logic [LOAD_PHASES-1:0] load_track;
  logic        read_active;
  logic [2:0]  step;
  logic [5:0]  picks;
  logic [5:0]  cap;
  logic [5:0]  iteration_length;
  logic        start_pick;
  logic        advance;

  logic [17:0] pick_triple;
  logic        pick_saturated;
  logic [11:0] covered;
  logic [11:0] center_position;
  logic [1:0]  offset;
  logic [1:0]  align_offset;
  logic        write_second;
  logic [5:0]  frame_column;
  logic [1:0]  frame_bank;
  logic        first_footprint_column;
  logic        zero_at_four;
  logic        zero_at_eight;

  logic [63:0] store [STORE_ROWS][3];
  logic [63:0] store_next [STORE_ROWS][3];
  logic        store_enable [STORE_ROWS][3];
  logic        store_clock [STORE_ROWS][3];
  logic        capture [STORE_ROWS][3];
  logic [15:0] top_cell [12];
  logic [15:0] mid_cell [12];
  logic [15:0] bottom_cell [12];
  logic [15:0] source_cell [12];
  logic [15:0] reduced_cell [12];
  logic [63:0] reduced_word [3];

  logic [15:0] product_next [5];
  logic [11:0][15:0] subtrahend;
  logic [11:0][15:0] subtrahend_next;
  logic [2:0][4:0][3:0] weight_start;
  logic [2:0][4:0][3:0] weight_queue;
  logic        weight_clock;
  logic        product_load;
  logic [1:0]       write_enable_next;
  logic [1:0][1:0]  write_bank_next;
  logic [1:0][7:0]  write_address_next;
  logic [1:0][63:0] write_data_next;
  logic        subtrahend_clock;

  logic        footprint_row;
  logic        center_row;
  logic [10:0] right_greater;
  logic [10:0] left_greater;
  logic [11:0] pass;
  logic [11:0] passed;
  logic [3:0]  passed_bin;
  logic [11:0] emitted;
  logic [11:0] candidate;
  logic [11:0] first_pick;
  logic [11:0] second_pick;
  logic [3:0]  first_position;
  logic [3:0]  second_position;
  logic        first_found;
  logic        second_found;
  logic [15:0] first_energy;
  logic [15:0] second_energy;
  logic        stall;
  logic [4:0]  center_bin;
  logic        center_in_range;

  logic        reset;

  // Copy the core reset locally. The unit shows nothing at the ports until a window
  // completes, so the cycle of delay is not visible, and the copy keeps the core reset's
  // large fanout out of the unit's paths.
  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // Read cycle of the word at frame row r and word q, which comes on lane (r + q) mod 4
  function automatic int read_cycle(int r, int q);
    int table_cycle [ROWS][3];
    table_cycle = '{'{0, 1, 2}, '{0, 1, 2}, '{0, 1, 3}, '{0, 2, 4}, '{1, 3, 5}, '{2, 4, 4}, '{3, 3, 4}};
    return table_cycle[r][q];
  endfunction

  // Pick while the list holds candidates and the cap allows
  assign cap = (win_cap > 6'(LIST_DEPTH)) ? 6'(LIST_DEPTH) : win_cap;
  assign start_pick = (state == DECIDE) && head_valid && (picks < cap);
  assign advance = (state == PROCESS) && !stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      step <= '0;
      picks <= '0;
      cap_reached <= 1'b0;
      cancel_cycles <= '0;
      iteration_length <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (scan_done) begin
            state <= DECIDE;
            picks <= '0;
            cap_reached <= 1'b0;
            cancel_cycles <= '0;
          end
        end
        DECIDE: begin
          if (start_pick) begin
            state <= LOAD;
            picks <= picks + 6'd1;
            iteration_length <= 6'd1;
          end else begin
            state <= IDLE;
            cap_reached <= head_valid;
          end
        end
        LOAD: begin
          iteration_length <= iteration_length + 6'd1;
          if (load_track[LOAD_PHASES-1]) begin
            state <= PROCESS;
            step <= '0;
          end
        end
        PROCESS: begin
          iteration_length <= iteration_length + 6'd1;
          if (advance) begin
            step <= step + 3'd1;
            if (step == 3'(LAST_STEP)) begin
              state <= SETTLE;
            end
          end
        end
        SETTLE: begin
          // Wait one more cycle, since the list registers its inserts before merging them
          iteration_length <= iteration_length + 6'd1;
          state <= LAND;
        end
        default: begin
          state <= DECIDE;
          if (iteration_length + 6'd1 > cancel_cycles) begin
            cancel_cycles <= iteration_length + 6'd1;
          end
        end
      endcase
    end
  end

  // Track the load cycles one-hot, bit k in load cycle k + 1. The read requests and frame
  // loads come from these registers, because a decoded phase would fan out to hundreds of
  // selects.
  always_ff @(posedge clk) begin
    if (reset) begin
      load_track <= '0;
    end else begin
      load_track <= {load_track[LOAD_PHASES-2:0], start_pick};
    end
  end

  assign read_active = |load_track[5:0];

  // Hold the pick and its frame
  always_ff @(posedge clk) begin
    if (start_pick) begin
      pick_delay <= head_delay;
      pick_bin <= head_bin;
      pick_energy <= head_energy;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= start_pick;
    end
  end

  // Keep separate copies of the offset for the row alignment and the write select, which
  // would otherwise share one register with over 300 loads
  (* keep *)
  always_ff @(posedge clk) begin
    if (start_pick) begin
      align_offset <= head_delay[1:0];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (start_pick) begin
      write_second <= head_delay[1];
    end
  end

  assign pop = load_track[0];
  assign offset = pick_delay[1:0];
  assign frame_column = pick_delay[7:2] - 6'd1;
  assign frame_bank = pick_delay[3:2] + pick_bin[1:0];
  assign first_footprint_column = offset[1];
  assign zero_at_four = (frame_column == 6'd63);
  assign zero_at_eight = (frame_column == 6'd62);

  // Precompute the pick's multiples and footprint positions
  always_ff @(posedge clk) begin
    if (pick_valid) begin
      pick_triple <= 18'(pick_energy) + {1'b0, pick_energy, 1'b0};
      pick_saturated <= (pick_energy == 16'hFFFF);
      for (int p = 0; p < 12; p++) begin
        center_position[p] <= (p == 4 + int'(offset));
      end
    end
  end

  // The footprint covers positions 2 + offset to 6 + offset of the aligned row. Positions 5
  // and 6 lie inside it for every offset, so they are constants rather than registers.
  for (genvar p = 0; p < 12; p++) begin : g_covered
    if (p == 5 || p == 6) begin : g_always
      assign covered[p] = 1'b1;
    end else begin : g_offset
      always_ff @(posedge clk) begin
        if (pick_valid) begin
          covered[p] <= (p >= 2 + int'(offset)) && (p <= 6 + int'(offset));
        end
      end
    end
  end

  // Read the 21 words, up to six a lane
  always_comb begin
    read_enable = '0;
    read_address = '0;
    for (int r = 0; r < ROWS; r++) begin
      for (int q = 0; q < 3; q++) begin
        logic [4:0] row_bin;
        logic [5:0] word_column;
        row_bin = {1'b0, pick_bin} + 5'(r) - 5'd3;
        word_column = frame_column + 6'(q);
        if (load_track[read_cycle(r, q)]) begin
          read_enable[(r + q) % 4] = (row_bin <= 5'd15);
          read_address[(r + q) % 4] = {row_bin[3:0], word_column[5:2]};
        end
      end
    end
  end

  assign read_rotation = read_active ? frame_bank : 2'd0;

  // Queue the template rows at each decision, rows b - 1 to b + 1 and then zeros. The
  // queue shifts with every row load, so the weights come straight from registers.
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      weight_start[0][j] = win_template[4 * j +: 4];
      weight_start[1][j] = (j == 2) ? 4'd0 : win_template[4 * ((j < 2) ? 5 + j : 4 + j) +: 4];
      weight_start[2][j] = win_template[4 * (9 + j) +: 4];
    end
  end

  det_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    ((state == DECIDE) | product_load | reset),
    .scan_en   (scan_en),
    .gated_clk (weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    if (state == DECIDE) begin
      weight_queue <= weight_start;
    end else begin
      weight_queue[0] <= weight_queue[1];
      weight_queue[1] <= weight_queue[2];
      weight_queue[2] <= '0;
    end
  end

  // Compute the scaled weights of one footprint row, (P x W) >> 4
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      logic [3:0]  weight;
      logic [17:0] high_part;
      logic [17:0] low_part;
      logic [19:0] scaled;
      weight = weight_queue[0][j];
      case (weight[3:2])
        2'd0: high_part = '0;
        2'd1: high_part = 18'(pick_energy);
        2'd2: high_part = {1'b0, pick_energy, 1'b0};
        default: high_part = pick_triple;
      endcase
      case (weight[1:0])
        2'd0: low_part = '0;
        2'd1: low_part = 18'(pick_energy);
        2'd2: low_part = {1'b0, pick_energy, 1'b0};
        default: low_part = pick_triple;
      endcase
      scaled = {high_part, 2'b00} + 20'(low_part);
      product_next[j] = scaled[19:4];
    end
  end

  // Load row b - 1 after the reads, then each next row as the frame shifts
  assign product_load = load_track[LOAD_PHASES-1] || advance;

  // Align the row to the frame positions before it is registered, which keeps the offset
  // select out of the subtract
  always_comb begin
    for (int p = 0; p < 12; p++) begin
      int index;
      index = p - 2 - int'(align_offset);
      subtrahend_next[p] = (index >= 0 && index <= 4) ? product_next[index] : 16'd0;
    end
  end

  // Gate the row's clock, so that the stall decision drives one enable instead of 128
  det_clock_gate u_subtrahend_gate (
    .clk       (clk),
    .enable    (product_load | reset),
    .scan_en   (scan_en),
    .gated_clk (subtrahend_clock)
  );

  always_ff @(posedge subtrahend_clock) begin
    subtrahend <= subtrahend_next;
  end

  // Subtract the footprint from frame row 3 on its way to row 2
  assign footprint_row = (state == PROCESS) && (step <= 3'd2);
  assign center_row = (step == 3'd1);

  always_comb begin
    for (int p = 0; p < 12; p++) begin
      logic [16:0] difference;
      source_cell[p] = store[3][p / 4][16 * (p % 4) +: 16];
      difference = {1'b0, source_cell[p]} - {1'b0, subtrahend[p]};
      if (footprint_row && covered[p]) begin
        if (center_row && center_position[p]) begin
          reduced_cell[p] = '0;
        end else if (pick_saturated && source_cell[p] == 16'hFFFF) begin
          reduced_cell[p] = '0;
        end else if (difference[16]) begin
          reduced_cell[p] = '0;
        end else begin
          reduced_cell[p] = difference[15:0];
        end
      end else begin
        reduced_cell[p] = source_cell[p];
      end
    end
    for (int q = 0; q < 3; q++) begin
      reduced_word[q] = {reduced_cell[4 * q + 3], reduced_cell[4 * q + 2], reduced_cell[4 * q + 1], reduced_cell[4 * q]};
    end
  end

  // Load each word from its lane, and shift the frame up a row at each step
  always_comb begin
    for (int row = 0; row < STORE_ROWS; row++) begin
      for (int q = 0; q < 3; q++) begin
        logic loading;
        loading = capture[row][q];
        store_enable[row][q] = loading || (advance && row < STORE_ROWS - 1);
        if (loading) begin
          store_next[row][q] = read_data[(row + 3 + q) % 4];
        end else if (row == 2) begin
          store_next[row][q] = reduced_word[q];
        end else if (row < STORE_ROWS - 1) begin
          store_next[row][q] = store[row + 1][q];
        end else begin
          store_next[row][q] = store[row][q];
        end
      end
    end
  end

  for (genvar row = 0; row < STORE_ROWS; row++) begin : g_row
    for (genvar q = 0; q < 3; q++) begin : g_word
      det_clock_gate u_gate (
        .clk       (clk),
        .enable    (store_enable[row][q] | reset),
        .scan_en   (scan_en),
        .gated_clk (store_clock[row][q])
      );

      logic [63:0] word;

      // Flag the load of this word in its own register. The keep attribute stops synthesis
      // from merging the copies, which would drive over 500 selects from one register.
      if (row == 0) begin : g_top
        assign capture[row][q] = 1'b0;
      end else begin : g_load
        logic flag;

        (* keep *)
        always_ff @(posedge clk) begin
          if (reset) begin
            flag <= 1'b0;
          end else begin
            flag <= load_track[read_cycle(row - 1, q) + 1];
          end
        end

        assign capture[row][q] = flag;
      end

      always_ff @(posedge store_clock[row][q]) begin
        word <= store_next[row][q];
      end

      assign store[row][q] = word;
    end
  end

  // Write back the two footprint words of frame row 2, rows b - 1 to b + 1 in turn. The
  // request is registered, since its bank select fans out to every macro input.
  always_comb begin
    logic [4:0] row_bin;
    logic [5:0] first_column;
    logic [5:0] second_column;
    row_bin = {1'b0, pick_bin} + 5'(step) - 5'd2;
    first_column = frame_column + 6'(first_footprint_column);
    second_column = first_column + 6'd1;
    write_enable_next = '0;
    if (state == PROCESS && step >= 3'd1 && step <= 3'd3 && row_bin <= 5'd15) begin
      write_enable_next = 2'b11;
    end
    write_bank_next[0] = frame_bank + 2'(step) + 2'd1 + 2'(first_footprint_column);
    write_bank_next[1] = write_bank_next[0] + 2'd1;
    write_address_next[0] = {row_bin[3:0], first_column[5:2]};
    write_address_next[1] = {row_bin[3:0], second_column[5:2]};
    write_data_next[0] = write_second ? store[2][1] : store[2][0];
    write_data_next[1] = write_second ? store[2][2] : store[2][1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= '0;
    end else begin
      write_enable <= write_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= write_bank_next;
    write_address <= write_address_next;
    write_data <= write_data_next;
  end

  // Re-evaluate frame row 1 (bin b - 3 + step) on the updated map
  always_comb begin
    for (int p = 0; p < 12; p++) begin
      top_cell[p] = store[0][p / 4][16 * (p % 4) +: 16];
      mid_cell[p] = store[1][p / 4][16 * (p % 4) +: 16];
      bottom_cell[p] = store[2][p / 4][16 * (p % 4) +: 16];
    end
    for (int p = 0; p < 11; p++) begin
      right_greater[p] = mid_cell[p] > mid_cell[p + 1];
      left_greater[p] = mid_cell[p + 1] > mid_cell[p];
    end
  end

  assign center_bin = {1'b0, pick_bin} + 5'(step) - 5'd3;
  assign center_in_range = (state == PROCESS) && (step >= 3'd1) && (step <= 3'd5) && (center_bin <= 5'd15);

  always_comb begin
    pass = '0;
    for (int p = 1; p < 11; p++) begin
      logic above_ok;
      logic below_ok;
      logic left_ok;
      logic right_ok;
      logic delay_zero;
      logic delay_last;
      logic in_region;
      delay_zero = (p == 4 && zero_at_four) || (p == 8 && zero_at_eight);
      delay_last = (p == 3 && zero_at_four) || (p == 7 && zero_at_eight);
      above_ok = (mid_cell[p] > top_cell[p - 1]) && (mid_cell[p] > top_cell[p]) && (mid_cell[p] > top_cell[p + 1]);
      below_ok = (mid_cell[p] >= bottom_cell[p - 1]) && (mid_cell[p] >= bottom_cell[p]) && (mid_cell[p] >= bottom_cell[p + 1]);
      left_ok = delay_zero ? !right_greater[p - 1] : left_greater[p - 1];
      right_ok = delay_last ? right_greater[p] : !left_greater[p];
      in_region = (p >= 1 + int'(offset)) && (p <= 7 + int'(offset));
      pass[p] = center_in_range && in_region && above_ok && below_ok && left_ok && right_ok && (20'(mid_cell[p]) > detect_limit);
    end
  end

  // Register the passers; the row moves up to frame row 0 as they are inserted
  always_ff @(posedge clk) begin
    if (reset || state == DECIDE) begin
      passed <= '0;
    end else if (advance) begin
      passed <= pass;
      passed_bin <= center_bin[3:0];
    end
  end

  // Insert two passers a cycle, and hold the frame while more are left
  assign candidate = passed & ~emitted;

  always_comb begin
    first_found = 1'b0;
    second_found = 1'b0;
    first_position = '0;
    second_position = '0;
    first_pick = '0;
    second_pick = '0;
    for (int p = 1; p < 11; p++) begin
      if (candidate[p]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_position = 4'(p);
          first_pick[p] = 1'b1;
        end else if (!second_found) begin
          second_found = 1'b1;
          second_position = 4'(p);
          second_pick[p] = 1'b1;
        end
      end
    end
    stall = (state == PROCESS) && (|(candidate & ~first_pick & ~second_pick));
  end

  always_ff @(posedge clk) begin
    if (reset || !stall) begin
      emitted <= '0;
    end else begin
      emitted <= emitted | first_pick | second_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      insert_valid <= '0;
    end else begin
      insert_valid <= {second_found, first_found};
    end
  end

  // Select the energies with the one-hot picks, which keeps the encoded positions off the
  // 16-bit selects
  always_comb begin
    first_energy = '0;
    second_energy = '0;
    for (int p = 1; p < 11; p++) begin
      first_energy = first_energy | ({16{first_pick[p]}} & top_cell[p]);
      second_energy = second_energy | ({16{second_pick[p]}} & top_cell[p]);
    end
  end

  always_ff @(posedge clk) begin
    insert_delay[0] <= {frame_column, 2'b00} + 8'(first_position);
    insert_bin[0] <= passed_bin;
    insert_energy[0] <= first_energy;
    insert_delay[1] <= {frame_column, 2'b00} + 8'(second_position);
    insert_bin[1] <= passed_bin;
    insert_energy[1] <= second_energy;
  end

  // Hold every iteration to its budget
  always_ff @(posedge clk) begin
    if (!reset && state == LAND) begin
      assert (iteration_length + 6'd1 <= 6'(CANCEL_BUDGET))
        else $error("det_cancel: iteration of %0d cycles", iteration_length + 6'd1);
    end
  end

endmodule
