// ============================================================================
// djd_steer_context.sv  Steering behind its preload, and the sequencer order
// ============================================================================

// The steering reads its diagonal count only in run slots. Its context takes
// slot inputs that change only in phase 0 and holds the run input low until
// two advancing preload slots have passed since the reset. djd_run_order
// gives the sequencer's slot outputs as they are, and djd_run_order_held
// with the same restrictions, so that their equivalence shows that the
// sequencer keeps them.

module djd_steer_context
  import djd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               next_advance,
  input  logic               next_run,
  input  logic               next_preload,
  input  logic [6:0]         next_index,
  input  logic [63:0]        lo_end_metric,
  input  logic               lo_end_valid,
  input  logic [63:0]        hi_end_metric,
  input  logic               hi_end_valid,
  input  logic               tpl_at_end,
  input  logic               cpl_at_end,
  output logic [3*TILES-1:0] tile_shift,
  output logic               inject_shift,
  output logic [127:0]       shift_history
);

  typedef struct packed {
    logic       advance;
    logic       run;
    logic       preload;
    logic [6:0] index;
  } slot_t;

  // --------------------------------------------------------------------------
  // Slot inputs
  // --------------------------------------------------------------------------

  // The slot inputs change only in phase 0 of the steering's own phase
  // count, as the sequencer's unit registers deliver them.
  logic [1:0] phase;
  slot_t      slot_held;
  slot_t      slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
    slot_held <= slot;
  end

  assign slot = (phase == 2'd0) ? {next_advance, next_run, next_preload, next_index} : slot_held;

  // --------------------------------------------------------------------------
  // Steering, its run input held until a preload
  // --------------------------------------------------------------------------

  logic cleared;
  logic preloaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleared   <= 1'b0;
      preloaded <= 1'b0;
    end else if (slot.advance && slot.preload) begin
      cleared   <= 1'b1;
      preloaded <= preloaded | (cleared & (phase == 2'd0));
    end
  end

  djd_steering u_steering (
    .advance      (slot.advance),
    .slot_run     (slot.run & preloaded),
    .slot_preload (slot.preload),
    .slot_index   (slot.index),
    .*
  );

endmodule

module djd_run_order
  import djd_pkg::*;
#(
  parameter bit HOLD = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tpl_read_available,
  input  logic        cpl_read_available,
  input  logic        tpl_frame_ready,
  input  logic        cpl_frame_ready,
  input  logic        tpl_length_known,
  input  logic [15:0] tpl_length,
  input  logic        cpl_length_known,
  input  logic [15:0] cpl_length,
  input  logic        inject_shift,
  input  logic        table_loaded,
  input  logic        commit_active,
  input  logic        store_hold,
  input  logic        request_blocked,
  input  logic        next_unit_busy,
  output logic        steer_advance,
  output logic        steer_run,
  output logic        steer_preload,
  output logic [6:0]  steer_index
);

  typedef struct packed {
    logic       advance;
    logic       run;
    logic       preload;
    logic [6:0] index;
  } slot_t;

  logic               read_start;
  logic               read_done;
  logic               tpl_inject;
  logic               cpl_inject;
  logic               array_idle;
  logic [7:0]         next_diagonal;
  logic [TILES-1:0]   tile_advance;
  logic [2*TILES-1:0] tile_phase;
  logic [TILES-1:0]   tile_first;
  logic [TILES-1:0]   tile_preload;
  logic               writer_advance;
  logic               writer_run;
  logic [6:0]         writer_index;
  logic               trace_advance;
  logic               trace_run;
  logic               trace_last;
  logic               trace_segment_end;
  logic [7:0]         trace_index;
  slot_t              given;
  logic [1:0]         phase;
  slot_t              slot_held;
  slot_t              slot;
  logic               cleared;
  logic               preloaded;

  djd_sequencer u_sequencer (
    .steer_advance (given.advance),
    .steer_run     (given.run),
    .steer_preload (given.preload),
    .steer_index   (given.index),
    .*
  );

  // --------------------------------------------------------------------------
  // Restrictions of the steering context
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
    slot_held <= slot;
  end

  assign slot = (phase == 2'd0) ? given : slot_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleared   <= 1'b0;
      preloaded <= 1'b0;
    end else if (slot.advance && slot.preload) begin
      cleared   <= 1'b1;
      preloaded <= preloaded | (cleared & (phase == 2'd0));
    end
  end

  assign steer_advance = HOLD ? slot.advance : given.advance;
  assign steer_run     = HOLD ? slot.run & preloaded : given.run;
  assign steer_preload = HOLD ? slot.preload : given.preload;
  assign steer_index   = HOLD ? slot.index : given.index;

endmodule

module djd_run_order_held
  import djd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tpl_read_available,
  input  logic        cpl_read_available,
  input  logic        tpl_frame_ready,
  input  logic        cpl_frame_ready,
  input  logic        tpl_length_known,
  input  logic [15:0] tpl_length,
  input  logic        cpl_length_known,
  input  logic [15:0] cpl_length,
  input  logic        inject_shift,
  input  logic        table_loaded,
  input  logic        commit_active,
  input  logic        store_hold,
  input  logic        request_blocked,
  input  logic        next_unit_busy,
  output logic        steer_advance,
  output logic        steer_run,
  output logic        steer_preload,
  output logic [6:0]  steer_index
);

  djd_run_order #(.HOLD(1'b1)) u_order (.*);

endmodule
