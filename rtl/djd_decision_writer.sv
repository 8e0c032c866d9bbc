// ============================================================================
// djd_decision_writer.sv  Decision words into the traceback banks
// ============================================================================

module djd_decision_writer
  import djd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  advance,
  input  logic                  slot_run,
  input  logic [6:0]            slot_index,

  input  logic [DECISION_W-1:0] dec_code,

  input  logic                  read_enable,
  input  logic                  read_bank,
  input  logic [7:0]            read_address,
  output logic [DECISION_W-1:0] read_data
);

  localparam int TILE_CODE_W = DECISION_W / TILES;
  localparam int GROUPS      = TB_MACROS / 3;
  localparam int RAM_USED_W  = 4 * TILE_CODE_W / 3;

  // --------------------------------------------------------------------------
  // Loop clock
  // --------------------------------------------------------------------------

  logic loop_enable;
  logic loop_clk;

  assign loop_enable = advance | ~rst_n;

  djd_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (loop_enable),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Diagonal of the codes
  // --------------------------------------------------------------------------

  // The tiles present diagonal n during slot n+1, so the slot tag is held
  // for one slot.
  logic       code_run;
  logic [6:0] code_index;

  always_ff @(posedge loop_clk) begin
    if (!rst_n) begin
      code_run   <= 1'b0;
      code_index <= '0;
    end else if (phase == 2'd3) begin
      code_run   <= slot_run;
      code_index <= slot_index;
    end
  end

  // --------------------------------------------------------------------------
  // Capture stage
  // --------------------------------------------------------------------------

  logic [DECISION_W-1:0] capture_data;
  logic                  capture_write;
  logic [7:0]            capture_address;
  logic                  capture_bank;

  always_ff @(posedge loop_clk) begin
    if (!rst_n) begin
      capture_write   <= 1'b0;
      capture_address <= '0;
      capture_bank    <= 1'b0;
    end else begin
      capture_write   <= code_run;
      capture_address <= {code_index, phase[1]};
      capture_bank    <= phase[0];
    end
  end

  always_ff @(posedge loop_clk) begin
    capture_data <= dec_code;
  end

  // --------------------------------------------------------------------------
  // Write stage
  // --------------------------------------------------------------------------

  // The capture registers hold through a stalled slot, so a word is written
  // only in the cycle after the loop edge that captured it.
  logic                  write_strobe;
  logic                  write_enable;
  logic [7:0]            write_address;
  logic                  write_bank;
  logic [DECISION_W-1:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_strobe  <= 1'b0;
      write_enable  <= 1'b0;
      write_address <= '0;
      write_bank    <= 1'b0;
    end else begin
      write_strobe  <= advance;
      write_enable  <= capture_write & write_strobe;
      write_address <= capture_address;
      write_bank    <= capture_bank;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= capture_data;
  end

  // --------------------------------------------------------------------------
  // Macro word order
  // --------------------------------------------------------------------------

  // Group g holds tiles 2g, 2g+1, 10-2g and 11-2g, the two tile columns above
  // its macros. Below 16 lanes the upper macro bits are unused and written 0.
  logic [63:0] ram_write_data [TB_MACROS];
  logic [63:0] ram_read_data  [2][TB_MACROS];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int column = 0; column < 3; column++) begin
        ram_write_data[3*group+column] = '0;
        for (int bit_index = 0; bit_index < RAM_USED_W; bit_index++) begin
          ram_write_data[3*group+column][bit_index] = write_data[tile_bit(group, RAM_USED_W*column + bit_index)];
        end
      end
    end
  end

  function automatic int tile_bit(int group, int group_bit);
    int slot;
    int tile;
    slot = group_bit / TILE_CODE_W;
    case (slot)
      0:       tile = 2 * group;
      1:       tile = 2 * group + 1;
      2:       tile = TILES - 2 - 2 * group;
      default: tile = TILES - 1 - 2 * group;
    endcase
    return TILE_CODE_W * tile + group_bit % TILE_CODE_W;
  endfunction

  // --------------------------------------------------------------------------
  // Bank ports
  // --------------------------------------------------------------------------

  // Phase k is written in a cycle of phase k + 2, so bank 0 is written only
  // in even cycles and bank 1 only in odd ones, and traceback reads each bank
  // only in the other cycles.
  logic [1:0] bank_write;
  logic [1:0] bank_enable;
  logic [7:0] bank_address [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_write[bank]   = write_enable & (write_bank == bank[0]);
      bank_enable[bank]  = bank_write[bank] | (read_enable & (read_bank == bank[0]));
      bank_address[bank] = bank_write[bank] ? write_address : read_address;
    end
  end

  // --------------------------------------------------------------------------
  // Traceback banks
  // --------------------------------------------------------------------------

  djd_sram_256x64 u_bank0_ram0 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (ram_write_data[0]),
    .read_data    (ram_read_data[0][0])
  );

  djd_sram_256x64 u_bank0_ram1 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (ram_write_data[1]),
    .read_data    (ram_read_data[0][1])
  );

  djd_sram_256x64 u_bank0_ram2 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (ram_write_data[2]),
    .read_data    (ram_read_data[0][2])
  );

  djd_sram_256x64 u_bank0_ram3 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (ram_write_data[3]),
    .read_data    (ram_read_data[0][3])
  );

  djd_sram_256x64 u_bank0_ram4 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (ram_write_data[4]),
    .read_data    (ram_read_data[0][4])
  );

  djd_sram_256x64 u_bank0_ram5 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (ram_write_data[5]),
    .read_data    (ram_read_data[0][5])
  );

  djd_sram_256x64 u_bank0_ram6 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (ram_write_data[6]),
    .read_data    (ram_read_data[0][6])
  );

  djd_sram_256x64 u_bank0_ram7 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (ram_write_data[7]),
    .read_data    (ram_read_data[0][7])
  );

  djd_sram_256x64 u_bank0_ram8 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (ram_write_data[8]),
    .read_data    (ram_read_data[0][8])
  );

  djd_sram_256x64 u_bank1_ram0 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (ram_write_data[0]),
    .read_data    (ram_read_data[1][0])
  );

  djd_sram_256x64 u_bank1_ram1 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (ram_write_data[1]),
    .read_data    (ram_read_data[1][1])
  );

  djd_sram_256x64 u_bank1_ram2 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (ram_write_data[2]),
    .read_data    (ram_read_data[1][2])
  );

  djd_sram_256x64 u_bank1_ram3 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (ram_write_data[3]),
    .read_data    (ram_read_data[1][3])
  );

  djd_sram_256x64 u_bank1_ram4 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (ram_write_data[4]),
    .read_data    (ram_read_data[1][4])
  );

  djd_sram_256x64 u_bank1_ram5 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (ram_write_data[5]),
    .read_data    (ram_read_data[1][5])
  );

  djd_sram_256x64 u_bank1_ram6 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (ram_write_data[6]),
    .read_data    (ram_read_data[1][6])
  );

  djd_sram_256x64 u_bank1_ram7 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (ram_write_data[7]),
    .read_data    (ram_read_data[1][7])
  );

  djd_sram_256x64 u_bank1_ram8 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (ram_write_data[8]),
    .read_data    (ram_read_data[1][8])
  );

  // --------------------------------------------------------------------------
  // Read word
  // --------------------------------------------------------------------------

  logic read_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank_q <= 1'b0;
    end else if (read_enable) begin
      read_bank_q <= read_bank;
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int column = 0; column < 3; column++) begin
        for (int bit_index = 0; bit_index < RAM_USED_W; bit_index++) begin
          read_data[tile_bit(group, RAM_USED_W*column + bit_index)] = ram_read_data[read_bank_q][3*group+column][bit_index];
        end
      end
    end
  end

endmodule
