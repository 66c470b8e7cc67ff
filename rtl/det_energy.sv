// Cell energy
module det_energy (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        load,
  input  logic [15:0] sum_i,
  input  logic [15:0] sum_q,
  output logic [15:0] energy
);

  logic               product_clk;
  logic signed [7:0]  high_i;
  logic signed [7:0]  high_q;
  logic signed [8:0]  low_i;
  logic signed [8:0]  low_q;
  logic [15:0]        high_square_i;
  logic [15:0]        high_square_q;
  logic signed [16:0] cross_i;
  logic signed [16:0] cross_q;
  logic [15:0]        low_square_i;
  logic [15:0]        low_square_q;
  logic [31:0]        total;

  // Split each sum into a signed high byte and an unsigned low byte
  always_comb begin
    high_i = sum_i[15:8];
    high_q = sum_q[15:8];
    low_i = {1'b0, sum_i[7:0]};
    low_q = {1'b0, sum_q[7:0]};
  end

  // Load the partial products only for cells of a window's last grid
  det_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (load | rst),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  // Multiply the bytes, first stage
  always_ff @(posedge product_clk) begin
    if (rst) begin
      high_square_i <= '0;
      high_square_q <= '0;
      cross_i <= '0;
      cross_q <= '0;
      low_square_i <= '0;
      low_square_q <= '0;
    end else begin
      high_square_i <= high_i * high_i;
      high_square_q <= high_q * high_q;
      cross_i <= high_i * low_i;
      cross_q <= high_q * low_q;
      low_square_i <= sum_i[7:0] * sum_i[7:0];
      low_square_q <= sum_q[7:0] * sum_q[7:0];
    end
  end

  // Add the partial products of both squares, second stage. The sum is at most 2^31,
  // so the 32-bit wrap of the signed cross terms is exact.
  always_ff @(posedge clk) begin
    total <= {high_square_i, 16'd0}
           + {{6{cross_i[16]}}, cross_i, 9'd0}
           + {16'd0, low_square_i}
           + {high_square_q, 16'd0}
           + {{6{cross_q[16]}}, cross_q, 9'd0}
           + {16'd0, low_square_q};
  end

  // Scale and saturate
  always_ff @(posedge clk) begin
    if (rst) begin
      energy <= '0;
    end else if (total[31:28] != 4'd0) begin
      energy <= 16'hffff;
    end else begin
      energy <= total[27:12];
    end
  end

endmodule
