// Foyle-DET burst detector
module foyle_det #(
  parameter int LIST_DEPTH = 32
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

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
