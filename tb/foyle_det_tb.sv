// Foyle-DET top-level testbench
module foyle_det_tb;

  localparam int STIMULUS_DEPTH = 1 << 17;
  localparam int EXPECTED_DEPTH = 1 << 13;
  localparam int REPORT_LATENCY = 2048;
  localparam int CANCEL_BUDGET = 24;
  localparam int TIMESTAMP_SLACK = 4;
  localparam logic [63:0] REPORT_MASK = {24'hFFFFFF, 40'd0};
  localparam logic [63:0] STATUS_MASK = 64'h0000_0000_00FC_0000;

  logic clk = 1'b0;
  logic tref_clk = 1'b0;
  logic rst_n = 1'b0;
  logic tref_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_config = 1'b0;
  logic in_first = 1'b0;
  logic [79:0] in_data = '0;
  logic test_mode = 1'b0;
  logic out_valid;
  logic out_status;
  logic [63:0] out_data;
  logic [8:0] scan_out;

  foyle_det dut (
    .clk(clk),
    .rst_n(rst_n),
    .tref_clk(tref_clk),
    .tref_rst_n(tref_rst_n),
    .in_valid(in_valid),
    .in_config(in_config),
    .in_first(in_first),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_status(out_status),
    .out_data(out_data),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // Case files
  logic [87:0] stimulus [STIMULUS_DEPTH];
  logic [95:0] expected [EXPECTED_DEPTH];
  string case_name;
  real period_ns;
  int cycles;
  int words;
  bit measure_throughput;
  bit ready = 1'b0;

  // Clocks
  // The clk period comes from a plusarg, so its delays are not constant.
  /* verilator lint_off ZERODLY */
  initial begin
    wait (ready);
    forever begin
      #(period_ns / 2.0 * 1ns) clk = 1'b1;
      #(period_ns / 2.0 * 1ns) clk = 1'b0;
    end
  end

  initial begin
    #1.001ns;
    forever begin
      tref_clk = 1'b1;
      #30.517ns;
      tref_clk = 1'b0;
      #30.518ns;
    end
  end

  // Count tref_clk edges since the time reference left reset
  int unsigned tref_edges;
  always @(posedge tref_clk) begin
    if (!tref_rst_n) begin
      tref_edges <= 0;
    end else begin
      tref_edges <= tref_edges + 1;
    end
  end

  // Watchdog
  initial begin
    wait (ready);
    #((cycles + 1000) * period_ns * 1ns);
    $display("BENCH FAIL watchdog: case %s did not finish in %0d cycles", case_name, cycles);
    $error("watchdog");
    $finish;
  end
  /* verilator lint_on ZERODLY */

  task automatic fail(input string message);
    $display("BENCH FAIL %s", message);
    $error("%s", message);
    $finish;
  endtask

  task automatic drive(input int line);
    logic [87:0] word;
    word = stimulus[line + 1];
    test_mode = word[86];
    rst_n = word[84];
    tref_rst_n = word[83];
    in_valid = word[82];
    in_config = word[81];
    in_first = word[80];
    in_data = word[79:0];
  endtask

  // Checking state
  bit checking = 1'b0;
  int reset_low = 0;
  int next_word = 0;
  int words_checked = 0;
  int windows_seen = 0;
  int t0_lines [$];
  int unsigned t0_counts [$];
  int window_t0;
  int unsigned window_count;
  bit window_stamped;
  logic [23:0] window_timestamp;
  bit previous_valid = 1'b0;
  bit previous_status = 1'b0;
  int latency_worst = -1;
  int cancel_worst = 0;
  int first_grid_line = -1;
  int grids = 0;
  int last_t0_line = -1;
  int grids_at_last_t0 = 0;

  // Catch outputs that move between clk edges, as an asynchronous clear would
  realtime last_edge = 0.0;
  always @(posedge clk) begin
    last_edge = $realtime;
  end
  always @(out_valid or out_status or out_data) begin
    if (checking && $realtime != last_edge) begin
      fail($sformatf("outputs changed at %0.3f ns, away from the clk edge at %0.3f ns",
                     $realtime / 1.0ns, last_edge / 1.0ns));
    end
  end

  task automatic sample(input int line);
    logic [87:0] word;
    word = stimulus[line + 1];

    // Reset has acted at the third edge that samples rst_n low
    reset_low = word[84] ? 0 : reset_low + 1;
    if (reset_low >= 3) begin
      checking = 1'b1;
    end

    // Grids and T0 marks for the figures
    if (checking && word[84] && word[82] && !word[81] && word[80]) begin
      if (first_grid_line < 0) begin
        first_grid_line = line;
      end
      grids++;
    end
    if (word[85]) begin
      t0_lines.push_back(line);
      t0_counts.push_back(tref_edges);
      last_t0_line = line;
      grids_at_last_t0 = grids;
    end
  endtask

  task automatic check_report(input int line, input logic [95:0] entry);
    logic [23:0] timestamp;
    logic [23:0] behind;
    timestamp = out_data[63:40];
    if (entry[65]) begin
      behind = window_count[23:0] - timestamp;
      if (int'(behind) > TIMESTAMP_SLACK) begin
        fail($sformatf("cycle %0d: TIMESTAMP %0d outside %0d - %0d to %0d", line, timestamp,
                       window_count, TIMESTAMP_SLACK, window_count));
      end
    end
    if (window_stamped && timestamp !== window_timestamp) begin
      fail($sformatf("cycle %0d: TIMESTAMP %h differs from %h earlier in the window", line,
                     timestamp, window_timestamp));
    end
    window_stamped = 1'b1;
    window_timestamp = timestamp;
  endtask

  task automatic check_status(input int line, input logic [95:0] entry);
    int cancel_cycles;
    int reports;
    cancel_cycles = int'(out_data[23:18]);
    reports = int'(entry[17:12]);
    if (reports == 0 && cancel_cycles != 0) begin
      fail($sformatf("cycle %0d: CANCEL_CYCLES %0d with no cancellation", line, cancel_cycles));
    end
    if (reports != 0 && (cancel_cycles < 1 || cancel_cycles > CANCEL_BUDGET)) begin
      fail($sformatf("cycle %0d: CANCEL_CYCLES %0d outside 1 to %0d", line, cancel_cycles,
                     CANCEL_BUDGET));
    end
    if (cancel_cycles > cancel_worst) begin
      cancel_worst = cancel_cycles;
    end
    windows_seen++;
    $display("window %0d: %0d reports, status %h, %0d words checked", entry[11:0], reports,
             out_data, words_checked);
  endtask

  task automatic check(input int line);
    logic [95:0] entry;
    logic [63:0] mask;
    bit due;
    entry = expected[next_word + 1];
    due = next_word < words && int'(entry[95:72]) == line;

    // Compare the outputs
    if (checking && due) begin
      mask = entry[64] ? STATUS_MASK : REPORT_MASK;
      if (out_valid !== 1'b1 || out_status !== entry[64] || ((out_data ^ entry[63:0]) & ~mask) !== 64'd0) begin
        fail($sformatf("cycle %0d: expected valid 1 status %0d data %h (mask %h), got valid %b status %b data %h",
                       line, entry[64], entry[63:0], mask, out_valid, out_status, out_data));
      end
    end else if (checking) begin
      if (out_valid !== 1'b0 || out_status !== 1'b0 || out_data !== 64'd0) begin
        fail($sformatf("cycle %0d: expected no word, got valid %b status %b data %h", line,
                       out_valid, out_status, out_data));
      end
    end
    if (!due) begin
      previous_valid = 1'b0;
      return;
    end

    // Latency from the window's last beat
    if (!previous_valid || previous_status) begin
      if (t0_lines.size() == 0) begin
        fail($sformatf("cycle %0d: word of a window that never finished", line));
      end
      window_t0 = t0_lines.pop_front();
      window_count = t0_counts.pop_front();
      window_stamped = 1'b0;
      if (latency_worst < 0 || (line - window_t0 - REPORT_LATENCY) ** 2 > (latency_worst - REPORT_LATENCY) ** 2) begin
        latency_worst = line - window_t0;
      end
      if (line - window_t0 != REPORT_LATENCY) begin
        fail($sformatf("cycle %0d: first word %0d cycles after T0 at %0d", line, line - window_t0, window_t0));
      end
    end

    if (entry[64]) begin
      check_status(line, entry);
    end else begin
      check_report(line, entry);
    end
    words_checked++;
    next_word++;
    previous_valid = 1'b1;
    previous_status = entry[64];
  endtask

  // Replay
  initial begin
    int handle;
    if (!$value$plusargs("case=%s", case_name)) begin
      fail("no +case=NAME given");
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 9.09;
    end
    handle = $fopen({"tests/cases/", case_name, ".stim"}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open tests/cases/%s.stim", case_name));
    end
    $fclose(handle);
    handle = $fopen({"tests/cases/", case_name, ".exp"}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open tests/cases/%s.exp", case_name));
    end
    $fclose(handle);
    $readmemh({"tests/cases/", case_name, ".stim"}, stimulus);
    $readmemh({"tests/cases/", case_name, ".exp"}, expected);
    cycles = int'(stimulus[0][31:0]);
    measure_throughput = stimulus[0][32];
    words = int'(expected[0][31:0]);
    if (cycles < 1 || cycles >= STIMULUS_DEPTH || words < 0 || words >= EXPECTED_DEPTH) begin
      fail($sformatf("case %s has %0d cycles and %0d words", case_name, cycles, words));
    end
    $display("case %s: %0d cycles, %0d words, clk period %0.3f ns", case_name, cycles, words, period_ns);

    drive(0);
    ready = 1'b1;
    for (int line = 0; line < cycles; line++) begin
      @(posedge clk);
      sample(line);
      @(negedge clk);
      check(line);
      if (line + 1 < cycles) begin
        drive(line + 1);
      end
      if (line % 8192 == 8191) begin
        $display("cycle %0d: %0d windows seen, %0d words checked", line + 1, windows_seen, words_checked);
      end
    end

    // Wrap up
    if (next_word != words) begin
      fail($sformatf("%0d of %0d words seen", next_word, words));
    end
    if (t0_lines.size() != 0) begin
      fail($sformatf("%0d finished windows sent no word", t0_lines.size()));
    end
    $display("%0d windows seen, %0d words checked", windows_seen, words_checked);
    if (measure_throughput && grids_at_last_t0 > 0) begin
      $display("FIGURE cycles_per_symbol %0d",
               (last_t0_line - first_grid_line + grids_at_last_t0) / grids_at_last_t0);
    end
    if (latency_worst >= 0) begin
      $display("FIGURE report_latency_cycles %0d", latency_worst);
    end
    $display("FIGURE cancel_cycles %0d", cancel_worst);
    $display("BENCH PASS");
    $finish;
  end

endmodule
