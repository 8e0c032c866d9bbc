// ============================================================================
// djd_commit_context.sv  Table commit beside the sequencer, other inputs free
// ============================================================================

// A tile takes the address and data of a table write only with its enable,
// so they are shown with the enable alone.

module djd_commit_context
  import djd_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               commit_req,
  input  logic [TABLE_WORDS-1:0][31:0]       table_master,
  output logic                               commit_ack,
  output logic [TILES-1:0]                   trn_wr_en,
  output logic [TILES-1:0][TABLE_ADDR_W-1:0] trn_wr_addr_read,
  output logic [TILES-1:0][31:0]             trn_wr_data_read,
  input  logic                               tpl_read_available,
  input  logic                               cpl_read_available,
  input  logic                               tpl_frame_ready,
  input  logic                               cpl_frame_ready,
  input  logic                               tpl_length_known,
  input  logic [15:0]                        tpl_length,
  input  logic                               cpl_length_known,
  input  logic [15:0]                        cpl_length,
  input  logic                               inject_shift,
  output logic                               read_start,
  output logic                               read_done,
  output logic                               tpl_inject,
  output logic                               cpl_inject,
  input  logic                               store_hold,
  input  logic                               request_blocked,
  input  logic                               next_unit_busy,
  output logic [7:0]                         next_diagonal,
  output logic [TILES-1:0]                   tile_advance,
  output logic [2*TILES-1:0]                 tile_phase,
  output logic [TILES-1:0]                   tile_first,
  output logic [TILES-1:0]                   tile_preload,
  output logic                               steer_advance,
  output logic                               steer_run,
  output logic                               steer_preload,
  output logic [6:0]                         steer_index,
  output logic                               writer_advance,
  output logic                               writer_run,
  output logic [6:0]                         writer_index,
  output logic                               trace_advance,
  output logic                               trace_run,
  output logic                               trace_last,
  output logic                               trace_segment_end,
  output logic [7:0]                         trace_index
);

  logic                               array_idle;
  logic                               commit_active;
  logic                               table_loaded;
  logic [TILES-1:0][TABLE_ADDR_W-1:0] trn_wr_addr;
  logic [TILES-1:0][31:0]             trn_wr_data;

  djd_table_commit u_table_commit (.*);

  djd_sequencer u_sequencer (.*);

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      trn_wr_addr_read[tile] = trn_wr_en[tile] ? trn_wr_addr[tile] : '0;
      trn_wr_data_read[tile] = trn_wr_en[tile] ? trn_wr_data[tile] : '0;
    end
  end

endmodule
