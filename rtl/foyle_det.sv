// Foyle-DET burst detector
module foyle_det #(
  parameter int LIST_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tref_clk,
  input  logic        tref_rst_n,
  input  logic        in_valid,
  input  logic        in_config,
  input  logic        in_first,
  input  logic [79:0] in_data,
  output logic        out_valid,
  output logic        out_status,
  output logic [63:0] out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  logic rst;

  // Core reset
  det_reset_sync u_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (rst)
  );

  // Front half: ingress, four lanes, time reference
  logic        dump_valid;
  logic        dump_first;
  logic [9:0]  dump_beat;
  logic        dump_copy;
  logic [63:0] dump_word;
  logic        win_done;
  logic [11:0] win_number;
  logic [7:0]  win_threshold;
  logic [55:0] win_template;
  logic [5:0]  win_cap;
  logic [23:0] win_timestamp;
  logic        win_ts_invalid;
  logic [7:0]  win_aborts;
  logic        win_config_error;

  logic [23:0] count_gray;
  logic        tref_running;
  logic [23:0] timestamp;
  logic        timestamp_invalid;
  logic [79:0] lane_symbols;
  logic        read_request;
  logic [8:0]  read_word;
  logic        lane_valid;
  logic [9:0]  lane_beat;
  logic        lane_first;
  logic        lane_last;

  det_timebase u_timebase (
    .tref_clk   (tref_clk),
    .tref_rst_n (tref_rst_n),
    .test_mode  (test_mode),
    .count_gray (count_gray),
    .running    (tref_running)
  );

  det_time_sync u_time_sync (
    .clk               (clk),
    .rst               (rst),
    .count_gray        (count_gray),
    .running           (tref_running),
    .timestamp         (timestamp),
    .timestamp_invalid (timestamp_invalid)
  );

  det_ingress #(
    .LIST_DEPTH (LIST_DEPTH)
  ) u_ingress (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_config         (in_config),
    .in_first          (in_first),
    .in_data           (in_data),
    .timestamp         (timestamp),
    .timestamp_invalid (timestamp_invalid),
    .lane_symbols      (lane_symbols),
    .read_request      (read_request),
    .read_word         (read_word),
    .lane_valid        (lane_valid),
    .lane_beat         (lane_beat),
    .lane_first        (lane_first),
    .lane_last         (lane_last),
    .dump_valid        (dump_valid),
    .dump_first        (dump_first),
    .dump_beat         (dump_beat),
    .dump_copy         (dump_copy),
    .win_done          (win_done),
    .win_number        (win_number),
    .win_threshold     (win_threshold),
    .win_template      (win_template),
    .win_cap           (win_cap),
    .win_timestamp     (win_timestamp),
    .win_ts_invalid    (win_ts_invalid),
    .win_aborts        (win_aborts),
    .win_config_error  (win_config_error)
  );

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [12:0] square_i;
    logic [12:0] square_q;
    logic        final_valid;
    logic [15:0] sum_i;
    logic [15:0] sum_q;

    det_square u_square (
      .clk      (clk),
      .symbol   (lane_symbols[20*k +: 20]),
      .square_i (square_i),
      .square_q (square_q)
    );

    det_accum u_accum (
      .clk          (clk),
      .rst          (rst),
      .read_request (read_request),
      .read_word    (read_word),
      .lane_valid   (lane_valid),
      .lane_beat    (lane_beat),
      .lane_first   (lane_first),
      .lane_last    (lane_last),
      .square_i     (square_i),
      .square_q     (square_q),
      .final_valid  (final_valid),
      .sum_i        (sum_i),
      .sum_q        (sum_q)
    );

    det_energy u_energy (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .load    (final_valid),
      .sum_i   (sum_i),
      .sum_q   (sum_q),
      .energy  (dump_word[16*k +: 16])
    );
  end

  // Back half: map, scan, candidate list, cancellation and release
  logic             map_done;
  logic [15:0]      noise_floor;
  logic [19:0]      detect_limit;
  logic [3:0]       scan_read_enable;
  logic [3:0][7:0]  scan_read_address;
  logic [1:0]       scan_read_rotation;
  logic [3:0]       cancel_read_enable;
  logic [3:0][7:0]  cancel_read_address;
  logic [1:0]       cancel_read_rotation;
  logic [3:0][63:0] map_read_data;
  logic [1:0]       cancel_write_enable;
  logic [1:0][1:0]  cancel_write_bank;
  logic [1:0][7:0]  cancel_write_address;
  logic [1:0][63:0] cancel_write_data;
  logic [1:0]       scan_insert_valid;
  logic [1:0][7:0]  scan_insert_delay;
  logic [1:0][3:0]  scan_insert_bin;
  logic [1:0][15:0] scan_insert_energy;
  logic [1:0]       cancel_insert_valid;
  logic [1:0][7:0]  cancel_insert_delay;
  logic [1:0][3:0]  cancel_insert_bin;
  logic [1:0][15:0] cancel_insert_energy;
  logic [11:0]      candidates;
  logic             scan_done;
  logic             list_pop;
  logic             head_valid;
  logic [7:0]       head_delay;
  logic [3:0]       head_bin;
  logic [15:0]      head_energy;
  logic             list_overflow;
  logic             pick_valid;
  logic [7:0]       pick_delay;
  logic [3:0]       pick_bin;
  logic [15:0]      pick_energy;
  logic             cap_reached;
  logic [5:0]       cancel_cycles;

  det_map u_map (
    .clk                  (clk),
    .rst                  (rst),
    .dump_valid           (dump_valid),
    .dump_first           (dump_first),
    .dump_beat            (dump_beat),
    .dump_copy            (dump_copy),
    .dump_word            (dump_word),
    .win_done             (win_done),
    .win_number           (win_number),
    .map_done             (map_done),
    .noise_floor          (noise_floor),
    .scan_read_enable     (scan_read_enable),
    .scan_read_address    (scan_read_address),
    .scan_read_rotation   (scan_read_rotation),
    .cancel_read_enable   (cancel_read_enable),
    .cancel_read_address  (cancel_read_address),
    .cancel_read_rotation (cancel_read_rotation),
    .read_data            (map_read_data),
    .cancel_write_enable  (cancel_write_enable),
    .cancel_write_bank    (cancel_write_bank),
    .cancel_write_address (cancel_write_address),
    .cancel_write_data    (cancel_write_data)
  );

  det_scan u_scan (
    .clk            (clk),
    .rst            (rst),
    .win_threshold  (win_threshold),
    .map_done       (map_done),
    .noise_floor    (noise_floor),
    .detect_limit   (detect_limit),
    .read_enable    (scan_read_enable),
    .read_address   (scan_read_address),
    .read_rotation  (scan_read_rotation),
    .read_data      (map_read_data),
    .insert_valid   (scan_insert_valid),
    .insert_delay   (scan_insert_delay),
    .insert_bin     (scan_insert_bin),
    .insert_energy  (scan_insert_energy),
    .candidates     (candidates),
    .scan_done      (scan_done)
  );

  det_cand #(
    .LIST_DEPTH (LIST_DEPTH)
  ) u_cand (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .clear                (win_done),
    .scan_insert_valid    (scan_insert_valid),
    .scan_insert_delay    (scan_insert_delay),
    .scan_insert_bin      (scan_insert_bin),
    .scan_insert_energy   (scan_insert_energy),
    .cancel_insert_valid  (cancel_insert_valid),
    .cancel_insert_delay  (cancel_insert_delay),
    .cancel_insert_bin    (cancel_insert_bin),
    .cancel_insert_energy (cancel_insert_energy),
    .pop                  (list_pop),
    .head_valid           (head_valid),
    .head_delay           (head_delay),
    .head_bin             (head_bin),
    .head_energy          (head_energy),
    .overflow             (list_overflow)
  );

  det_cancel #(
    .LIST_DEPTH (LIST_DEPTH)
  ) u_cancel (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .win_template  (win_template),
    .win_cap       (win_cap),
    .scan_done     (scan_done),
    .detect_limit  (detect_limit),
    .head_valid    (head_valid),
    .head_delay    (head_delay),
    .head_bin      (head_bin),
    .head_energy   (head_energy),
    .pop           (list_pop),
    .insert_valid  (cancel_insert_valid),
    .insert_delay  (cancel_insert_delay),
    .insert_bin    (cancel_insert_bin),
    .insert_energy (cancel_insert_energy),
    .read_enable   (cancel_read_enable),
    .read_address  (cancel_read_address),
    .read_rotation (cancel_read_rotation),
    .read_data     (map_read_data),
    .write_enable  (cancel_write_enable),
    .write_bank    (cancel_write_bank),
    .write_address (cancel_write_address),
    .write_data    (cancel_write_data),
    .pick_valid    (pick_valid),
    .pick_delay    (pick_delay),
    .pick_bin      (pick_bin),
    .pick_energy   (pick_energy),
    .cap_reached   (cap_reached),
    .cancel_cycles (cancel_cycles)
  );

  det_report #(
    .LIST_DEPTH (LIST_DEPTH)
  ) u_report (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .win_done          (win_done),
    .win_number        (win_number),
    .win_timestamp     (win_timestamp),
    .win_ts_invalid    (win_ts_invalid),
    .win_config_error  (win_config_error),
    .win_aborts        (win_aborts),
    .pick_valid        (pick_valid),
    .pick_delay        (pick_delay),
    .pick_bin          (pick_bin),
    .pick_energy       (pick_energy),
    .noise_floor       (noise_floor),
    .candidates        (candidates),
    .overflow          (list_overflow),
    .cap_reached       (cap_reached),
    .cancel_cycles     (cancel_cycles),
    .out_valid         (out_valid),
    .out_status        (out_status),
    .out_data          (out_data)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
