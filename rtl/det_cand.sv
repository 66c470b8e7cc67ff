// Candidate list
module det_cand #(
  parameter int LIST_DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             clear,
  input  logic [1:0]       scan_insert_valid,
  input  logic [1:0][7:0]  scan_insert_delay,
  input  logic [1:0][3:0]  scan_insert_bin,
  input  logic [1:0][15:0] scan_insert_energy,
  input  logic [1:0]       cancel_insert_valid,
  input  logic [1:0][7:0]  cancel_insert_delay,
  input  logic [1:0][3:0]  cancel_insert_bin,
  input  logic [1:0][15:0] cancel_insert_energy,
  input  logic             pop,
  output logic             head_valid,
  output logic [7:0]       head_delay,
  output logic [3:0]       head_bin,
  output logic [15:0]      head_energy,
  output logic             overflow
);

  localparam int LEVELS = $clog2(LIST_DEPTH + 1);

  typedef struct packed {
    logic [15:0] energy;
    logic [3:0]  bin;
    logic [7:0]  delay;
  } entry_t;

  entry_t entry [LIST_DEPTH];
  logic   valid [LIST_DEPTH];
  entry_t next_entry [LIST_DEPTH];
  logic   next_valid [LIST_DEPTH];

  logic [1:0] new_valid;
  entry_t     new_entry [2];
  logic       first_ahead;
  logic       swap;

  logic       insert_x;
  logic       insert_y;
  entry_t     entry_x;
  entry_t     entry_y;

  logic       ahead_x [LIST_DEPTH];
  logic       ahead_y [LIST_DEPTH];
  logic       ahead_x_above [LIST_DEPTH];
  logic       ahead_y_above [LIST_DEPTH];
  logic       ahead_y_two_above [LIST_DEPTH];
  logic       in_region [LIST_DEPTH];

  logic [LIST_DEPTH:0] hole;
  logic [LIST_DEPTH:0] one_hole [LEVELS + 1];
  logic [LIST_DEPTH:0] two_holes [LEVELS + 1];
  logic [LIST_DEPTH:0] any_hole;
  logic [LIST_DEPTH:0] second_hole;
  logic       take_x [LIST_DEPTH];
  logic       take_above [LIST_DEPTH];
  logic       take_y [LIST_DEPTH];
  logic       take_two_above [LIST_DEPTH];
  logic       take_below [LIST_DEPTH];
  logic       take_two_below [LIST_DEPTH];
  logic       move [LIST_DEPTH];
  logic       drop;

  // Order: higher energy, then lower bin, then lower delay
  function automatic logic [27:0] order_key(entry_t value);
    return {value.energy, ~value.bin, ~value.delay};
  endfunction

  // Take the inserts of the scan or of the cancellation; they never meet
  always_comb begin
    if (|scan_insert_valid) begin
      new_valid = scan_insert_valid;
      for (int n = 0; n < 2; n++) begin
        new_entry[n] = '{energy: scan_insert_energy[n], bin: scan_insert_bin[n], delay: scan_insert_delay[n]};
      end
    end else begin
      new_valid = cancel_insert_valid;
      for (int n = 0; n < 2; n++) begin
        new_entry[n] = '{energy: cancel_insert_energy[n], bin: cancel_insert_bin[n], delay: cancel_insert_delay[n]};
      end
    end
  end

  // Order the two new entries as x ahead of y and register them
  assign first_ahead = order_key(new_entry[0]) > order_key(new_entry[1]);
  assign swap = (&new_valid) ? !first_ahead : !new_valid[0];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      insert_x <= 1'b0;
      insert_y <= 1'b0;
    end else begin
      insert_x <= |new_valid;
      insert_y <= &new_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_x <= swap ? new_entry[1] : new_entry[0];
    entry_y <= swap ? new_entry[0] : new_entry[1];
  end

  // Compare every entry with both new ones
  always_comb begin
    for (int i = 0; i < LIST_DEPTH; i++) begin
      ahead_x[i] = valid[i] && (order_key(entry[i]) > order_key(entry_x));
      ahead_y[i] = valid[i] && (order_key(entry[i]) > order_key(entry_y));
    end
    for (int i = 0; i < LIST_DEPTH; i++) begin
      ahead_x_above[i] = (i < 1) ? 1'b1 : ahead_x[(i < 1) ? 0 : i - 1];
      ahead_y_above[i] = (i < 1) ? 1'b1 : ahead_y[(i < 1) ? 0 : i - 1];
      ahead_y_two_above[i] = (i < 2) ? 1'b1 : ahead_y[(i < 2) ? 0 : i - 2];
    end
  end

  // Mark the entries in the head's region, bins b - 2 to b + 2 and delays d - 3 to d + 3
  always_comb begin
    for (int i = 0; i < LIST_DEPTH; i++) begin
      logic [4:0] bin_offset;
      logic [7:0] delay_offset;
      bin_offset = {1'b0, entry[i].bin} - {1'b0, entry[0].bin} + 5'd2;
      delay_offset = entry[i].delay - entry[0].delay + 8'd3;
      in_region[i] = (bin_offset <= 5'd4) && (delay_offset <= 8'd6);
    end
  end

  // Count the holes from the head up to two, with a prefix tree
  always_comb begin
    for (int i = 0; i < LIST_DEPTH; i++) begin
      hole[i] = !valid[i];
    end
    hole[LIST_DEPTH] = 1'b1;
    one_hole[0] = hole;
    two_holes[0] = '0;
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i <= LIST_DEPTH; i++) begin
        int j;
        j = ((i >> level) << level) - 1;
        if (((i >> level) & 1) == 1) begin
          one_hole[level + 1][i] = one_hole[level][i] | one_hole[level][j];
          two_holes[level + 1][i] = two_holes[level][i] | two_holes[level][j] | (one_hole[level][i] & one_hole[level][j]);
        end else begin
          one_hole[level + 1][i] = one_hole[level][i];
          two_holes[level + 1][i] = two_holes[level][i];
        end
      end
    end
    any_hole = one_hole[LEVELS];
    second_hole = two_holes[LEVELS];
  end

  // Choose the source of each place
  // Inserts never find a hole in the list. No two candidates touch, so a region holds at most
  // 12 entries, and compaction closes them two a cycle before the iteration's first insert.
  always_comb begin
    for (int i = 0; i < LIST_DEPTH; i++) begin
      logic above_valid;
      logic two_above_valid;
      logic below_valid;
      logic two_below_valid;
      logic compact;
      above_valid = (i >= 1) ? valid[(i >= 1) ? i - 1 : 0] : 1'b0;
      two_above_valid = (i >= 2) ? valid[(i >= 2) ? i - 2 : 0] : 1'b0;
      below_valid = (i + 1 < LIST_DEPTH) ? valid[(i + 1 < LIST_DEPTH) ? i + 1 : 0] : 1'b0;
      two_below_valid = (i + 2 < LIST_DEPTH) ? valid[(i + 2 < LIST_DEPTH) ? i + 2 : 0] : 1'b0;
      compact = !insert_x && any_hole[i];
      take_x[i] = insert_x && !ahead_x[i] && ahead_x_above[i];
      take_above[i] = insert_x && above_valid && !ahead_x_above[i] && (!insert_y || ahead_y_above[i]);
      take_y[i] = insert_y && !ahead_y_above[i] && ahead_y_two_above[i];
      take_two_above[i] = insert_y && two_above_valid && !ahead_y_two_above[i];
      take_below[i] = compact && below_valid && !second_hole[i + 1];
      take_two_below[i] = compact && two_below_valid && second_hole[i + 1];
      move[i] = take_x[i] | take_above[i] | take_y[i] | take_two_above[i] | take_below[i] | take_two_below[i];
    end
  end

  // Move the entries
  always_comb begin
    for (int i = 0; i < LIST_DEPTH; i++) begin
      entry_t above;
      entry_t two_above;
      entry_t below;
      entry_t two_below;
      above = entry[(i >= 1) ? i - 1 : 0];
      two_above = entry[(i >= 2) ? i - 2 : 0];
      below = entry[(i + 1 < LIST_DEPTH) ? i + 1 : 0];
      two_below = entry[(i + 2 < LIST_DEPTH) ? i + 2 : 0];
      next_entry[i] = ({28{take_x[i]}} & entry_x) | ({28{take_above[i]}} & above) | ({28{take_y[i]}} & entry_y)
                    | ({28{take_two_above[i]}} & two_above) | ({28{take_below[i]}} & below)
                    | ({28{take_two_below[i]}} & two_below);
    end
  end

  // Update the valid flags
  always_comb begin
    for (int i = 0; i < LIST_DEPTH; i++) begin
      if (clear) begin
        next_valid[i] = 1'b0;
      end else if (pop) begin
        next_valid[i] = valid[i] && !in_region[i];
      end else if (insert_x) begin
        next_valid[i] = ahead_x[i] | take_x[i] | take_above[i] | take_y[i] | take_two_above[i];
      end else if (any_hole[i]) begin
        next_valid[i] = take_below[i] | take_two_below[i];
      end else begin
        next_valid[i] = valid[i];
      end
    end
    drop = insert_x && (insert_y ? valid[LIST_DEPTH - 2] : valid[LIST_DEPTH - 1]);
  end

  // Clock a place only when an entry moves into it
  always_ff @(posedge clk) begin
    for (int i = 0; i < LIST_DEPTH; i++) begin
      if (rst) begin
        valid[i] <= 1'b0;
      end else begin
        valid[i] <= next_valid[i];
      end
    end
  end

  for (genvar i = 0; i < LIST_DEPTH; i++) begin : g_place
    logic place_clock;

    det_clock_gate u_gate (
      .clk       (clk),
      .enable    (move[i] | rst),
      .scan_en   (scan_en),
      .gated_clk (place_clock)
    );

    entry_t held;

    always_ff @(posedge place_clock) begin
      held <= next_entry[i];
    end

    assign entry[i] = held;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      overflow <= 1'b0;
    end else if (drop) begin
      overflow <= 1'b1;
    end
  end

  assign head_valid = valid[0];
  assign head_delay = entry[0].delay;
  assign head_bin = entry[0].bin;
  assign head_energy = entry[0].energy;

endmodule
