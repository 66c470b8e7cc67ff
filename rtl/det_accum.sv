// Accumulate lane
module det_accum (
  input  logic        clk,
  input  logic        rst,
  input  logic        read_request,
  input  logic [8:0]  read_word,
  input  logic        lane_valid,
  input  logic [9:0]  lane_beat,
  input  logic        lane_first,
  input  logic        lane_last,
  input  logic [12:0] square_i,
  input  logic [12:0] square_q,
  output logic        final_valid,
  output logic [15:0] sum_i,
  output logic [15:0] sum_q
);

  logic             bank_enable;
  logic             bank_write;
  logic [8:0]       bank_address;
  logic [63:0]      bank_read;
  logic [63:0]      read_data;
  logic             retry;
  logic             store;
  logic [2:0]       late_valid;
  logic [2:0][9:0]  late_beat;
  logic [2:0]       late_first;
  logic [2:0]       late_last;
  logic             odd;
  logic             restart;
  logic [15:0]      old_i;
  logic [15:0]      old_q;
  logic [15:0]      total_i;
  logic [15:0]      total_q;
  logic [15:0]      even_i;
  logic [15:0]      even_q;
  logic [15:0]      held_i;
  logic [15:0]      held_q;
  logic [15:0]      odd_i;
  logic [15:0]      odd_q;
  logic             output_odd;

  // Delay the lane control to the squared symbol, four cycles after the ingress registers.
  // Keep a copy in every lane, because synthesis would otherwise merge the four lanes'
  // equal registers into one with several hundred loads.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid <= '0;
    end else begin
      late_valid <= {late_valid[1:0], lane_valid};
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    late_beat <= {late_beat[1:0], lane_beat};
    late_first <= {late_first[1:0], lane_first};
    late_last <= {late_last[1:0], lane_last};
  end

  always_comb begin
    odd = late_beat[2][0];
    restart = late_first[2];
  end

  // Schedule the bank port. The ingress asks for a word as soon as an even beat is on its
  // pins, and a write takes the port first. A read that lost the slot is issued in the next
  // cycle, which can never hold a write, because odd beats are never adjacent.
  always_comb begin
    store = late_valid[2] & odd & ~late_last[2];
    retry = lane_valid & ~lane_beat[0] & ~lane_first & bank_write;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable <= 1'b0;
      bank_write <= 1'b0;
    end else begin
      bank_enable <= store | retry | read_request;
      bank_write <= store;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      bank_address <= late_beat[2][9:1];
    end else if (retry) begin
      bank_address <= lane_beat[9:1];
    end else begin
      bank_address <= read_word;
    end
  end

  det_sram_512x64 u_bank (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data ({odd_q, odd_i, even_q, even_i}),
    .read_data  (bank_read)
  );

  // Capture the read data at the macro pins
  always_ff @(posedge clk) begin
    read_data <= bank_read;
  end

  // Pick the stored cell. The odd cell comes from the copy taken at the even beat, because
  // the next read can replace the captured word before the odd beat arrives.
  always_comb begin
    old_i = odd ? held_i : read_data[15:0];
    old_q = odd ? held_q : read_data[31:16];
    if (restart) begin
      old_i = '0;
      old_q = '0;
    end
    total_i = saturating_add(old_i, square_i);
    total_q = saturating_add(old_q, square_q);
  end

  // Keep both cells of the word until the write
  always_ff @(posedge clk) begin
    if (late_valid[2] & ~odd) begin
      even_i <= total_i;
      even_q <= total_q;
      held_i <= read_data[47:32];
      held_q <= read_data[63:48];
    end
    if (late_valid[2] & odd) begin
      odd_i <= total_i;
      odd_q <= total_q;
    end
    output_odd <= odd;
  end

  // Pass the final sums of the last grid on
  always_ff @(posedge clk) begin
    if (rst) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= late_valid[2] & late_last[2];
    end
  end

  always_comb begin
    sum_i = output_odd ? odd_i : even_i;
    sum_q = output_odd ? odd_q : even_q;
  end

  function automatic logic [15:0] saturating_add(input logic [15:0] sum, input logic [12:0] term);
    logic [16:0] wide;
    wide = {sum[15], sum} + {{4{term[12]}}, term};
    if (wide[16] != wide[15]) begin
      return wide[16] ? 16'h8000 : 16'h7fff;
    end
    return wide[15:0];
  endfunction

endmodule
