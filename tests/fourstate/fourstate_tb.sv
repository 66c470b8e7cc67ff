`timescale 1ns/1ps
// Foyle-DET four-state reset check
module fourstate_tb;

  localparam real CLK_PERIOD = 9.09;
  localparam real TREF_PERIOD = 61.035;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int TREF_RESET_CYCLES = 4;
  localparam int STIMULUS_DEPTH = 1 << 17;
  localparam int REPORT_EVERY = 1000;

  // Every input, like every flop and memory word, starts unknown
  reg clk;
  reg tref_clk;
  reg rst_n;
  reg tref_rst_n;
  reg in_valid;
  reg in_config;
  reg in_first;
  reg [79:0] in_data;
  reg scan_en;
  reg test_mode;
  reg [8:0] scan_in;
  wire out_valid;
  wire out_status;
  wire [63:0] out_data;
  wire [8:0] scan_out;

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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks, unknown until their first edge
  initial begin
    #(CLK_PERIOD / 2.0);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
    end
  end

  initial begin
    #1.3;
    forever begin
      tref_clk = 1'b1;
      #(TREF_PERIOD / 2.0);
      tref_clk = 1'b0;
      #(TREF_PERIOD / 2.0);
    end
  end

  // Stimulus file
  reg [87:0] stimulus [0:STIMULUS_DEPTH - 1];
  reg [1023:0] stimulus_path;
  integer cycles;
  integer lines;
  integer first_line;

  // Checking state
  integer low_edges = 0;
  integer edges = 0;
  integer checked = 0;
  integer words = 0;
  reg armed = 1'b0;
  integer tref_low_edges = 0;
  reg tref_armed = 1'b0;

  task finish_fail(input [1023:0] message);
    begin
      $display("FOURSTATE FAIL %0s", message);
      $finish;
    end
  endtask

  // Count the edges at which a reset is sampled low; a reset acts at the third
  function automatic integer low_count(input integer count, input reg level);
    low_count = (level === 1'b0) ? count + 1 : 0;
  endfunction

  always @(posedge clk) begin
    edges = edges + 1;
    low_edges = low_count(low_edges, rst_n);
    if (low_edges == 3 && !armed) begin
      armed = 1'b1;
      $display("edge %0d: reset has acted, checking out_valid, out_status and scan_out from here", edges);
    end
  end

  // The time reference's reset, which scan_out[8] follows: its chain is clocked by tref_clk
  // and cleared by tref_rst_n
  always @(posedge tref_clk) begin
    tref_low_edges = low_count(tref_low_edges, tref_rst_n);
    if (tref_low_edges == 3 && !tref_armed) begin
      tref_armed = 1'b1;
      $display("tref edge: the time reference's reset has acted, checking scan_out[8] from here");
    end
  end

  // Check the control outputs after every edge: the clk domain's from its reset on, scan_out[8]
  // from the time reference's reset on
  always @(negedge clk) begin
    if (armed) begin
      if (^{out_valid, out_status, scan_out[7:0]} === 1'bx || (tref_armed && scan_out[8] === 1'bx)) begin
        $display("edge %0d: out_valid %b out_status %b scan_out %b", edges, out_valid, out_status, scan_out);
        finish_fail("control output unknown after reset");
      end
      checked = checked + 1;
      if (out_valid === 1'b1) begin
        words = words + 1;
      end
    end
  end

  task drive(input integer line);
    reg [87:0] word;
    begin
      word = stimulus[line + 1];
      test_mode = word[86];
      rst_n = word[84];
      tref_rst_n = word[83];
      in_valid = word[82];
      in_config = word[81];
      in_first = word[80];
      in_data = word[79:0];
    end
  endtask

  initial begin
    integer handle;
    integer line;
    integer count;
    if (!$value$plusargs("stim=%s", stimulus_path)) begin
      finish_fail("no +stim=FILE given");
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 3000;
    end
    handle = $fopen(stimulus_path, "r");
    if (handle == 0) begin
      finish_fail("cannot open the stimulus file");
    end
    $fclose(handle);
    $readmemh(stimulus_path, stimulus);
    lines = stimulus[0][31:0];

    // Skip the file's own reset
    first_line = 0;
    while (first_line < lines && stimulus[first_line + 1][84] === 1'b0) begin
      first_line = first_line + 1;
    end
    if (first_line + cycles > lines) begin
      cycles = lines - first_line;
    end
    $display("stimulus %0s: %0d lines, traffic from line %0d for %0d cycles", stimulus_path, lines,
             first_line, cycles);

    // Apply both resets together at their minimum lengths
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    tref_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    fork
      begin
        count = 0;
        while (count < TREF_RESET_CYCLES) begin
          @(posedge tref_clk);
          count = count + 1;
        end
        @(negedge tref_clk);
        tref_rst_n = 1'b1;
        $display("time %0.3f ns: tref_rst_n released after %0d tref_clk cycles", $realtime, TREF_RESET_CYCLES);
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        $display("time %0.3f ns: rst_n released after %0d clk cycles", $realtime, CORE_RESET_CYCLES);
      end
    join

    // Replay the traffic, resets included, one line a cycle
    for (line = first_line; line < first_line + cycles; line = line + 1) begin
      drive(line);
      @(negedge clk);
      if ((line - first_line + 1) % REPORT_EVERY == 0) begin
        $display("cycle %0d: %0d edges checked, %0d words seen", line - first_line + 1, checked, words);
      end
    end

    if (!armed || !tref_armed || checked == 0) begin
      finish_fail("the reset never acted");
    end
    $display("%0d edges checked, %0d words seen", checked, words);
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
