// Squaring lane
module det_square (
  input  logic        clk,
  input  logic [19:0] symbol,
  output logic [12:0] square_i,
  output logic [12:0] square_q
);

  logic signed [9:0]  in_phase;
  logic signed [9:0]  quadrature;
  logic signed [10:0] plus;
  logic signed [10:0] minus;
  logic signed [9:0]  in_phase_d;
  logic signed [9:0]  quadrature_d;
  logic signed [21:0] difference_full;
  logic signed [19:0] product_full;
  logic signed [13:0] difference;
  logic signed [14:0] product;

  // Capture the symbol next to the lane
  always_ff @(posedge clk) begin
    in_phase <= symbol[9:0];
    quadrature <= symbol[19:10];
  end

  // Form I + Q and I - Q, so that one product gives I*I - Q*Q
  always_ff @(posedge clk) begin
    plus <= in_phase + quadrature;
    minus <= in_phase - quadrature;
    in_phase_d <= in_phase;
    quadrature_d <= quadrature;
  end

  // Multiply and drop the fraction bits
  always_comb begin
    difference_full = plus * minus;
    product_full = in_phase_d * quadrature_d;
  end

  always_ff @(posedge clk) begin
    difference <= difference_full[19:6];
    product <= product_full[19:5];
  end

  // Clamp to 13 bits. The difference reaches 4,096 only for I = -512, Q = 0, and never
  // goes below -4,096, so only its upper bound is checked.
  always_ff @(posedge clk) begin
    square_i <= (difference > 14'sd4095) ? 13'h0fff : difference[12:0];
    if (product > 15'sd4095) begin
      square_q <= 13'h0fff;
    end else if (product < -15'sd4096) begin
      square_q <= 13'h1000;
    end else begin
      square_q <= product[12:0];
    end
  end

endmodule
