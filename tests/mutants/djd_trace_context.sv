// ============================================================================
// djd_trace_context.sv  Sequencer driving traceback, other inputs free
// ============================================================================

// The sequencer and traceback as the decoder connects them, including the
// store hold, capture hold and diagonal number that pass between them. The
// two take separate registered copies of the core reset in the decoder,
// which load the same value at the same edge, so one reset serves both here.

module djd_trace_context
  import djd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  tpl_read_available,
  input  logic                  cpl_read_available,
  input  logic                  tpl_frame_ready,
  input  logic                  cpl_frame_ready,
  input  logic                  tpl_length_known,
  input  logic [15:0]           tpl_length,
  input  logic                  cpl_length_known,
  input  logic [15:0]           cpl_length,
  input  logic                  inject_shift,
  output logic                  read_start,
  output logic                  read_done,
  output logic                  tpl_inject,
  output logic                  cpl_inject,
  input  logic                  table_loaded,
  input  logic                  commit_active,
  output logic                  array_idle,
  output logic [TILES-1:0]      tile_advance,
  output logic [2*TILES-1:0]    tile_phase,
  output logic [TILES-1:0]      tile_first,
  output logic [TILES-1:0]      tile_preload,
  output logic                  steer_advance,
  output logic                  steer_run,
  output logic                  steer_preload,
  output logic [6:0]            steer_index,
  output logic                  writer_advance,
  output logic                  writer_run,
  output logic [6:0]            writer_index,
  input  logic [16*TILES-1:0]   best_metric,
  input  logic [6*TILES-1:0]    best_index,
  input  logic [TILES-1:0]      best_valid,
  output logic                  read_enable,
  output logic                  read_bank,
  output logic [7:0]            read_address,
  input  logic [DECISION_W-1:0] read_data,
  input  logic [127:0]          shift_history,
  output logic                  base_valid,
  input  logic                  base_ready,
  output logic [1:0]            base,
  output logic                  end_valid,
  input  logic                  end_ready,
  output logic [15:0]           score
);

  logic       store_hold;
  logic       request_blocked;
  logic       next_unit_busy;
  logic [7:0] next_diagonal;
  logic       trace_advance;
  logic       trace_run;
  logic       trace_last;
  logic       trace_segment_end;
  logic [7:0] trace_index;

  // --------------------------------------------------------------------------
  // Sequencer and traceback
  // --------------------------------------------------------------------------

  djd_sequencer u_sequencer (.*);

  djd_traceback u_traceback (
    .advance          (trace_advance),
    .slot_run         (trace_run),
    .slot_last        (trace_last),
    .slot_segment_end (trace_segment_end),
    .slot_index       (trace_index),
    .*
  );

endmodule
