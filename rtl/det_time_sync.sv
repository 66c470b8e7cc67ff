// Time-reference synchronizer
module det_time_sync (
  input  logic        clk,
  input  logic        rst,
  input  logic [23:0] count_gray,
  input  logic        running,
  output logic [23:0] timestamp,
  output logic        timestamp_invalid
);

  localparam int RUN_BITS = $clog2(det_pkg::TIME_VALID_RUN);

  logic [23:0]         sample;
  logic                sample_running;
  logic [23:0]         previous;
  logic [23:0]         sample_binary;
  logic [23:0]         successor;
  logic [23:0]         current_gray;
  logic [23:0]         successor_gray;
  logic                locked;
  logic                same;
  logic                step;
  logic                advance;
  logic                resync;
  logic [RUN_BITS-1:0] run;

  det_sync #(.WIDTH(det_pkg::TIME_BITS + 1)) u_sync (
    .clk      (clk),
    .async_in ({running, count_gray}),
    .sync_out ({sample_running, sample})
  );

  always_ff @(posedge clk) begin
    previous <= sample;
  end

  // Compare the sample with the accepted count and its successor
  always_comb begin
    successor = timestamp + 1'b1;
    current_gray = timestamp ^ (timestamp >> 1);
    successor_gray = successor ^ (successor >> 1);
    for (int i = 0; i < det_pkg::TIME_BITS; i++) begin
      sample_binary[i] = ^(sample >> i);
    end
    same = locked & (sample == current_gray);
    step = locked & (sample == successor_gray);
    // A time-reference reset can clear the count to the accepted value or its successor
    // (at the wrap), so it is seen by the running flag, not by the count.
    resync = (~same & ~step) | ~sample_running;
  end

  // Take a step only from a sample seen in two successive cycles. A time-reference reset
  // lands all bits at once, and one that resolves first can show the successor for a cycle.
  assign advance = step & (sample == previous);

  // Restart the valid run on any other sample
  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= 1'b0;
      run <= '0;
      timestamp_invalid <= 1'b1;
    end else if (resync) begin
      locked <= 1'b1;
      run <= '0;
      timestamp_invalid <= 1'b1;
    end else if (advance & timestamp_invalid) begin
      run <= run + 1'b1;
      if (run == RUN_BITS'(det_pkg::TIME_VALID_RUN - 1)) begin
        timestamp_invalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resync) begin
      timestamp <= sample_binary;
    end else if (advance) begin
      timestamp <= successor;
    end
  end

endmodule
