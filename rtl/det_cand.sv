// Candidate list
module det_cand #(
  parameter int LIST_DEPTH = 32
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
  logic       insert_any;
  logic       insert_both;
  logic       first_ahead;
  logic       swap;
  entry_t     entry_x;
  entry_t     entry_y;
  logic       ahead_first [LIST_DEPTH];
  logic       ahead_second [LIST_DEPTH];
  logic       ahead_x [LIST_DEPTH];
  logic       ahead_y [LIST_DEPTH];

  entry_t     padded_entry [LIST_DEPTH + 4];
  logic       padded_valid [LIST_DEPTH + 4];
  logic       padded_ahead_x [LIST_DEPTH + 2];
  logic       padded_ahead_y [LIST_DEPTH + 2];
  logic       in_region [LIST_DEPTH];
  logic [LIST_DEPTH:0] hole;
  logic [LIST_DEPTH:0] after_hole;
  logic [LIST_DEPTH:0] any_hole;
  logic [LIST_DEPTH:0] second_hole;
  logic       compact_needed;
  logic       drop;
  logic       list_clock;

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

  assign insert_any = |new_valid;
  assign insert_both = &new_valid;

  // Order the two new entries as x ahead of y
  assign first_ahead = order_key(new_entry[0]) > order_key(new_entry[1]);
  assign swap = insert_both ? !first_ahead : !new_valid[0];
  assign entry_x = swap ? new_entry[1] : new_entry[0];
  assign entry_y = swap ? new_entry[0] : new_entry[1];

  // Compare every entry with both new ones
  always_comb begin
    for (int i = 0; i < LIST_DEPTH; i++) begin
      ahead_first[i] = valid[i] && (order_key(entry[i]) > order_key(new_entry[0]));
      ahead_second[i] = valid[i] && (order_key(entry[i]) > order_key(new_entry[1]));
      ahead_x[i] = swap ? ahead_second[i] : ahead_first[i];
      ahead_y[i] = swap ? ahead_first[i] : ahead_second[i];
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

  // Find the first and second holes from the head, with a tree for each place
  always_comb begin
    for (int i = 0; i < LIST_DEPTH; i++) begin
      hole[i] = !valid[i];
    end
    hole[LIST_DEPTH] = 1'b1;
    for (int i = 0; i <= LIST_DEPTH; i++) begin
      any_hole[i] = |(hole & (((LIST_DEPTH + 1)'(2) << i) - 1'b1));
    end
    after_hole[0] = 1'b0;
    for (int i = 1; i <= LIST_DEPTH; i++) begin
      after_hole[i] = hole[i] && any_hole[i - 1];
    end
    for (int i = 0; i <= LIST_DEPTH; i++) begin
      second_hole[i] = |(after_hole & (((LIST_DEPTH + 1)'(2) << i) - 1'b1));
    end
  end

  // A hole below a valid entry needs closing
  assign compact_needed = |(hole[LIST_DEPTH - 2:0] & ~hole[LIST_DEPTH - 1:1]);

  // Pad the list by two places at each end, so that position i is at index i + 2
  always_comb begin
    for (int i = 0; i < LIST_DEPTH + 4; i++) begin
      padded_entry[i] = '0;
      padded_valid[i] = 1'b0;
    end
    for (int i = 0; i < LIST_DEPTH; i++) begin
      padded_entry[i + 2] = entry[i];
      padded_valid[i + 2] = valid[i];
    end
    padded_ahead_x[0] = 1'b1;
    padded_ahead_x[1] = 1'b1;
    padded_ahead_y[0] = 1'b1;
    padded_ahead_y[1] = 1'b1;
    for (int i = 0; i < LIST_DEPTH; i++) begin
      padded_ahead_x[i + 2] = ahead_x[i];
      padded_ahead_y[i + 2] = ahead_y[i];
    end
  end

  // Build the next list
  always_comb begin
    drop = 1'b0;
    for (int i = 0; i < LIST_DEPTH; i++) begin
      next_entry[i] = entry[i];
      next_valid[i] = valid[i];
      if (clear) begin
        next_valid[i] = 1'b0;
      end else if (pop) begin
        next_valid[i] = valid[i] && !in_region[i];
      end else if (compact_needed) begin
        // Close the first two holes
        if (any_hole[i]) begin
          if (!second_hole[i + 1]) begin
            next_entry[i] = padded_entry[i + 3];
            next_valid[i] = padded_valid[i + 3];
          end else begin
            next_entry[i] = padded_entry[i + 4];
            next_valid[i] = padded_valid[i + 4];
          end
        end
      end else if (insert_any) begin
        // Merge x and y into the sorted list
        if (ahead_x[i]) begin
          next_entry[i] = entry[i];
          next_valid[i] = valid[i];
        end else if (padded_ahead_x[i + 1]) begin
          next_entry[i] = entry_x;
          next_valid[i] = 1'b1;
        end else if (!insert_both || padded_ahead_y[i + 1]) begin
          next_entry[i] = padded_entry[i + 1];
          next_valid[i] = padded_valid[i + 1];
        end else if (padded_ahead_y[i]) begin
          next_entry[i] = entry_y;
          next_valid[i] = 1'b1;
        end else begin
          next_entry[i] = padded_entry[i];
          next_valid[i] = padded_valid[i];
        end
      end
    end
    if (!clear && !pop && !compact_needed && insert_any) begin
      drop = insert_both ? valid[LIST_DEPTH - 2] : valid[LIST_DEPTH - 1];
    end
  end

  // Clock the list only while it changes
  det_clock_gate u_list_gate (
    .clk       (clk),
    .enable    (rst | clear | pop | compact_needed | insert_any),
    .scan_en   (scan_en),
    .gated_clk (list_clock)
  );

  always_ff @(posedge list_clock) begin
    for (int i = 0; i < LIST_DEPTH; i++) begin
      if (rst) begin
        valid[i] <= 1'b0;
      end else begin
        valid[i] <= next_valid[i];
      end
      entry[i] <= next_entry[i];
    end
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
