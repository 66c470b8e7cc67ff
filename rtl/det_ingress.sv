// Ingress and window tracking
module det_ingress #(
  parameter int LIST_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_config,
  input  logic        in_first,
  input  logic [79:0] in_data,
  input  logic [23:0] timestamp,
  input  logic        timestamp_invalid,
  output logic [79:0] lane_symbols,
  output logic        read_request,
  output logic [8:0]  read_word,
  output logic        lane_valid,
  output logic [9:0]  lane_beat,
  output logic        lane_first,
  output logic        lane_last,
  output logic        dump_valid,
  output logic        dump_first,
  output logic [9:0]  dump_beat,
  output logic        dump_copy,
  output logic        win_done,
  output logic [11:0] win_number,
  output logic [7:0]  win_threshold,
  output logic [55:0] win_template,
  output logic [5:0]  win_cap,
  output logic [23:0] win_timestamp,
  output logic        win_ts_invalid,
  output logic [7:0]  win_aborts,
  output logic        win_config_error
);

  // Lane control reaches the dump outputs seven cycles after the lane registers: four for
  // squaring and accumulation, three for the energy.
  localparam int DUMP_STAGES = 6;

  logic        in_valid_q;
  logic        in_config_q;
  logic        in_first_q;
  logic [79:0] in_data_q;

  logic        symbol;
  logic        setting;
  logic [7:0]  address;
  logic [63:0] value;
  logic        threshold_load;
  logic        window_load;
  logic        template_load;
  logic        cap_load;
  logic        rejected;

  logic [7:0]  threshold;
  logic [4:0]  window;
  logic [55:0] template;
  logic [5:0]  cap;
  logic        config_error;

  logic        waiting;
  logic [9:0]  expected;
  logic [3:0]  grid;
  logic        grid_due;
  logic        start;
  logic        accept;
  logic        abort;
  logic        grid_end;
  logic        complete;
  logic [11:0] number;
  logic [7:0]  aborts;
  logic        lane_copy;

  logic        template_clk;
  logic        active_clk;
  logic [3:0]  active_last_grid;
  logic [7:0]  active_threshold;
  logic [55:0] active_template;
  logic [5:0]  active_cap;

  logic        closing_clk;
  logic [11:0] closing_number;
  logic [7:0]  closing_threshold;
  logic [55:0] closing_template;
  logic [5:0]  closing_cap;
  logic [23:0] closing_timestamp;
  logic        closing_ts_invalid;
  logic [7:0]  closing_aborts;
  logic        closing_config_error;

  logic [4:0]  done_timer;
  logic        done_due;
  logic        result_clk;

  logic [DUMP_STAGES-1:0] dump_valid_pipe;
  logic [DUMP_STAGES-1:0] dump_first_pipe;
  logic [DUMP_STAGES-1:0] dump_copy_pipe;

  // Register the west edge
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_config_q <= in_config;
    in_first_q <= in_first;
    in_data_q <= in_data;
  end

  assign lane_symbols = in_data_q;

  // Decode configuration beats
  always_comb begin
    symbol = in_valid_q & ~in_config_q;
    setting = in_valid_q & in_config_q;
    address = in_data_q[7:0];
    value = in_data_q[79:16];
    threshold_load = setting & (address == det_pkg::ADDR_THRESHOLD) & (value[7:0] != 8'd0);
    window_load = setting & (address == det_pkg::ADDR_WINDOW) & (value[7:0] >= 8'(det_pkg::WINDOW_MIN)) & (value[7:0] <= 8'(det_pkg::WINDOW_MAX));
    template_load = setting & (address == det_pkg::ADDR_TEMPLATE);
    cap_load = setting & (address == det_pkg::ADDR_CAP) & (value[7:0] <= 8'(LIST_DEPTH));
    rejected = setting & ~(threshold_load | window_load | template_load | cap_load);
  end

  // Update the configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      threshold <= det_pkg::THRESHOLD_RESET;
      window <= det_pkg::WINDOW_RESET;
      cap <= 6'(LIST_DEPTH);
      config_error <= 1'b0;
    end else begin
      if (threshold_load) begin
        threshold <= value[7:0];
      end
      if (window_load) begin
        window <= value[4:0];
      end
      if (cap_load) begin
        cap <= value[5:0];
      end
      if (rejected) begin
        config_error <= 1'b1;
      end else if (complete) begin
        config_error <= 1'b0;
      end
    end
  end

  det_clock_gate u_template_gate (
    .clk       (clk),
    .enable    (template_load | rst),
    .scan_en   (scan_en),
    .gated_clk (template_clk)
  );

  always_ff @(posedge template_clk) begin
    if (rst) begin
      template <= det_pkg::TEMPLATE_RESET;
    end else begin
      template <= value[55:0];
    end
  end

  // Classify symbol beats against the grid position
  always_comb begin
    grid_due = expected == 10'd0;
    start = symbol & in_first_q & (waiting | ~grid_due);
    accept = symbol & ~waiting & (in_first_q == grid_due);
    abort = symbol & ~waiting & (in_first_q != grid_due);
    grid_end = accept & (expected == 10'd1023);
    complete = grid_end & (grid == active_last_grid);
    read_request = symbol & ~waiting & ~expected[0] & (grid != 4'd0);
    read_word = expected[9:1];
  end

  // Track the window
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b1;
      number <= '0;
      aborts <= '0;
    end else begin
      if (start) begin
        waiting <= 1'b0;
      end else if (complete | abort) begin
        waiting <= 1'b1;
      end
      if (complete | abort) begin
        number <= number + 1'b1;
      end
      if (abort) begin
        aborts <= (aborts == 8'hff) ? aborts : aborts + 1'b1;
      end else if (complete) begin
        aborts <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      expected <= 10'd1;
      grid <= '0;
    end else if (accept) begin
      expected <= expected + 1'b1;
      if (grid_end) begin
        grid <= grid + 1'b1;
      end
    end
  end

  // Drive the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= start | accept;
    end
  end

  always_ff @(posedge clk) begin
    lane_beat <= start ? 10'd0 : expected;
    lane_first <= start | (grid == 4'd0);
    lane_last <= ~start & (grid == active_last_grid);
    lane_copy <= number[0];
  end

  // Copy the settings at the window's first beat
  det_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_last_grid <= 4'(window - 5'd1);
    active_threshold <= threshold;
    active_template <= template;
    active_cap <= cap;
  end

  // Hold the results of a complete window until its done pulse
  det_clock_gate u_closing_gate (
    .clk       (clk),
    .enable    (complete),
    .scan_en   (scan_en),
    .gated_clk (closing_clk)
  );

  always_ff @(posedge closing_clk) begin
    closing_number <= number;
    closing_threshold <= active_threshold;
    closing_template <= active_template;
    closing_cap <= active_cap;
    closing_timestamp <= timestamp;
    closing_ts_invalid <= timestamp_invalid;
    closing_aborts <= aborts;
    closing_config_error <= config_error;
  end

  // Count to the done pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      done_timer <= '0;
      win_done <= 1'b0;
    end else begin
      if (complete) begin
        done_timer <= 5'(det_pkg::DONE_LATENCY - 1);
      end else if (done_timer != 5'd0) begin
        done_timer <= done_timer - 1'b1;
      end
      win_done <= done_due;
    end
  end

  assign done_due = done_timer == 5'd1;

  det_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (done_due | rst),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst) begin
      win_number <= '0;
      win_threshold <= '0;
      win_template <= '0;
      win_cap <= '0;
      win_timestamp <= '0;
      win_ts_invalid <= 1'b0;
      win_aborts <= '0;
      win_config_error <= 1'b0;
    end else begin
      win_number <= closing_number;
      win_threshold <= closing_threshold;
      win_template <= closing_template;
      win_cap <= closing_cap;
      win_timestamp <= closing_timestamp;
      win_ts_invalid <= closing_ts_invalid;
      win_aborts <= closing_aborts;
      win_config_error <= closing_config_error;
    end
  end

  // Delay the dump control to the energies
  always_ff @(posedge clk) begin
    if (rst) begin
      dump_valid_pipe <= '0;
    end else begin
      dump_valid_pipe <= {dump_valid_pipe[DUMP_STAGES-2:0], lane_valid & lane_last};
    end
  end

  always_ff @(posedge clk) begin
    dump_first_pipe <= {dump_first_pipe[DUMP_STAGES-2:0], lane_beat == 10'd0};
    dump_copy_pipe <= {dump_copy_pipe[DUMP_STAGES-2:0], lane_copy};
  end

  // Number the dump words. Beats of a grid arrive in order, so a count from the first word
  // gives the beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      dump_valid <= 1'b0;
      dump_first <= 1'b0;
      dump_beat <= '0;
      dump_copy <= 1'b0;
    end else begin
      dump_valid <= dump_valid_pipe[DUMP_STAGES-1];
      dump_first <= dump_valid_pipe[DUMP_STAGES-1] & dump_first_pipe[DUMP_STAGES-1];
      if (dump_valid_pipe[DUMP_STAGES-1]) begin
        dump_beat <= dump_first_pipe[DUMP_STAGES-1] ? 10'd0 : dump_beat + 1'b1;
        dump_copy <= dump_copy_pipe[DUMP_STAGES-1];
      end
    end
  end

endmodule
