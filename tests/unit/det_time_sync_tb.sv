// det_time_sync unit test
`timescale 1ns/1ps
module det_time_sync_tb;

  localparam int RUN = det_pkg::TIME_VALID_RUN;
  localparam int PERIOD = 7;
  localparam int DEPTH = 8;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [23:0] count_gray = '0;
  logic [23:0] timestamp;
  logic        timestamp_invalid;

  det_time_sync dut (
    .clk               (clk),
    .rst               (rst),
    .count_gray        (count_gray),
    .running           (1'b1),
    .timestamp         (timestamp),
    .timestamp_invalid (timestamp_invalid)
  );

  always #4.545 clk = ~clk;

  logic [23:0] truth;
  logic [23:0] history [DEPTH];
  int          errors = 0;
  int          cases = 0;
  int          order [24];
  int          changed;

  function automatic logic [23:0] gray(input logic [23:0] value);
    return value ^ (value >> 1);
  endfunction

  // Advance one clk cycle and check the outputs. A valid timestamp must be a count that
  // the reference held within the last DEPTH cycles.
  task automatic tick();
    logic seen;
    @(negedge clk);
    for (int i = DEPTH - 1; i > 0; i--) begin
      history[i] = history[i - 1];
    end
    history[0] = truth;
    if (!rst && !timestamp_invalid) begin
      seen = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        if (history[i] == timestamp) begin
          seen = 1'b1;
        end
      end
      if (!seen) begin
        errors++;
        $display("ERROR: wrong timestamp %06h presented as valid, count %06h", timestamp, truth);
      end
    end
  endtask

  // Count up at about the time-reference rate, one Gray bit per increment
  task automatic count_up(input int increments);
    for (int n = 0; n < increments; n++) begin
      truth = truth + 1'b1;
      count_gray = gray(truth);
      repeat (PERIOD) tick();
      if (!timestamp_invalid && timestamp != truth) begin
        errors++;
        $display("ERROR: timestamp %06h lags the count %06h by a whole period", timestamp, truth);
      end
    end
  endtask

  // Count until the flag clears and check that it took exactly the expected increments
  task automatic expect_valid_after(input logic [23:0] base, input int needed);
    int guard;
    guard = 0;
    while (timestamp_invalid && guard < 2 * RUN) begin
      count_up(1);
      guard++;
    end
    if (timestamp_invalid) begin
      errors++;
      $display("ERROR: flag still set after %0d increments", guard);
    end else if (timestamp != base + needed[23:0]) begin
      errors++;
      $display("ERROR: flag cleared at %06h, expected %06h", timestamp, base + needed[23:0]);
    end
  endtask

  // Bring the count to a value with the flag clear
  task automatic settle_at(input logic [23:0] value);
    truth = value - 24'd12;
    count_gray = gray(truth);
    repeat (PERIOD) tick();
    count_up(12);
    if (timestamp_invalid || timestamp != value) begin
      errors++;
      $display("ERROR: count did not settle at %06h (timestamp %06h, flag %0d)", value, timestamp,
               timestamp_invalid);
    end
  endtask

  // Order the changed bits of a count reset
  task automatic make_order(input logic [23:0] old_gray, input int kind, input int seed);
    int pick;
    int swap;
    int successor_bit;
    logic [23:0] step;
    changed = 0;
    for (int b = 0; b < 24; b++) begin
      if (old_gray[b]) begin
        order[changed] = b;
        changed++;
      end
    end
    if (kind == 1) begin
      for (int i = 0; i < changed / 2; i++) begin
        swap = order[i];
        order[i] = order[changed - 1 - i];
        order[changed - 1 - i] = swap;
      end
    end
    if (kind == 2) begin
      void'($urandom(seed));
      for (int i = changed - 1; i > 0; i--) begin
        pick = $urandom_range(i, 0);
        swap = order[i];
        order[i] = order[pick];
        order[pick] = swap;
      end
    end
    if (kind == 3) begin
      step = old_gray ^ gray(truth + 1'b1);
      successor_bit = 0;
      for (int b = 0; b < 24; b++) begin
        if (step[b]) begin
          successor_bit = b;
        end
      end
      for (int i = 0; i < changed; i++) begin
        if (order[i] == successor_bit) begin
          order[i] = order[0];
          order[0] = successor_bit;
        end
      end
    end
  endtask

  // Reset the count at old_value and let the changed bits land one per cycle
  task automatic count_reset(input logic [23:0] old_value, input int kind, input int seed);
    logic [23:0] old_gray;
    logic [23:0] last_seen;
    logic        flagged;
    int          needed;
    cases++;
    settle_at(old_value);
    old_gray = gray(old_value);
    make_order(old_gray, kind, seed);
    $display("case %0d: count %06h (Gray %06h) resets, %0d bits land in order %0d, first bit %0d",
             cases, old_value, old_gray, changed, kind, order[0]);
    truth = '0;
    flagged = 1'b0;
    last_seen = old_gray;
    for (int i = 0; i < changed; i++) begin
      last_seen = count_gray;
      count_gray[order[i]] = 1'b0;
      tick();
      flagged = flagged | timestamp_invalid;
    end
    repeat (DEPTH) begin
      tick();
      flagged = flagged | timestamp_invalid;
    end
    // A reset at the wrap value is a true increment to 0 and needs no flag
    if (gray(old_value + 1'b1) == '0) begin
      if (flagged || timestamp != '0) begin
        errors++;
        $display("ERROR: reset at the wrap value was not taken as an increment");
      end
      count_up(3);
      return;
    end
    if (!flagged) begin
      errors++;
      $display("ERROR: flag never set after the count reset");
    end
    // When the last bit to land is bit 23, the value before it is the Gray predecessor of 0,
    // so the step to 0 counts as one of the increments.
    needed = (last_seen == 24'h800000) ? RUN - 1 : RUN;
    expect_valid_after('0, needed);
    count_up(3);
  endtask

  initial begin
    $display("det_time_sync unit test: %0d increments to clear the flag", RUN);
    truth = 24'h000100;
    count_gray = gray(truth);
    for (int i = 0; i < DEPTH; i++) begin
      history[i] = truth;
    end
    repeat (40) tick();
    rst = 1'b0;
    $display("core reset released at count %06h", truth);
    expect_valid_after(24'h000100, RUN);
    count_up(20);

    for (int kind = 0; kind < 4; kind++) begin
      count_reset(24'h555555, kind, 11 + kind);
      count_reset(24'h000002, kind, 21 + kind);
      count_reset(24'hc3a51f, kind, 31 + kind);
      count_reset(24'h2aaaab, kind, 41 + kind);
    end
    count_reset(24'hffffff, 0, 51);

    // core reset alone, while the count runs
    truth = 24'h001000;
    count_gray = gray(truth);
    repeat (PERIOD) tick();
    count_up(12);
    rst = 1'b1;
    repeat (5) tick();
    if (!timestamp_invalid) begin
      errors++;
      $display("ERROR: flag clear during the core reset");
    end
    rst = 1'b0;
    $display("core reset released at count %06h", truth);
    expect_valid_after(truth, RUN);

    $display("%0d count resets checked, %0d errors", cases, errors);
    if (errors == 0) begin
      $display("PASS det_time_sync");
    end else begin
      $display("FAIL det_time_sync");
    end
    $finish;
  end

endmodule
