// ============================================================================
// djd_steering.sv       Band steering from the band-end bests
// ============================================================================

module djd_steering
  import djd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 advance,
  input  logic                 slot_run,
  input  logic                 slot_preload,
  input  logic [STORE_INDEX_W-1:0] slot_index,

  input  logic [63:0]          lo_end_metric,
  input  logic                 lo_end_valid,
  input  logic [63:0]          hi_end_metric,
  input  logic                 hi_end_valid,

  input  logic                 tpl_at_end,
  input  logic                 cpl_at_end,

  output logic [3*TILES-1:0]   tile_shift,
  output logic                 inject_shift,
  output logic [STORE_DEPTH-1:0] shift_history
);

  // --------------------------------------------------------------------------
  // Modular comparison
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        valid;
    logic [15:0] metric;
  } score_t;

  function automatic logic right_wins(score_t left, score_t right);
    logic [15:0] difference;
    difference = right.metric - left.metric;
    return right.valid & (~left.valid | (~difference[15] & (difference != 16'd0)));
  endfunction

  function automatic score_t pick(score_t left, score_t right);
    return right_wins(left, right) ? right : left;
  endfunction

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
  // End cell pairs
  // --------------------------------------------------------------------------

  // The end cells sit at the mouth of the central channel, so the first
  // comparison level is taken straight from the tile output registers.
  score_t lo_lane [4];
  score_t hi_lane [4];
  score_t lo_pair [2];
  score_t hi_pair [2];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lo_lane[lane].valid  = lo_end_valid;
      lo_lane[lane].metric = lo_end_metric[16*lane+:16];
      hi_lane[lane].valid  = hi_end_valid;
      hi_lane[lane].metric = hi_end_metric[16*lane+:16];
    end
  end

  always_ff @(posedge loop_clk) begin
    if (!rst_n) begin
      lo_pair[0] <= '0;
      lo_pair[1] <= '0;
      hi_pair[0] <= '0;
      hi_pair[1] <= '0;
    end else begin
      lo_pair[0] <= pick(lo_lane[0], lo_lane[1]);
      lo_pair[1] <= pick(lo_lane[2], lo_lane[3]);
      hi_pair[0] <= pick(hi_lane[0], hi_lane[1]);
      hi_pair[1] <= pick(hi_lane[2], hi_lane[3]);
    end
  end

  // --------------------------------------------------------------------------
  // Running end bests
  // --------------------------------------------------------------------------

  // Phase k of a diagonal reaches this stage in loop phase k+1, so phase 1
  // starts a new best and the best of the diagonal is complete in phase 1.
  score_t lo_phase_best;
  score_t hi_phase_best;
  score_t lo_best;
  score_t hi_best;

  assign lo_phase_best = pick(lo_pair[0], lo_pair[1]);
  assign hi_phase_best = pick(hi_pair[0], hi_pair[1]);

  always_ff @(posedge loop_clk) begin
    if (!rst_n) begin
      lo_best <= '0;
      hi_best <= '0;
    end else if (phase == 2'd1) begin
      lo_best <= lo_phase_best;
      hi_best <= hi_phase_best;
    end else begin
      lo_best <= pick(lo_best, lo_phase_best);
      hi_best <= pick(hi_best, hi_phase_best);
    end
  end

  // --------------------------------------------------------------------------
  // Band position
  // --------------------------------------------------------------------------

  localparam logic signed [17:0] LO_START = 18'(-(BAND / 2 - 1));

  logic               shift_local;
  logic signed [17:0] band_lo;
  logic [16:0]        diagonal;

  always_ff @(posedge loop_clk) begin
    if (!rst_n) begin
      band_lo  <= LO_START;
      diagonal <= '0;
    end else if (slot_preload) begin
      band_lo  <= LO_START;
      diagonal <= '0;
    end else if (slot_run && phase == 2'd3) begin
      band_lo  <= band_lo + 18'(shift_local);
      diagonal <= diagonal + 17'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Lattice end and centring rules
  // --------------------------------------------------------------------------

  // The feeders' end flags settle after the phase 3 injection, so the rules
  // are registered in phase 0 for the decision in phase 1.
  logic signed [19:0] twice_centre;
  logic               at_top;
  logic               at_bottom;
  logic               below_centre;

  assign twice_centre = 20'(band_lo) * 20'sd2 + 20'(BAND - 1);

  always_ff @(posedge loop_clk) begin
    if (!rst_n) begin
      at_top       <= 1'b0;
      at_bottom    <= 1'b0;
      below_centre <= 1'b0;
    end else if (phase == 2'd0) begin
      at_top       <= tpl_at_end;
      at_bottom    <= cpl_at_end;
      below_centre <= (twice_centre < $signed({3'b000, diagonal}));
    end
  end

  // --------------------------------------------------------------------------
  // Shift decision
  // --------------------------------------------------------------------------

  localparam int RECORDS        = 8;
  localparam int RECORD_ENTRIES = (STORE_DEPTH + RECORDS - 1) / RECORDS;

  logic shift_next;
  logic shift_copy   [2];
  logic shift_record [RECORDS];

  always_comb begin
    if (!slot_run || diagonal < 17'd2) begin
      shift_next = 1'b0;
    end else if (at_top) begin
      shift_next = 1'b0;
    end else if (at_bottom) begin
      shift_next = 1'b1;
    end else if (!lo_best.valid && !hi_best.valid) begin
      shift_next = below_centre;
    end else begin
      shift_next = right_wins(lo_best, hi_best);
    end
  end

  always_ff @(posedge loop_clk) begin
    if (!rst_n) begin
      shift_copy[0] <= 1'b0;
      shift_copy[1] <= 1'b0;
      shift_local   <= 1'b0;
      for (int copy = 0; copy < RECORDS; copy++) begin
        shift_record[copy] <= 1'b0;
      end
    end else if (phase == 2'd1) begin
      shift_copy[0] <= shift_next;
      shift_copy[1] <= shift_next;
      shift_local   <= shift_next;
      for (int copy = 0; copy < RECORDS; copy++) begin
        shift_record[copy] <= shift_next;
      end
    end
  end

  assign inject_shift = shift_local;

  // --------------------------------------------------------------------------
  // Tile shift copies
  // --------------------------------------------------------------------------

  always_ff @(posedge loop_clk) begin
    if (!rst_n) begin
      tile_shift <= '0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        for (int copy = 0; copy < 3; copy++) begin
          tile_shift[3*tile+copy] <= shift_copy[tile / (TILES / 2)];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift history
  // --------------------------------------------------------------------------

  // Entry n mod 170 holds sh(n) for the last 170 diagonals, so a trace can
  // look up any diagonal that the store still holds. Each copy of the shift
  // writes 22 entries, to stay within 24 loads.
  logic [STORE_DEPTH-1:0] history;

  always_ff @(posedge loop_clk) begin
    if (!rst_n) begin
      history <= '0;
    end else if (slot_run && phase == 2'd3) begin
      for (int entry = 0; entry < STORE_DEPTH; entry++) begin
        if (slot_index == STORE_INDEX_W'(entry)) begin
          history[entry] <= shift_record[entry / RECORD_ENTRIES];
        end
      end
    end
  end

  assign shift_history = history;

endmodule
