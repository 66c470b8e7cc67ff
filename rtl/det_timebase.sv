// Time-reference counter
module det_timebase (
  input  logic        tref_clk,
  input  logic        tref_rst_n,
  input  logic        test_mode,
  output logic [23:0] count_gray,
  output logic        running
);

  logic        tref_rst;
  logic [23:0] count;
  logic [23:0] next;

  det_reset_sync u_reset_sync (
    .clk       (tref_clk),
    .reset_n   (tref_rst_n),
    .test_mode (test_mode),
    .reset     (tref_rst)
  );

  assign next = count + 1'b1;

  // Count edges and register the Gray code of the new count, so that one output bit
  // changes per edge. running is 0 while the domain is in reset and turns 1 with the first
  // count after it, so that the clk domain sees every reset, whatever count it lands on.
  always_ff @(posedge tref_clk) begin
    if (tref_rst) begin
      count <= '0;
      count_gray <= '0;
      running <= 1'b0;
    end else begin
      count <= next;
      count_gray <= next ^ (next >> 1);
      running <= 1'b1;
    end
  end

endmodule
