// det_timebase and det_time_sync together: a time-reference reset asserted in each of the
// periods around the count's wrap at 2^24, and away from it, at the rated clocks.
//
// The count is brought near the wrap by forcing it for one tref_clk period. Every clk cycle
// is checked against the interface's rules for TS_INVALID and TIMESTAMP:
// * TS_INVALID is 1 from 4 tref_clk periods after tref_rst_n is asserted to 8 periods after
//   it is released, and 0 from 16 periods after the release;
// * a valid TIMESTAMP after the release is N - 4 to N, N the tref_clk edges since the release;
// * a valid TIMESTAMP at any time is a value that the count held in the last 4 periods.
`timescale 1ns/1ps
module det_timebase_sync_tb;

  localparam real CLK_HALF = 4.545;
  localparam real TREF_PERIOD = 61.035;
  localparam int HOLD = 16;
  localparam int LAG = 4;

  logic        clk = 1'b0;
  logic        tref_clk = 1'b0;
  logic        rst = 1'b1;
  logic        tref_rst_n = 1'b0;
  logic [23:0] count_gray;
  logic        running;
  logic [23:0] timestamp;
  logic        timestamp_invalid;

  det_timebase u_timebase (
    .tref_clk   (tref_clk),
    .tref_rst_n (tref_rst_n),
    .test_mode  (1'b0),
    .count_gray (count_gray),
    .running    (running)
  );

  det_time_sync u_time_sync (
    .clk               (clk),
    .rst               (rst),
    .count_gray        (count_gray),
    .running           (running),
    .timestamp         (timestamp),
    .timestamp_invalid (timestamp_invalid)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(TREF_PERIOD / 2.0) tref_clk = ~tref_clk;

  function automatic logic [23:0] gray(input logic [23:0] value);
    return value ^ (value >> 1);
  endfunction

  // Times of the last assertion and release of tref_rst_n, and the edges since the release
  realtime     asserted_at = -1.0e9;
  realtime     released_at = -1.0e9;
  // Time of the last forced count: the timestamp is resynchronized after it
  realtime     forced_at = -1.0e9;
  int          since_release = 0;
  logic        in_reset = 1'b1;
  // Count values of the last LAG + 1 periods
  logic [23:0] held [LAG + 1];
  int          errors = 0;
  int          checked = 0;
  int          invalid_seen = 0;

  always @(posedge tref_clk) begin
    if (!in_reset) begin
      since_release <= since_release + 1;
    end
  end

  always @(negedge tref_clk) begin
    for (int i = LAG; i > 0; i--) begin
      held[i] <= held[i - 1];
    end
    held[0] <= u_timebase.count;
  end

  // Check every clk cycle against the rules
  always @(negedge clk) begin
    realtime now;
    logic    must_be_invalid;
    logic    must_be_valid;
    logic    seen;
    logic [23:0] low;
    now = $realtime;
    if (!rst) begin
      checked++;
      must_be_invalid = (now >= asserted_at + 4.0 * TREF_PERIOD)
                        && (in_reset || now <= released_at + 8.0 * TREF_PERIOD);
      must_be_valid = !in_reset && now > released_at + 16.0 * TREF_PERIOD
                      && now > forced_at + 16.0 * TREF_PERIOD && asserted_at < released_at;
      if (timestamp_invalid) begin
        invalid_seen++;
      end
      if (must_be_invalid && !timestamp_invalid) begin
        errors++;
        if (errors <= 20) begin
          $display("ERROR: at %0.3f ns TS_INVALID is 0 with tref_rst_n asserted at %0.3f, released at %0.3f, TIMESTAMP %06h",
                   now, asserted_at, released_at, timestamp);
        end
      end
      if (must_be_valid && timestamp_invalid) begin
        errors++;
        if (errors <= 20) begin
          $display("ERROR: at %0.3f ns TS_INVALID is 1, %0d periods after the release", now,
                   since_release);
        end
      end
      // The clk domain sees a forced count after its synchronizer
      if (!timestamp_invalid && now > forced_at + TREF_PERIOD) begin
        seen = 1'b0;
        for (int i = 0; i <= LAG; i++) begin
          if (held[i] == timestamp || u_timebase.count == timestamp) begin
            seen = 1'b1;
          end
        end
        if (!seen) begin
          errors++;
          if (errors <= 20) begin
            $display("ERROR: at %0.3f ns TIMESTAMP %06h is valid but the count held %06h to %06h",
                     now, timestamp, held[LAG], u_timebase.count);
          end
        end
        if (!in_reset && asserted_at < released_at && forced_at < released_at) begin
          low = 24'(since_release - LAG);
          if (24'(timestamp - low) > 24'(LAG)) begin
            errors++;
            if (errors <= 20) begin
              $display("ERROR: at %0.3f ns TIMESTAMP %06h is valid with N = %0d edges since the release",
                       now, timestamp, since_release);
            end
          end
        end
      end
    end
  end

  // Hold the count at value for one tref_clk period, from a falling edge, so that it
  // counts on from there
  logic [23:0] forced_count;
  logic [23:0] forced_gray;

  task automatic bring_count(input logic [23:0] value);
    forced_count = value;
    forced_gray = gray(value);
    @(negedge tref_clk);
    force u_timebase.count = forced_count;
    force u_timebase.count_gray = forced_gray;
    forced_at = $realtime;
    @(negedge tref_clk);
    release u_timebase.count;
    release u_timebase.count_gray;
    forced_at = $realtime;
  endtask

  // Release tref_rst_n after a rising edge and let the count run on past the valid bound
  task automatic release_tref();
    #(TREF_PERIOD * 0.3);
    tref_rst_n = 1'b1;
    released_at = $realtime;
    since_release = 0;
    in_reset = 1'b0;
    repeat (24) @(posedge tref_clk);
  endtask

  // Assert tref_rst_n in the period in which the count stands at target, hold it for HOLD
  // periods, release it and let the count run on past the valid bound
  task automatic reset_at(input logic [23:0] target);
    int guard;
    bring_count(target - 24'd40);
    guard = 0;
    while (u_timebase.count != target && guard < 100) begin
      @(negedge tref_clk);
      guard++;
    end
    if (u_timebase.count != target || timestamp_invalid) begin
      errors++;
      $display("ERROR: set-up for %06h failed: count %06h, TS_INVALID %b", target,
               u_timebase.count, timestamp_invalid);
    end
    // A point in the second half of the period, before the next rising edge, that moves from
    // case to case
    #(TREF_PERIOD * (0.05 + 0.025 * (target % 16)));
    tref_rst_n = 1'b0;
    asserted_at = $realtime;
    in_reset = 1'b1;
    repeat (HOLD) @(posedge tref_clk);
    release_tref();
    $display("case: tref_rst_n asserted with the count at %06h: errors so far %0d", target,
             errors);
  endtask

  initial begin
    for (int i = 0; i <= LAG; i++) begin
      held[i] = '0;
    end
    // Both domains in reset, the count known, before either is released
    repeat (4) @(posedge tref_clk);
    @(posedge clk);
    rst = 1'b0;
    repeat (2) @(posedge tref_clk);
    release_tref();
    // Away from the wrap, then each of the last periods before it and the first after it
    reset_at(24'h123456);
    for (int d = -8; d <= 8; d++) begin
      reset_at(24'(d));
    end
    if (checked == 0 || invalid_seen == 0) begin
      errors++;
      $display("ERROR: nothing was checked");
    end
    if (errors == 0) begin
      $display("PASS det_timebase_sync: %0d cases, %0d clk cycles checked", 18, checked);
    end else begin
      $display("FAIL det_timebase_sync: %0d errors", errors);
    end
    $finish;
  end

endmodule
