// ============================================================================
// djd_sequencer.sv      Read sequencing and array advance control
// ============================================================================

module djd_sequencer
  import djd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 tpl_read_available,
  input  logic                 cpl_read_available,
  input  logic                 tpl_frame_ready,
  input  logic                 cpl_frame_ready,
  input  logic                 tpl_length_known,
  input  logic [15:0]          tpl_length,
  input  logic                 cpl_length_known,
  input  logic [15:0]          cpl_length,
  input  logic                 inject_shift,
  output logic                 read_start,
  output logic                 read_done,
  output logic                 tpl_inject,
  output logic                 cpl_inject,

  input  logic                 table_loaded,
  input  logic                 commit_active,
  output logic                 array_idle,

  input  logic                 store_hold,
  input  logic                 request_blocked,
  input  logic                 next_unit_busy,
  output logic [NUMBER_W-1:0]  next_diagonal,

  output logic [TILES-1:0]     tile_advance,
  output logic [2*TILES-1:0]   tile_phase,
  output logic [TILES-1:0]     tile_first,
  output logic [TILES-1:0]     tile_preload,

  output logic                 steer_advance,
  output logic                 steer_run,
  output logic                 steer_preload,
  output logic [STORE_INDEX_W-1:0] steer_index,

  output logic                 writer_advance,
  output logic                 writer_run,
  output logic [STORE_INDEX_W-1:0] writer_index,

  output logic                 trace_advance,
  output logic                 trace_run,
  output logic                 trace_last,
  output logic                 trace_segment_end,
  output logic [NUMBER_W-1:0]  trace_index,
  output logic [STORE_INDEX_W-1:0] trace_store
);

  // --------------------------------------------------------------------------
  // Types and constants
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    PRELOAD = 2'd1,
    RUN     = 2'd2,
    DRAIN   = 2'd3
  } state_t;

  typedef struct packed {
    logic       run;
    logic       preload;
    logic       first;
    logic       last;
    logic       next_first;
    logic       next_preload;
    logic       segment_end;
    logic [NUMBER_W-1:0]      index;
    logic [STORE_INDEX_W-1:0] store;
  } slot_tag_t;

  localparam int PAIRS         = TILES / 2;
  localparam int UNITS         = 4;
  localparam int UNIT_STEER    = 0;
  localparam int UNIT_WRITER   = 1;
  localparam int UNIT_TRACE    = 2;
  localparam int UNIT_FEED     = 3;
  localparam int PRELOAD_SLOTS = BAND / 4;

  // Diagonal D reaches the band best capture four slots later, so four
  // drain slots complete it.
  localparam int DRAIN_SLOTS   = 4;
  localparam int CAPTURE_DELAY = 4;
  localparam int CAPTURE_AGE   = CAPTURE_DELAY + 1;
  localparam int TRACE_START   = SEGMENT - 1 + CONVERGENCE;

  // --------------------------------------------------------------------------
  // Slot phase
  // --------------------------------------------------------------------------

  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read length
  // --------------------------------------------------------------------------

  logic [16:0] final_diagonal;
  logic        final_known;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_diagonal <= '0;
      final_known    <= 1'b0;
    end else begin
      final_diagonal <= {1'b0, tpl_length} + {1'b0, cpl_length} - 17'd2;
      final_known    <= tpl_length_known & cpl_length_known;
    end
  end

  // --------------------------------------------------------------------------
  // Slot decision
  // --------------------------------------------------------------------------

  state_t                   state;
  logic [16:0]              slot_count;
  logic [NUMBER_W-1:0]      diagonal_number;
  logic [STORE_INDEX_W-1:0] store_index;
  logic [5:0]               segment_count;
  logic [CAPTURE_AGE-1:0]   capture_history;
  logic                     flush_pending;

  logic        start_ready;
  logic        segment_end;
  logic        last_diagonal;
  logic        capture_slot;
  logic        run_ready;
  logic        decide;
  logic        go;
  slot_tag_t   tag;

  // A slot that captures a band best for traceback is held while the
  // request register will still be full at its capture: the waiting request
  // cannot pass to its unit, or the slot before captures one whose unit is
  // still tracing. No trace start is then lost.
  assign start_ready   = table_loaded & ~commit_active & tpl_read_available & cpl_read_available;
  assign last_diagonal = final_known & (slot_count == final_diagonal);
  assign segment_end   = (slot_count >= 17'(TRACE_START))
                       & (segment_count == 6'(TRACE_START % SEGMENT)) & ~last_diagonal;
  assign capture_slot  = capture_history[CAPTURE_DELAY-1]
                       & (request_blocked | (capture_history[CAPTURE_AGE-1] & next_unit_busy));
  assign run_ready     = tpl_frame_ready & cpl_frame_ready & ~store_hold & ~capture_slot;
  assign decide        = (phase == 2'd0);
  assign next_diagonal = diagonal_number;

  always_comb begin
    go  = 1'b0;
    tag = '0;
    case (state)
      IDLE: begin
        go               = flush_pending | start_ready;
        tag.preload      = ~flush_pending;
        tag.next_preload = 1'b1;
      end
      PRELOAD: begin
        go               = 1'b1;
        tag.preload      = 1'b1;
        tag.next_preload = (slot_count != 17'(PRELOAD_SLOTS - 1));
        tag.next_first   = (slot_count == 17'(PRELOAD_SLOTS - 1));
      end
      RUN: begin
        go               = run_ready;
        tag.run          = 1'b1;
        tag.first        = (slot_count == 17'd0);
        tag.last         = last_diagonal;
        tag.segment_end  = segment_end;
        tag.index        = diagonal_number;
        tag.store        = store_index;
      end
      default: begin
        go               = ~capture_slot;
        tag.next_preload = (slot_count == 17'(DRAIN_SLOTS - 1));
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Read state machine
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      slot_count      <= '0;
      diagonal_number <= '0;
      store_index     <= '0;
      segment_count   <= '0;
      capture_history <= '0;
      flush_pending   <= 1'b1;
      read_start    <= 1'b0;
      read_done     <= 1'b0;
    end else begin
      read_start <= 1'b0;
      read_done  <= 1'b0;
      if (decide && go) begin
        capture_history <= {capture_history[CAPTURE_AGE-2:0], tag.run & (tag.last | tag.segment_end)};
        case (state)
          IDLE: begin
            if (flush_pending) begin
              flush_pending <= 1'b0;
            end else begin
              state      <= PRELOAD;
              slot_count <= 17'd1;
              read_start <= 1'b1;
            end
          end
          PRELOAD: begin
            if (slot_count == 17'(PRELOAD_SLOTS - 1)) begin
              state         <= RUN;
              slot_count    <= '0;
              segment_count <= '0;
            end else begin
              slot_count <= slot_count + 17'd1;
            end
          end
          RUN: begin
            diagonal_number <= diagonal_number + NUMBER_W'(1);
            store_index     <= (store_index == STORE_INDEX_W'(STORE_DEPTH - 1)) ? '0
                             : store_index + STORE_INDEX_W'(1);
            segment_count   <= (segment_count == 6'(SEGMENT - 1)) ? '0 : segment_count + 6'd1;
            if (last_diagonal) begin
              state      <= DRAIN;
              slot_count <= '0;
            end else begin
              slot_count <= slot_count + 17'd1;
            end
          end
          default: begin
            if (slot_count == 17'(DRAIN_SLOTS - 1)) begin
              state      <= IDLE;
              slot_count <= '0;
              read_done  <= 1'b1;
            end else begin
              slot_count <= slot_count + 17'd1;
            end
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Array idle for table commit
  // --------------------------------------------------------------------------

  // Idle is shown only in phases 1 and 2, so a commit that claims the array
  // from it is seen by the next decision even through two register stages.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_idle <= 1'b0;
    end else begin
      array_idle <= (state == IDLE) & ~flush_pending & ~phase[1] & ~(decide & go);
    end
  end

  // --------------------------------------------------------------------------
  // Decision register
  // --------------------------------------------------------------------------

  logic      decision_advance;
  slot_tag_t decision_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_advance <= 1'b0;
      decision_tag     <= '0;
    end else if (decide) begin
      decision_advance <= go;
      decision_tag     <= tag;
    end
  end

  // --------------------------------------------------------------------------
  // Advance tree
  // --------------------------------------------------------------------------

  // Three register levels carry each slot's advance and tag so that they
  // reach the clock gates during exactly the four cycles of that slot.
  logic      advance_level1 [3];
  slot_tag_t tag_level1     [3];
  logic      pair_advance   [PAIRS];
  slot_tag_t pair_tag       [PAIRS];
  logic      unit_advance   [UNITS];
  slot_tag_t unit_tag       [UNITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int copy = 0; copy < 3; copy++) begin
        advance_level1[copy] <= 1'b0;
        tag_level1[copy]     <= '0;
      end
    end else begin
      for (int copy = 0; copy < 3; copy++) begin
        advance_level1[copy] <= decision_advance;
        tag_level1[copy]     <= decision_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_advance[pair] <= 1'b0;
        pair_tag[pair]     <= '0;
      end
      for (int unit = 0; unit < UNITS; unit++) begin
        unit_advance[unit] <= 1'b0;
        unit_tag[unit]     <= '0;
      end
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_advance[pair] <= advance_level1[pair / 3];
        pair_tag[pair]     <= tag_level1[pair / 3];
      end
      for (int unit = 0; unit < UNITS; unit++) begin
        unit_advance[unit] <= advance_level1[2];
        unit_tag[unit]     <= tag_level1[2];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Unit slot registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_advance     <= 1'b0;
      steer_run         <= 1'b0;
      steer_preload     <= 1'b0;
      steer_index       <= '0;
      writer_advance    <= 1'b0;
      writer_run        <= 1'b0;
      writer_index      <= '0;
      trace_advance     <= 1'b0;
      trace_run         <= 1'b0;
      trace_last        <= 1'b0;
      trace_segment_end <= 1'b0;
      trace_index       <= '0;
      trace_store       <= '0;
    end else begin
      steer_advance     <= unit_advance[UNIT_STEER];
      steer_run         <= unit_tag[UNIT_STEER].run;
      steer_preload     <= unit_tag[UNIT_STEER].preload;
      steer_index       <= unit_tag[UNIT_STEER].store;
      writer_advance    <= unit_advance[UNIT_WRITER];
      writer_run        <= unit_tag[UNIT_WRITER].run;
      writer_index      <= unit_tag[UNIT_WRITER].store;
      trace_advance     <= unit_advance[UNIT_TRACE];
      trace_run         <= unit_tag[UNIT_TRACE].run;
      trace_last        <= unit_tag[UNIT_TRACE].last;
      trace_segment_end <= unit_tag[UNIT_TRACE].segment_end;
      trace_index       <= unit_tag[UNIT_TRACE].index;
      trace_store       <= unit_tag[UNIT_TRACE].store;
    end
  end

  // --------------------------------------------------------------------------
  // Frame injection
  // --------------------------------------------------------------------------

  // Injection is registered one cycle ahead of the loop edge that consumes
  // it, from the level that precedes the unit registers.
  logic feed_injects;
  logic feed_phase3;

  assign feed_phase3  = (phase == 2'd2);
  assign feed_injects = unit_tag[UNIT_FEED].run & ~unit_tag[UNIT_FEED].last & feed_phase3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tpl_inject <= 1'b0;
      cpl_inject <= 1'b0;
    end else begin
      tpl_inject <= unit_advance[UNIT_FEED] & (unit_tag[UNIT_FEED].preload | (feed_injects & inject_shift));
      cpl_inject <= unit_advance[UNIT_FEED] & (unit_tag[UNIT_FEED].preload | (feed_injects & ~inject_shift));
    end
  end

  // --------------------------------------------------------------------------
  // Tile control broadcast
  // --------------------------------------------------------------------------

  logic [1:0] pair_phase     [PAIRS];
  slot_tag_t  pair_tag_local [PAIRS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_phase[pair]     <= 2'd0;
        pair_tag_local[pair] <= '0;
      end
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_phase[pair]     <= pair_phase[pair] + 2'd1;
        pair_tag_local[pair] <= pair_tag[pair];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_advance <= '0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        tile_advance[tile] <= pair_advance[tile / 2];
      end
    end
  end

  // The control registers show the loop cycle after the next one, which in
  // phases 2 and 3 belongs to the following slot.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile_ctl
    localparam int PAIR = tile / 2;

    logic       ctl_enable;
    logic       ctl_clk;
    logic [1:0] phase_leaf;
    logic       first_leaf;
    logic       preload_leaf;

    assign ctl_enable = tile_advance[tile] | ~rst_n;

    djd_clock_gate u_ctl_gate (
      .clk         (clk),
      .enable      (ctl_enable),
      .test_enable (scan_en),
      .gated_clk   (ctl_clk)
    );

    always_ff @(posedge ctl_clk) begin
      if (!rst_n) begin
        phase_leaf   <= 2'd1;
        first_leaf   <= 1'b0;
        preload_leaf <= 1'b0;
      end else begin
        phase_leaf <= pair_phase[PAIR] + 2'd2;
        if (pair_phase[PAIR][1]) begin
          first_leaf   <= pair_tag_local[PAIR].next_first;
          preload_leaf <= pair_tag_local[PAIR].next_preload;
        end else begin
          first_leaf   <= pair_tag_local[PAIR].first;
          preload_leaf <= pair_tag_local[PAIR].preload;
        end
      end
    end

    assign tile_phase[2*tile+:2] = phase_leaf;
    assign tile_first[tile]      = first_leaf;
    assign tile_preload[tile]    = preload_leaf;
  end

endmodule
