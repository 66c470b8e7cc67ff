// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real PERIOD = 40.0;
  localparam int MAX_CYCLES = 16384;

  logic clk = 1'b0;
  logic tref_clk = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic [63:0] out_data;
  logic out_valid;
  logic out_status;

  foyle_det dut (
    .clk, .rst_n(1'b1), .tref_clk, .tref_rst_n(1'b1),
    .in_valid(1'b0), .in_config(1'b0), .in_first(1'b0), .in_data(80'd0),
    .out_valid, .out_status, .out_data,
    .scan_en(1'b1), .test_mode(1'b1), .scan_in, .scan_out
  );

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) tref_clk = ~tref_clk;

  int length [CHAINS];
  int longest;
  int given;
  int cycles;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failed;
  logic [15:0] state [CHAINS];
  logic history [CHAINS][MAX_CYCLES];

  // Step a 16-bit LFSR, taps 16, 15, 13, 4
  function automatic logic [15:0] next_state(logic [15:0] value);
    return {value[14:0], value[15] ^ value[14] ^ value[12] ^ value[3]};
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 16'hACE1 + 16'(chain * 977);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    cycles = 2 * longest + 32;
    if (cycles >= MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
    $display("shifting %0d cycles at %.1f ns, chains of up to %0d flops", cycles, PERIOD, longest);

    // Drive bit 0 of every pattern before the first edge
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = state[chain][0];
      history[chain][0] = state[chain][0];
    end

    // After edge j, a chain of L flops shows the bit driven before edge j - L + 1
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== history[chain][edge_count - length[chain]]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("  chain %0d, cycle %0d: scan_out %b, expected %b", chain, edge_count,
                       scan_out[chain], history[chain][edge_count - length[chain]]);
          end
        end
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
        history[chain][edge_count] = state[chain][0];
      end
      if (edge_count % 200 == 0) $display("  %0d cycles shifted", edge_count);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, length[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] == 0) failed++;
    end
    if (failed != 0) $display("SCAN FAIL: %0d of %0d chains broken", failed, CHAINS);
    else $display("SCAN PASS: %0d chains flushed", CHAINS);
    $finish;
  end

endmodule
