// ============================================================================
// djd_model_pkg.sv      Bit-exact untimed reference model of the decoder
// ============================================================================

package djd_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int MODEL_LANES       = 12;
  localparam int MODEL_BAND        = 3 * MODEL_LANES;
  localparam int MODEL_CELLS       = MODEL_LANES / 4;
  localparam int MODEL_TILES       = MODEL_BAND / MODEL_CELLS;
  localparam int MODEL_STATES      = 16;
  localparam int MODEL_CODES       = 7;
  localparam int MODEL_SEGMENT     = 30;
  localparam int MODEL_CONVERGENCE = 44;
  localparam int MODEL_LO_START    = -(MODEL_BAND / 2 - 1);
  localparam int MODEL_MAX_FRAMES  = 32767;

  // A final trace covers at most S + L diagonals, with one base for every joint
  // shift and two at the origin.
  localparam int MODEL_REVERSAL    = (MODEL_SEGMENT - 1 + MODEL_CONVERGENCE) / 2 + 2;

  localparam logic [2:0] MODEL_CODE_TPL_STAY = 3'd5;
  localparam logic [2:0] MODEL_CODE_CPL_STAY = 3'd6;
  localparam logic [2:0] MODEL_CODE_ORIGIN   = 3'd7;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  // Comparison operand
  typedef struct packed {
    logic        valid;
    logic [15:0] metric;
    logic [2:0]  code;
    logic [5:0]  position;
    logic [3:0]  state;
  } djd_entry_t;

  // Results of one read
  typedef struct {
    int          template_frames;
    int          complement_frames;
    int          final_diagonal;
    int          lo[$];
    logic [1:0]  bases[$];
    logic [1:0]  ideal_bases[$];
    logic [15:0] score;
    logic [15:0] count;
    bit          end_in_band;
    bit          end_valid;
    djd_entry_t  trace_best[$];
    int          trace_start[$];
  } djd_read_t;

  // --------------------------------------------------------------------------
  // Modular comparison
  // --------------------------------------------------------------------------

  // The right operand wins only when strictly better, so ties keep the left one.
  function automatic bit djd_right_wins(input djd_entry_t left, input djd_entry_t right);
    logic [15:0] difference;
    difference = right.metric - left.metric;
    return right.valid && (!left.valid || $signed(difference) > 0);
  endfunction

  function automatic djd_entry_t djd_pick(input djd_entry_t left, input djd_entry_t right);
    return djd_right_wins(left, right) ? right : left;
  endfunction

  function automatic djd_entry_t djd_quad(input djd_entry_t entries[4]);
    return djd_pick(djd_pick(entries[0], entries[1]), djd_pick(entries[2], entries[3]));
  endfunction

  // Phase groups, then phases in order
  function automatic djd_entry_t djd_cell_best(input djd_entry_t states[MODEL_STATES]);
    djd_entry_t phase_best[4];
    djd_entry_t group[4];
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < 4; m++)
        group[m] = states[4 * k + m];
      phase_best[k] = djd_quad(group);
    end
    return djd_pick(djd_pick(djd_pick(phase_best[0], phase_best[1]), phase_best[2]), phase_best[3]);
  endfunction

  // Cells per phase, then phases in order
  function automatic djd_entry_t djd_tile_best(input djd_entry_t states[MODEL_CELLS][MODEL_STATES]);
    djd_entry_t phase_best[4];
    djd_entry_t cell_phase[4];
    djd_entry_t group[4];
    for (int k = 0; k < 4; k++) begin
      // A tile of three cells takes its fourth tree slot as invalid.
      for (int c = 0; c < 4; c++)
        cell_phase[c] = '0;
      for (int c = 0; c < MODEL_CELLS; c++) begin
        for (int m = 0; m < 4; m++)
          group[m] = states[c][4 * k + m];
        cell_phase[c] = djd_quad(group);
      end
      phase_best[k] = djd_quad(cell_phase);
    end
    return djd_pick(djd_pick(djd_pick(phase_best[0], phase_best[1]), phase_best[2]), phase_best[3]);
  endfunction

  function automatic djd_entry_t djd_band_best(input djd_entry_t tiles[MODEL_TILES]);
    djd_entry_t pair_best[6];
    djd_entry_t b0;
    djd_entry_t b1;
    djd_entry_t b2;
    for (int i = 0; i < 6; i++)
      pair_best[i] = djd_pick(tiles[2 * i], tiles[2 * i + 1]);
    b0 = djd_pick(pair_best[0], pair_best[1]);
    b1 = djd_pick(pair_best[2], pair_best[3]);
    b2 = djd_pick(pair_best[4], pair_best[5]);
    return djd_pick(djd_pick(b0, b1), b2);
  endfunction

  // --------------------------------------------------------------------------
  // Table and emission fields
  // --------------------------------------------------------------------------

  function automatic logic [15:0] djd_transition_score(input logic [31:0] transitions[28],
                                                       input int code, input int state);
    int entry;
    logic [7:0] score_byte;
    entry = 16 * code + state;
    score_byte = transitions[entry / 4][8 * (entry % 4) +: 8];
    return {{8{score_byte[7]}}, score_byte};
  endfunction

  // Nine-bit emission sum, sign extended
  function automatic logic [15:0] djd_emission_sum(input logic [127:0] tpl_frame,
                                                   input logic [127:0] cpl_frame,
                                                   input int state);
    logic [8:0] sum;
    sum = {tpl_frame[8 * state + 7], tpl_frame[8 * state +: 8]}
        + {cpl_frame[8 * state + 7], cpl_frame[8 * state +: 8]};
    return {{7{sum[8]}}, sum};
  endfunction

  function automatic string djd_base_string(input logic [1:0] bases[$]);
    string text;
    text = "";
    foreach (bases[q])
      text = {text, (bases[q] == 2'd0) ? "A" : (bases[q] == 2'd1) ? "C" : (bases[q] == 2'd2) ? "G" : "T"};
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // Decoding of one read
  // --------------------------------------------------------------------------

  function automatic void djd_run(input  logic [127:0] tpl[$],
                                  input  logic [127:0] cpl[$],
                                  input  logic [31:0]  transitions[28],
                                  output djd_read_t    read);
    // Kept out of line so that every caller shares one compiled copy.
    /*verilator no_inline_task*/
    int                    template_frames;
    int                    complement_frames;
    int                    last;
    int                    traces;
    logic [15:0]           score_table[MODEL_CODES][MODEL_STATES];
    logic [15:0]           metric_ring[3][MODEL_BAND][MODEL_STATES];
    bit                    valid_ring[3][MODEL_BAND];
    logic [2:0]            codes[][MODEL_BAND][MODEL_STATES];
    logic [MODEL_BAND-1:0] cell_valid[];
    logic [MODEL_BAND-1:0] diagonal_valid;
    int                    lo[];
    bit                    shift[];
    djd_entry_t            trace_best[];
    djd_entry_t            states[MODEL_BAND][MODEL_STATES];
    djd_entry_t            end_best[2];
    djd_entry_t            tile_states[MODEL_CELLS][MODEL_STATES];
    djd_entry_t            tile_best[MODEL_TILES];
    djd_entry_t            candidate[MODEL_CODES];
    djd_entry_t            winner;
    djd_entry_t            cell_states[MODEL_STATES];
    logic [1:0]            backward[$];
    int                    end_position;

    template_frames = tpl.size();
    complement_frames = cpl.size();
    read.template_frames = template_frames;
    read.complement_frames = complement_frames;
    read.lo.delete();
    read.bases.delete();
    read.ideal_bases.delete();
    read.trace_best.delete();
    read.trace_start.delete();
    read.score = '0;
    read.count = '0;
    read.end_in_band = 1'b0;
    read.end_valid = 1'b0;
    read.final_diagonal = template_frames + complement_frames - 2;

    if (template_frames < 1 || template_frames > MODEL_MAX_FRAMES ||
        complement_frames < 1 || complement_frames > MODEL_MAX_FRAMES) begin
      $error("djd_model: strand lengths %0d and %0d outside 1 to %0d frames",
             template_frames, complement_frames, MODEL_MAX_FRAMES);
      return;
    end

    last = template_frames + complement_frames - 2;
    // Segments traced on their own end before the final trace's start
    traces = 1;
    while (MODEL_SEGMENT * (traces - 1) + MODEL_SEGMENT - 1 + MODEL_CONVERGENCE < last)
      traces++;

    for (int code = 0; code < MODEL_CODES; code++)
      for (int s = 0; s < MODEL_STATES; s++)
        score_table[code][s] = djd_transition_score(transitions, code, s);

    codes = new[last + 1];
    cell_valid = new[last + 1];
    lo = new[last + 1];
    shift = new[last + 1];
    trace_best = new[traces];
    foreach (shift[d])
      shift[d] = 1'b0;
    lo[0] = MODEL_LO_START;
    if (last >= 1)
      lo[1] = MODEL_LO_START;

    // ------------------------------------------------------------------------
    // Diagonals in order
    // ------------------------------------------------------------------------

    for (int d = 0; d <= last; d++) begin
      int row;
      int row_1;
      int row_2;
      int shift_1;
      int shift_2;

      row = d % 3;
      row_1 = (d + 2) % 3;
      row_2 = (d + 1) % 3;
      shift_1 = (d >= 1) ? int'(shift[d - 1]) : 0;
      shift_2 = (d >= 2) ? int'(shift[d - 2]) : 0;

      for (int p = 0; p < MODEL_BAND; p++) begin
        int i;
        int j;
        bit in_lattice;
        int joint_position;
        int tpl_position;
        int cpl_position;
        bit joint_ok;
        bit tpl_ok;
        bit cpl_ok;

        i = lo[d] + p;
        j = d - i;
        in_lattice = (i >= 0) && (i < template_frames) && (j >= 0) && (j < complement_frames);

        // Predecessor cells
        joint_position = p - 1 + shift_1 + shift_2;
        tpl_position = p - 1 + shift_1;
        cpl_position = p + shift_1;
        joint_ok = (d >= 2) && (joint_position >= 0) && (joint_position < MODEL_BAND)
                && valid_ring[row_2][(joint_position >= 0 && joint_position < MODEL_BAND) ? joint_position : 0];
        tpl_ok = (d >= 1) && (tpl_position >= 0)
              && valid_ring[row_1][(tpl_position >= 0) ? tpl_position : 0];
        cpl_ok = (d >= 1) && (cpl_position < MODEL_BAND)
              && valid_ring[row_1][(cpl_position < MODEL_BAND) ? cpl_position : 0];
        if (!joint_ok)
          joint_position = 0;
        if (!tpl_ok)
          tpl_position = 0;
        if (!cpl_ok)
          cpl_position = 0;

        for (int s = 0; s < MODEL_STATES; s++) begin
          int b1;
          b1 = s / 4;

          if (d == 0) begin
            winner.valid = 1'b0;
            winner.metric = '0;
            winner.code = MODEL_CODE_ORIGIN;
          end else begin
            candidate[0].valid = joint_ok;
            candidate[0].metric = metric_ring[row_2][joint_position][s] + score_table[0][s];
            candidate[0].code = 3'd0;
            for (int x = 0; x < 4; x++) begin
              candidate[1 + x].valid = joint_ok;
              candidate[1 + x].metric = metric_ring[row_2][joint_position][4 * x + b1] + score_table[1 + x][s];
              candidate[1 + x].code = 3'(1 + x);
            end
            candidate[5].valid = tpl_ok;
            candidate[5].metric = metric_ring[row_1][tpl_position][s] + score_table[5][s];
            candidate[5].code = MODEL_CODE_TPL_STAY;
            candidate[6].valid = cpl_ok;
            candidate[6].metric = metric_ring[row_1][cpl_position][s] + score_table[6][s];
            candidate[6].code = MODEL_CODE_CPL_STAY;
            for (int c = 0; c < MODEL_CODES; c++) begin
              candidate[c].position = 6'(p);
              candidate[c].state = 4'(s);
            end

            // Fixed seven-way tree
            winner = djd_pick(djd_pick(djd_pick(candidate[0], candidate[1]),
                                       djd_pick(candidate[2], candidate[3])),
                              djd_pick(djd_pick(candidate[4], candidate[5]),
                                       candidate[6]));
          end

          // Emission sum inside the lattice, origin seeded
          states[p][s].position = 6'(p);
          states[p][s].state = 4'(s);
          if (in_lattice && (d == 0 || winner.valid)) begin
            states[p][s].valid = 1'b1;
            states[p][s].metric = ((d == 0) ? 16'd0 : winner.metric)
                                + djd_emission_sum(tpl[i], cpl[j], s);
            states[p][s].code = winner.code;
          end else begin
            states[p][s].valid = 1'b0;
            states[p][s].metric = '0;
            states[p][s].code = '0;
          end
          metric_ring[row][p][s] = states[p][s].metric;
          codes[d][p][s] = states[p][s].code;
        end

        valid_ring[row][p] = states[p][0].valid;
        diagonal_valid[p] = states[p][0].valid;
      end
      cell_valid[d] = diagonal_valid;

      // ----------------------------------------------------------------------
      // Band best at window ends and on the final diagonal
      // ----------------------------------------------------------------------

      if (d == last || (d >= MODEL_SEGMENT - 1 + MODEL_CONVERGENCE &&
                        (d - MODEL_CONVERGENCE) % MODEL_SEGMENT == MODEL_SEGMENT - 1)) begin
        for (int t = 0; t < MODEL_TILES; t++) begin
          for (int c = 0; c < MODEL_CELLS; c++)
            tile_states[c] = states[MODEL_CELLS * t + c];
          tile_best[t] = djd_tile_best(tile_states);
        end
        trace_best[(d == last) ? traces - 1 : (d - MODEL_CONVERGENCE) / MODEL_SEGMENT] = djd_band_best(tile_best);
      end

      // ----------------------------------------------------------------------
      // Steering of diagonal d+2
      // ----------------------------------------------------------------------

      if (d + 2 <= last) begin
        int lo_next;
        int top_i;
        int bottom_j;

        lo_next = lo[d + 1] + int'(shift[d + 1]);
        lo[d + 2] = lo_next;
        top_i = lo_next + MODEL_BAND - 1;
        bottom_j = (d + 2) - lo_next;

        cell_states = states[0];
        end_best[0] = djd_cell_best(cell_states);
        cell_states = states[MODEL_BAND - 1];
        end_best[1] = djd_cell_best(cell_states);

        if (top_i >= template_frames - 1)
          shift[d + 2] = 1'b0;
        else if (bottom_j >= complement_frames - 1)
          shift[d + 2] = 1'b1;
        else if (!end_best[0].valid && !end_best[1].valid)
          shift[d + 2] = (2 * lo_next + MODEL_BAND - 3 < d);
        else
          shift[d + 2] = djd_right_wins(end_best[0], end_best[1]);
      end
    end

    foreach (lo[d])
      read.lo.push_back(lo[d]);
    foreach (trace_best[w]) begin
      read.trace_best.push_back(trace_best[w]);
      read.trace_start.push_back((w == traces - 1) ? last
                                 : MODEL_SEGMENT * w + MODEL_SEGMENT - 1 + MODEL_CONVERGENCE);
    end

    // ------------------------------------------------------------------------
    // End cell in band
    // ------------------------------------------------------------------------

    end_position = template_frames - 1 - lo[last];
    read.end_in_band = (end_position >= 0) && (end_position < MODEL_BAND);
    if (!read.end_in_band)
      $error("djd_model: end cell (%0d, %0d) outside the band on diagonal %0d (lo %0d)",
             template_frames - 1, complement_frames - 1, last, lo[last]);
    else
      read.end_valid = cell_valid[last][end_position];

    read.score = trace_best[traces - 1].valid ? trace_best[traces - 1].metric : 16'd0;

    // ------------------------------------------------------------------------
    // Segment traces and the final trace, then the whole read
    // ------------------------------------------------------------------------

    for (int job = 0; job <= traces; job++) begin
      bit         ideal;
      int         first;
      int         emit_last;
      int         d;
      int         p;
      int         s;
      bit         done;
      djd_entry_t start;

      ideal = (job == traces);
      first = ideal ? 0 : job * MODEL_SEGMENT;
      start = ideal ? trace_best[traces - 1] : trace_best[job];
      d = (ideal || job == traces - 1) ? last : job * MODEL_SEGMENT + MODEL_SEGMENT - 1 + MODEL_CONVERGENCE;
      emit_last = (ideal || job == traces - 1) ? last : job * MODEL_SEGMENT + MODEL_SEGMENT - 1;
      p = int'(start.position);
      s = int'(start.state);
      backward.delete();
      done = !start.valid;

      while (!done) begin
        logic [2:0] code;
        int         next_d;
        int         next_p;
        int         next_s;
        int         shift_1;
        int         shift_2;
        bit         on_path;

        on_path = (d >= 0) && (p >= 0) && (p < MODEL_BAND);
        if (on_path)
          on_path = cell_valid[d][p];
        if (!on_path) begin
          $error("djd_model: traceback reached an invalid cell (diagonal %0d, position %0d)", d, p);
          break;
        end

        code = codes[d][p][s];
        shift_1 = (d >= 1) ? int'(shift[d - 1]) : 0;
        shift_2 = (d >= 2) ? int'(shift[d - 2]) : 0;
        next_s = s;
        case (code)
          3'd0: begin
            next_d = d - 2;
            next_p = p - 1 + shift_1 + shift_2;
          end
          3'd1, 3'd2, 3'd3, 3'd4: begin
            if (d <= emit_last)
              backward.push_back(2'(s % 4));
            next_d = d - 2;
            next_p = p - 1 + shift_1 + shift_2;
            next_s = 4 * (int'(code) - 1) + s / 4;
          end
          MODEL_CODE_TPL_STAY: begin
            next_d = d - 1;
            next_p = p - 1 + shift_1;
          end
          MODEL_CODE_CPL_STAY: begin
            next_d = d - 1;
            next_p = p + shift_1;
          end
          default: begin
            if (d <= emit_last) begin
              backward.push_back(2'(s % 4));
              backward.push_back(2'(s / 4));
            end
            next_d = -1;
            next_p = p;
          end
        endcase

        done = (code == MODEL_CODE_ORIGIN) || (next_d < first);
        d = next_d;
        p = next_p;
        s = next_s;
      end

      if (!ideal && backward.size() > MODEL_REVERSAL)
        $error("djd_model: trace %0d yields %0d bases, more than the %0d-entry reversal buffer",
               job, backward.size(), MODEL_REVERSAL);

      for (int q = backward.size() - 1; q >= 0; q--) begin
        if (ideal)
          read.ideal_bases.push_back(backward[q]);
        else
          read.bases.push_back(backward[q]);
      end
    end

    read.count = 16'(read.bases.size());
  endfunction

  // --------------------------------------------------------------------------
  // Entry points
  // --------------------------------------------------------------------------

  function automatic void djd_decode(input  logic [127:0] tpl[$],
                                     input  logic [127:0] cpl[$],
                                     input  logic [31:0]  transitions[28],
                                     output logic [1:0]   bases[$],
                                     output logic [15:0]  score,
                                     output logic [15:0]  count);
    djd_read_t read;
    djd_run(tpl, cpl, transitions, read);
    bases = read.bases;
    score = read.score;
    count = read.count;
  endfunction

  // Whole read from its end cell, without windows
  function automatic void djd_decode_ideal(input  logic [127:0] tpl[$],
                                           input  logic [127:0] cpl[$],
                                           input  logic [31:0]  transitions[28],
                                           output logic [1:0]   bases[$],
                                           output logic [15:0]  score,
                                           output logic [15:0]  count);
    djd_read_t read;
    djd_run(tpl, cpl, transitions, read);
    bases = read.ideal_bases;
    score = read.score;
    count = 16'(read.ideal_bases.size());
  endfunction

  // Band position per diagonal
  function automatic void djd_band_trace(input  logic [127:0] tpl[$],
                                         input  logic [127:0] cpl[$],
                                         input  logic [31:0]  transitions[28],
                                         output int           lo[$]);
    djd_read_t read;
    djd_run(tpl, cpl, transitions, read);
    lo = read.lo;
  endfunction

endpackage
