// ============================================================================
// djd_history_context.sv  High neighbour history with its real drivers
// ============================================================================

// The tile's u_hi_history instance with the clock gate, reset and valid
// input that the decoder gives it. The reset holds for at least
// RESET_CYCLES cycles, as the core reset does at every tile, and the valid
// input is the neighbouring tile's cell 0 valid register, which the same
// reset clears. Its next value and all other inputs are free. The tile
// reads stay_valid only into s1_joint_valid of cell 2, which the reset
// clears, so the valid output is shown outside the reset alone.

module djd_history_context
  import djd_pkg::*;
#(
  parameter  int RESET_CYCLES = 16,
  localparam int CELL_LANES   = STATES / PHASES
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                advance,
  input  logic [CELL_LANES-1:0][METRIC_W-1:0] metric,
  input  logic                                valid_next,
  input  logic [3:0][PHASES-1:0]              joint_phase,
  output logic [CELL_LANES-1:0][METRIC_W-1:0] stay_metric,
  output logic [3:0][METRIC_W-1:0]            shift_metric,
  output logic                                stay_valid_read
);

  // --------------------------------------------------------------------------
  // Tile reset
  // --------------------------------------------------------------------------

  logic [4:0] reset_count;
  logic       tile_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_count <= 5'(RESET_CYCLES - 1);
    end else if (reset_count != '0) begin
      reset_count <= reset_count - 5'd1;
    end
  end

  assign tile_rst_n = rst_n & (reset_count == '0);

  // --------------------------------------------------------------------------
  // Neighbour's cell valid
  // --------------------------------------------------------------------------

  logic valid;

  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= valid_next;
    end
  end

  // --------------------------------------------------------------------------
  // History and its clock gate
  // --------------------------------------------------------------------------

  logic history_clk;

  djd_clock_gate u_hi_history_gate (
    .clk         (clk),
    .enable      (advance | ~tile_rst_n),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  logic stay_valid;

  djd_metric_history u_hi_history (
    .clk   (history_clk),
    .rst_n (tile_rst_n),
    .*
  );

  assign stay_valid_read = stay_valid & tile_rst_n;

endmodule

// The same with a reset of one cycle, which the decoder never gives
module djd_history_short_reset
  import djd_pkg::*;
#(
  localparam int CELL_LANES = STATES / PHASES
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                advance,
  input  logic [CELL_LANES-1:0][METRIC_W-1:0] metric,
  input  logic                                valid_next,
  input  logic [3:0][PHASES-1:0]              joint_phase,
  output logic [CELL_LANES-1:0][METRIC_W-1:0] stay_metric,
  output logic [3:0][METRIC_W-1:0]            shift_metric,
  output logic                                stay_valid_read
);

  djd_history_context #(.RESET_CYCLES(1)) u_context (.*);

endmodule
