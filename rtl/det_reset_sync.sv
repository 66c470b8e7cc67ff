// Reset synchronizer
module det_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic release_n;

  // Synchronize both edges, so that the domain enters and leaves reset at a clock edge.
  det_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (reset_n),
    .sync_out (release_n)
  );

  // Bypass the synchronizer in test mode, so that the reset port controls the flops.
  assign reset = test_mode ? ~reset_n : ~release_n;

endmodule
