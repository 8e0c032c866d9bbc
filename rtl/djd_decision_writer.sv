// ============================================================================
// djd_decision_writer.sv  Decision words into the traceback banks
// ============================================================================

module djd_decision_writer
  import djd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     advance,
  input  logic                     slot_run,
  input  logic [STORE_INDEX_W-1:0] slot_index,

  input  logic [DECISION_W-1:0]    dec_code,

  output logic                     write_next,
  output logic                     write_next_bank,

  input  logic                     read_enable,
  input  logic                     read_bank,
  input  logic [7:0]               read_address,
  output logic [STORE_WORD_W-1:0]  read_data
);

  localparam int TILE_CODE_W = DECISION_W / TILES;
  localparam int GROUPS      = TB_MACROS / 3;
  localparam int SLICE_W     = 4 * TILE_CODE_W;
  localparam int GROUP_W     = STORE_WORD_W / GROUPS;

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
  logic                     code_run;
  logic [STORE_INDEX_W-1:0] code_index;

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

  // A diagonal's four phases fill three store words. Word w is complete
  // once phase w + 1 is captured, and takes the end of the phase before.
  logic [8:0]            word_number;
  logic [DECISION_W-1:0] capture_data;
  logic [DECISION_W-1:0] previous_data;
  logic                  capture_write;
  logic [1:0]            capture_word;
  logic [7:0]            capture_address;
  logic                  capture_bank;

  assign word_number = 9'(code_index) + 9'({code_index, 1'b0}) + 9'(phase) - 9'd1;

  always_ff @(posedge loop_clk) begin
    if (!rst_n) begin
      capture_write   <= 1'b0;
      capture_word    <= '0;
      capture_address <= '0;
      capture_bank    <= 1'b0;
    end else begin
      capture_write   <= code_run & (phase != 2'd0);
      capture_word    <= phase - 2'd1;
      capture_address <= word_number[8:1];
      capture_bank    <= word_number[0];
    end
  end

  always_ff @(posedge loop_clk) begin
    capture_data  <= dec_code;
    previous_data <= capture_data;
  end

  // --------------------------------------------------------------------------
  // Store word
  // --------------------------------------------------------------------------

  // Group g holds tiles 2g, 2g+1, 10-2g and 11-2g, the two tile columns above
  // its macros. A group's four phase slices, in phase order, make its three
  // words.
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

  logic [2*SLICE_W-1:0]  slice_pair [GROUPS];
  logic [STORE_WORD_W-1:0] store_word;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int bit_index = 0; bit_index < SLICE_W; bit_index++) begin
        slice_pair[group][bit_index]           = previous_data[tile_bit(group, bit_index)];
        slice_pair[group][SLICE_W + bit_index] = capture_data[tile_bit(group, bit_index)];
      end
      case (capture_word)
        2'd0:    store_word[GROUP_W*group+:GROUP_W] = slice_pair[group][0+:GROUP_W];
        2'd1:    store_word[GROUP_W*group+:GROUP_W] = slice_pair[group][48+:GROUP_W];
        default: store_word[GROUP_W*group+:GROUP_W] = slice_pair[group][96+:GROUP_W];
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Write stage
  // --------------------------------------------------------------------------

  // The capture registers hold through a stalled slot, so a word is written
  // only in the cycle after the loop edge that captured it, straight from
  // them.
  logic                    write_strobe;
  logic                    write_enable;
  logic [7:0]              write_address;
  logic                    write_bank;
  logic [STORE_WORD_W-1:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_strobe <= 1'b0;
    end else begin
      write_strobe <= advance;
    end
  end

  assign write_enable  = capture_write & write_strobe;
  assign write_address = capture_address;
  assign write_bank    = capture_bank;
  assign write_data    = store_word;

  // Traceback reads a bank in the next cycle only when it is not written.
  assign write_next      = advance & code_run & (phase != 2'd0);
  assign write_next_bank = word_number[0];

  logic [63:0] ram_write_data [TB_MACROS];
  logic [63:0] ram_read_data  [2][TB_MACROS];

  always_comb begin
    for (int ram = 0; ram < TB_MACROS; ram++) begin
      ram_write_data[ram] = write_data[64*ram+:64];
    end
  end

  // --------------------------------------------------------------------------
  // Bank ports
  // --------------------------------------------------------------------------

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
    for (int ram = 0; ram < TB_MACROS; ram++) begin
      read_data[64*ram+:64] = ram_read_data[read_bank_q][ram];
    end
  end

endmodule
