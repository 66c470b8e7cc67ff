// Energy map banks
module det_map (
  input  logic             clk,
  input  logic             rst,
  input  logic             dump_valid,
  input  logic             dump_first,
  input  logic [9:0]       dump_beat,
  input  logic             dump_copy,
  input  logic [63:0]      dump_word,
  input  logic             win_done,
  input  logic [11:0]      win_number,
  output logic             map_done,
  output logic [15:0]      noise_floor,
  input  logic [3:0]       scan_read_enable,
  input  logic [3:0][7:0]  scan_read_address,
  input  logic [1:0]       scan_read_rotation,
  input  logic [3:0]       cancel_read_enable,
  input  logic [3:0][7:0]  cancel_read_address,
  input  logic [1:0]       cancel_read_rotation,
  output logic [3:0][63:0] read_data,
  input  logic [1:0]       cancel_write_enable,
  input  logic [1:0][1:0]  cancel_write_bank,
  input  logic [1:0][7:0]  cancel_write_address,
  input  logic [1:0][63:0] cancel_write_data
);

  logic        dump_pending;
  logic        dump_restart;
  logic        dump_map_copy;
  logic [3:0]  dump_map_bin;
  logic [5:0]  dump_map_column;
  logic [63:0] dump_energy;
  logic [1:0]  dump_bank;
  logic [8:0]  dump_address;
  logic [17:0] word_sum;
  logic        sum_pending;
  logic        sum_restart;
  logic [27:0] energy_sum;
  logic        process_copy;

  logic [3:0]       read_enable;
  logic [3:0][7:0]  read_address;
  logic [1:0]       read_rotation;
  logic [3:0]       lane_enable_issued;
  logic [1:0]       rotation_issued;
  logic [3:0][3:0]  lane_select;

  logic        port_a_valid;
  logic [1:0]  port_a_bank;
  logic [8:0]  port_a_address;
  logic [63:0] port_a_data;
  logic        port_b_valid;
  logic [1:0]  port_b_bank;
  logic [8:0]  port_b_address;
  logic [63:0] port_b_data;

  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][8:0]  bank_address;
  logic [3:0][63:0] bank_write_data;
  logic [3:0][63:0] bank_read_data;
  logic [3:0][63:0] bank_capture;

  logic        reset;

  // Copy the core reset locally. The unit shows nothing at the ports until a window
  // completes, so the cycle of delay is not visible, and the copy keeps the core reset's
  // large fanout out of the unit's paths.
  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // Register the dump word at the boundary
  always_ff @(posedge clk) begin
    if (reset) begin
      dump_pending <= 1'b0;
    end else begin
      dump_pending <= dump_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dump_valid) begin
      dump_restart <= dump_first;
      dump_map_copy <= dump_copy;
      dump_map_bin <= dump_beat[9:6];
      dump_map_column <= dump_beat[5:0];
      dump_energy <= dump_word;
    end
  end

  // Place the word in bank (j + b) mod 4
  assign dump_bank = dump_map_column[1:0] + dump_map_bin[1:0];
  assign dump_address = {dump_map_copy, dump_map_bin, dump_map_column[5:2]};

  // Sum the window's energies for the noise floor. The word sum is registered ahead of the
  // 28-bit accumulate to keep both adds out of one cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      sum_pending <= 1'b0;
    end else begin
      sum_pending <= dump_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (dump_pending) begin
      sum_restart <= dump_restart;
      word_sum <= 18'(dump_energy[15:0]) + 18'(dump_energy[31:16]) + 18'(dump_energy[47:32]) + 18'(dump_energy[63:48]);
    end
  end

  always_ff @(posedge clk) begin
    if (sum_pending) begin
      if (sum_restart) begin
        energy_sum <= 28'(word_sum);
      end else begin
        energy_sum <= energy_sum + 28'(word_sum);
      end
    end
  end

  assign noise_floor = energy_sum[27:12];

  // Read the finished window's copy, and release the map once the last word is written
  assign process_copy = win_number[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      map_done <= 1'b0;
    end else begin
      map_done <= win_done;
    end
  end

  // Merge the readers. Scan and cancellation never read in the same cycle, and each drives
  // zeros while it is idle, so an OR replaces a select that would fan out to every bank.
  always_comb begin
    read_enable = cancel_read_enable | scan_read_enable;
    read_address = cancel_read_address | scan_read_address;
    read_rotation = cancel_read_rotation | scan_read_rotation;
  end

  // Merge the dump into write port A; dumps never meet cancellation writes
  assign port_a_valid = dump_pending | cancel_write_enable[0];
  assign port_a_bank = dump_pending ? dump_bank : cancel_write_bank[0];
  assign port_a_address = dump_pending ? dump_address : {process_copy, cancel_write_address[0]};
  assign port_a_data = dump_pending ? dump_energy : cancel_write_data[0];
  assign port_b_valid = cancel_write_enable[1];
  assign port_b_bank = cancel_write_bank[1];
  assign port_b_address = {process_copy, cancel_write_address[1]};
  assign port_b_data = cancel_write_data[1];

  // Route lane t to bank (rotation + t) mod 4
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic       hit_a;
      logic       hit_b;
      logic [1:0] lane;
      hit_a = port_a_valid && (port_a_bank == 2'(bank));
      hit_b = port_b_valid && (port_b_bank == 2'(bank));
      lane = 2'(bank) - read_rotation;
      bank_write[bank] = hit_a | hit_b;
      bank_enable[bank] = hit_a | hit_b | read_enable[lane];
      if (hit_a) begin
        bank_address[bank] = port_a_address;
      end else if (hit_b) begin
        bank_address[bank] = port_b_address;
      end else begin
        bank_address[bank] = {process_copy, read_address[lane]};
      end
      bank_write_data[bank] = hit_a ? port_a_data : port_b_data;
    end
  end

  // Banks
  det_sram_512x64 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  det_sram_512x64 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  det_sram_512x64 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  det_sram_512x64 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  // Capture the read data at the macro pins, since the macro leaves no time for logic
  always_ff @(posedge clk) begin
    bank_capture <= bank_read_data;
  end

  // Track each read's lanes to its return
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_enable_issued <= '0;
    end else begin
      lane_enable_issued <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    rotation_issued <= read_rotation;
  end

  // Decode the returning bank of each lane into registered selects, so that no single
  // register drives the 256 data selects
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_select <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int bank = 0; bank < 4; bank++) begin
          lane_select[lane][bank] <= lane_enable_issued[lane] && (2'(bank) == rotation_issued + 2'(lane));
        end
      end
    end
  end

  // Rotate banks back to lanes; a lane that was not read returns zeros
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      read_data[lane] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        read_data[lane] = read_data[lane] | ({64{lane_select[lane][bank]}} & bank_capture[bank]);
      end
    end
  end

endmodule
