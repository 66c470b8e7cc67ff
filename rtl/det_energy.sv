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
  logic signed [3:0]  high_top_i;
  logic signed [3:0]  high_top_q;
  logic signed [4:0]  high_bottom_i;
  logic signed [4:0]  high_bottom_q;
  logic signed [4:0]  low_top_i;
  logic signed [4:0]  low_top_q;
  logic signed [4:0]  low_bottom_i;
  logic signed [4:0]  low_bottom_q;
  logic signed [11:0] high_high_top_i;
  logic signed [11:0] high_high_top_q;
  logic signed [11:0] high_high_bottom_i;
  logic signed [11:0] high_high_bottom_q;
  logic signed [11:0] high_low_top_i;
  logic signed [11:0] high_low_top_q;
  logic signed [11:0] high_low_bottom_i;
  logic signed [11:0] high_low_bottom_q;
  logic [11:0]        low_low_top_i;
  logic [11:0]        low_low_top_q;
  logic [11:0]        low_low_bottom_i;
  logic [11:0]        low_low_bottom_q;
  logic [31:0]        square_i;
  logic [31:0]        square_q;
  logic [31:0]        total;

  // Split each sum into a signed high byte and an unsigned low byte, and each byte into nibbles
  always_comb begin
    high_i = sum_i[15:8];
    high_q = sum_q[15:8];
    high_top_i = sum_i[15:12];
    high_top_q = sum_q[15:12];
    high_bottom_i = {1'b0, sum_i[11:8]};
    high_bottom_q = {1'b0, sum_q[11:8]};
    low_top_i = {1'b0, sum_i[7:4]};
    low_top_q = {1'b0, sum_q[7:4]};
    low_bottom_i = {1'b0, sum_i[3:0]};
    low_bottom_q = {1'b0, sum_q[3:0]};
  end

  // Load the partial products only for cells of a window's last grid
  det_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (load | rst),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  // Multiply bytes by nibbles, first stage. Byte by byte products took more than a cycle.
  always_ff @(posedge product_clk) begin
    if (rst) begin
      high_high_top_i <= '0;
      high_high_top_q <= '0;
      high_high_bottom_i <= '0;
      high_high_bottom_q <= '0;
      high_low_top_i <= '0;
      high_low_top_q <= '0;
      high_low_bottom_i <= '0;
      high_low_bottom_q <= '0;
      low_low_top_i <= '0;
      low_low_top_q <= '0;
      low_low_bottom_i <= '0;
      low_low_bottom_q <= '0;
    end else begin
      high_high_top_i <= high_i * high_top_i;
      high_high_top_q <= high_q * high_top_q;
      high_high_bottom_i <= high_i * high_bottom_i;
      high_high_bottom_q <= high_q * high_bottom_q;
      high_low_top_i <= high_i * low_top_i;
      high_low_top_q <= high_q * low_top_q;
      high_low_bottom_i <= high_i * low_bottom_i;
      high_low_bottom_q <= high_q * low_bottom_q;
      low_low_top_i <= sum_i[7:0] * sum_i[7:4];
      low_low_top_q <= sum_q[7:0] * sum_q[7:4];
      low_low_bottom_i <= sum_i[7:0] * sum_i[3:0];
      low_low_bottom_q <= sum_q[7:0] * sum_q[3:0];
    end
  end

  // Add the partial products of each square, second stage. A square is below 2^31, so the
  // 32-bit wrap of the signed terms is exact.
  always_ff @(posedge clk) begin
    square_i <= {high_high_top_i, 20'd0}
              + {{4{high_high_bottom_i[11]}}, high_high_bottom_i, 16'd0}
              + {{7{high_low_top_i[11]}}, high_low_top_i, 13'd0}
              + {{11{high_low_bottom_i[11]}}, high_low_bottom_i, 9'd0}
              + {16'd0, low_low_top_i, 4'd0}
              + {20'd0, low_low_bottom_i};
    square_q <= {high_high_top_q, 20'd0}
              + {{4{high_high_bottom_q[11]}}, high_high_bottom_q, 16'd0}
              + {{7{high_low_top_q[11]}}, high_low_top_q, 13'd0}
              + {{11{high_low_bottom_q[11]}}, high_low_bottom_q, 9'd0}
              + {16'd0, low_low_top_q, 4'd0}
              + {20'd0, low_low_bottom_q};
  end

  // Add both squares, then scale and saturate
  assign total = square_i + square_q;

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
