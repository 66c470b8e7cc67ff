// Local maximum scan
module det_scan (
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0]       win_threshold,
  input  logic             map_done,
  input  logic [15:0]      noise_floor,
  output logic [19:0]      detect_limit,
  output logic [3:0]       read_enable,
  output logic [3:0][7:0]  read_address,
  output logic [1:0]       read_rotation,
  input  logic [3:0][63:0] read_data,
  output logic [1:0]       insert_valid,
  output logic [1:0][7:0]  insert_delay,
  output logic [1:0][3:0]  insert_bin,
  output logic [1:0][15:0] insert_energy,
  output logic [11:0]      candidates,
  output logic             scan_done
);

  localparam int STEPS = 66;

  logic [7:0]  multiplier;
  logic [15:0] addend;
  logic [23:0] product;
  logic [3:0]  multiply_count;
  logic        multiplying;

  logic        reading;
  logic [3:0]  read_bin;
  logic [6:0]  read_step;
  logic [5:0]  read_column;
  logic        last_read;

  logic        issued_valid;
  logic [3:0]  issued_bin;
  logic [6:0]  issued_step;
  logic        issued_last;
  logic        arrived_valid;
  logic [3:0]  arrived_bin;
  logic [6:0]  arrived_step;
  logic        arrived_last;

  logic [2:0][63:0] center;
  logic [2:0][15:0] previous;

  logic [2:0][5:0][15:0] row;
  logic [5:0]  column;
  logic        evaluate;
  logic [4:0]  mid_above_right;
  logic [4:0]  mid_below_right;
  logic [3:0]  pass;
  logic [3:0]  passed;
  logic [63:0] passed_cells;
  logic [5:0]  passed_column;
  logic [3:0]  passed_bin;
  logic        passed_last;
  logic [1:0]  first_index;
  logic [1:0]  second_index;
  logic        first_found;
  logic        second_found;
  logic        insert_pending;

  logic        reset;

  // Copy the core reset locally. The unit shows nothing at the ports until a window
  // completes, so the cycle of delay is not visible, and the copy keeps the core reset's
  // large fanout out of the unit's paths.
  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // Multiply the floor by the threshold, one bit a cycle, most significant first
  always_ff @(posedge clk) begin
    if (reset) begin
      multiplying <= 1'b0;
      multiply_count <= '0;
    end else if (map_done) begin
      multiplying <= 1'b1;
      multiply_count <= '0;
    end else if (multiplying) begin
      multiply_count <= multiply_count + 4'd1;
      if (multiply_count == 4'd8) begin
        multiplying <= 1'b0;
      end
    end
  end

  // Select each addend a step ahead, so that only the add is left in the step. The first
  // step adds zero, because the floor can settle as late as the cycle after map_done.
  always_ff @(posedge clk) begin
    if (map_done) begin
      product <= '0;
      addend <= '0;
      multiplier <= win_threshold;
    end else if (multiplying) begin
      product <= {product[22:0], 1'b0} + 24'(addend);
      addend <= multiplier[7] ? noise_floor : 16'd0;
      multiplier <= {multiplier[6:0], 1'b0};
    end
  end

  // Compare 16 E with FLOOR x THRESHOLD as E against the product over 16
  assign detect_limit = product[23:4];

  // Step through every bin, column 63, 0 to 63, then 0 again
  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      read_bin <= '0;
      read_step <= '0;
    end else if (multiplying && multiply_count == 4'd8) begin
      reading <= 1'b1;
      read_bin <= '0;
      read_step <= '0;
    end else if (reading) begin
      if (read_step == 7'(STEPS - 1)) begin
        read_step <= '0;
        read_bin <= read_bin + 4'd1;
        if (read_bin == 4'd15) begin
          reading <= 1'b0;
        end
      end else begin
        read_step <= read_step + 7'd1;
      end
    end
  end

  assign read_column = read_step[5:0] - 6'd1;
  assign last_read = (read_bin == 4'd15) && (read_step == 7'(STEPS - 1));

  // Read bins b - 1, b and b + 1 of one column on lanes 0 to 2. The map merges both
  // readers with an OR, so every output stays zero while the scan is idle.
  always_comb begin
    read_enable = '0;
    read_address = '0;
    read_rotation = '0;
    if (reading) begin
      read_enable[0] = (read_bin != 4'd0);
      read_enable[1] = 1'b1;
      read_enable[2] = (read_bin != 4'd15);
      read_address[0] = {read_bin - 4'd1, read_column[5:2]};
      read_address[1] = {read_bin, read_column[5:2]};
      read_address[2] = {read_bin + 4'd1, read_column[5:2]};
      read_rotation = read_column[1:0] + read_bin[1:0] - 2'd1;
    end
  end

  // Follow each read to its data, two cycles later
  always_ff @(posedge clk) begin
    if (reset) begin
      issued_valid <= 1'b0;
      arrived_valid <= 1'b0;
      issued_last <= 1'b0;
      arrived_last <= 1'b0;
    end else begin
      issued_valid <= reading;
      arrived_valid <= issued_valid;
      issued_last <= reading && last_read;
      arrived_last <= issued_last;
    end
  end

  always_ff @(posedge clk) begin
    issued_bin <= read_bin;
    issued_step <= read_step;
    arrived_bin <= issued_bin;
    arrived_step <= issued_step;
  end

  // Shift the columns: the arriving one is the next, the held one the center. The reads of
  // a scan arrive without a gap, so the shift runs in every cycle and needs no enable.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      previous[lane] <= center[lane][63:48];
      center[lane] <= read_data[lane];
    end
  end

  // Line up six cells a row, delays 4j - 1 to 4j + 4
  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      row[lane][0] = previous[lane];
      for (int k = 0; k < 4; k++) begin
        row[lane][k + 1] = center[lane][16 * k +: 16];
      end
      row[lane][5] = read_data[lane][15:0];
    end
  end

  assign column = arrived_step[5:0] - 6'd2;
  assign evaluate = arrived_valid && (arrived_step >= 7'd2);

  // Compare neighbours along the bin, once per pair
  always_comb begin
    for (int m = 0; m < 5; m++) begin
      mid_above_right[m] = row[1][m] > row[1][m + 1];
      mid_below_right[m] = row[1][m + 1] > row[1][m];
    end
  end

  // Test the four cells of the center column
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [15:0] energy;
      logic        above_ok;
      logic        below_ok;
      logic        left_ok;
      logic        right_ok;
      logic        delay_zero;
      logic        delay_last;
      energy = row[1][k + 1];
      delay_zero = (column == 6'd0) && (k == 0);
      delay_last = (column == 6'd63) && (k == 3);
      above_ok = (energy > row[0][k]) && (energy > row[0][k + 1]) && (energy > row[0][k + 2]);
      below_ok = (energy >= row[2][k]) && (energy >= row[2][k + 1]) && (energy >= row[2][k + 2]);
      left_ok = delay_zero ? !mid_above_right[k] : mid_below_right[k];
      right_ok = delay_last ? mid_above_right[k + 1] : !mid_below_right[k + 1];
      pass[k] = evaluate && above_ok && below_ok && left_ok && right_ok && (20'(energy) > detect_limit);
    end
  end

  // Register the passers and their column
  always_ff @(posedge clk) begin
    if (reset) begin
      passed <= '0;
      passed_last <= 1'b0;
    end else begin
      passed <= pass;
      passed_last <= arrived_last;
    end
  end

  always_ff @(posedge clk) begin
    passed_cells <= center[1];
    passed_column <= column;
    passed_bin <= arrived_bin;
  end

  // Pick the passers; two adjacent cells never both pass
  always_comb begin
    first_found = 1'b0;
    first_index = '0;
    second_found = 1'b0;
    second_index = '0;
    for (int k = 0; k < 4; k++) begin
      if (passed[k]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_index = 2'(k);
        end else begin
          second_found = 1'b1;
          second_index = 2'(k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      insert_valid <= '0;
    end else begin
      insert_valid <= {second_found, first_found};
    end
  end

  always_ff @(posedge clk) begin
    insert_delay[0] <= {passed_column, first_index};
    insert_bin[0] <= passed_bin;
    insert_energy[0] <= passed_cells[16 * first_index +: 16];
    insert_delay[1] <= {passed_column, second_index};
    insert_bin[1] <= passed_bin;
    insert_energy[1] <= passed_cells[16 * second_index +: 16];
  end

  // Count the passers, saturating
  always_ff @(posedge clk) begin
    if (reset || map_done) begin
      candidates <= '0;
    end else if (second_found && candidates < 12'd4094) begin
      candidates <= candidates + 12'd2;
    end else if (first_found && candidates != 12'd4095) begin
      candidates <= candidates + 12'd1;
    end
  end

  // Report the end once the last inserts have reached the list
  always_ff @(posedge clk) begin
    if (reset) begin
      insert_pending <= 1'b0;
      scan_done <= 1'b0;
    end else begin
      insert_pending <= passed_last;
      scan_done <= insert_pending;
    end
  end

endmodule
