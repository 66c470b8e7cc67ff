// Report release
module det_report #(
  parameter int LIST_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        win_done,
  input  logic [11:0] win_number,
  input  logic [23:0] win_timestamp,
  input  logic        win_ts_invalid,
  input  logic        win_config_error,
  input  logic [7:0]  win_aborts,
  input  logic        pick_valid,
  input  logic [7:0]  pick_delay,
  input  logic [3:0]  pick_bin,
  input  logic [15:0] pick_energy,
  input  logic [15:0] noise_floor,
  input  logic [11:0] candidates,
  input  logic        overflow,
  input  logic        cap_reached,
  input  logic [5:0]  cancel_cycles,
  output logic        out_valid,
  output logic        out_status,
  output logic [63:0] out_data
);

  import det_pkg::*;

  localparam int RELEASE_WAIT = REPORT_LATENCY - DONE_LATENCY - 1;

  logic [27:0] report [LIST_DEPTH];
  logic        report_clock [LIST_DEPTH];
  logic [5:0]  count;

  logic        waiting;
  logic [10:0] timer;
  logic        releasing;
  logic [5:0]  word_index;
  logic        start_release;
  logic        load;
  logic [5:0]  index;
  logic        is_status;
  logic [27:0] selected;
  logic [63:0] report_word;
  logic [63:0] status_word;

  // Store each pick in the next place
  always_ff @(posedge clk) begin
    if (rst || win_done) begin
      count <= '0;
    end else if (pick_valid) begin
      count <= count + 6'd1;
    end
  end

  for (genvar place = 0; place < LIST_DEPTH; place++) begin : g_place
    det_clock_gate u_gate (
      .clk       (clk),
      .enable    ((pick_valid && count == 6'(place)) | rst),
      .scan_en   (scan_en),
      .gated_clk (report_clock[place])
    );

    logic [27:0] held;

    always_ff @(posedge report_clock[place]) begin
      held <= {pick_energy, pick_bin, pick_delay};
    end

    assign report[place] = held;
  end

  // Count from win_done to the release
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
      timer <= '0;
    end else if (win_done) begin
      waiting <= 1'b1;
      timer <= 11'd1;
    end else if (waiting) begin
      timer <= timer + 11'd1;
      if (timer == 11'(RELEASE_WAIT)) begin
        waiting <= 1'b0;
      end
    end
  end

  assign start_release = waiting && (timer == 11'(RELEASE_WAIT));
  assign load = start_release || releasing;
  assign index = start_release ? 6'd0 : word_index;
  assign is_status = (index == count);

  // Send the reports, then the status word
  always_ff @(posedge clk) begin
    if (rst) begin
      releasing <= 1'b0;
      word_index <= '0;
    end else if (start_release) begin
      releasing <= (count != 6'd0);
      word_index <= 6'd1;
    end else if (releasing) begin
      word_index <= word_index + 6'd1;
      if (word_index == count) begin
        releasing <= 1'b0;
      end
    end
  end

  always_comb begin
    selected = '0;
    for (int place = 0; place < LIST_DEPTH; place++) begin
      if (index == 6'(place)) begin
        selected = report[place];
      end
    end
  end

  assign report_word = {win_timestamp, win_number, selected};
  assign status_word = {candidates, noise_floor, win_aborts, cap_reached, overflow, win_config_error, win_ts_invalid, cancel_cycles, count, win_number};

  always_ff @(posedge clk) begin
    if (rst || !load) begin
      out_valid <= 1'b0;
      out_status <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= 1'b1;
      out_status <= is_status;
      out_data <= is_status ? status_word : report_word;
    end
  end

endmodule
