// ============================================================================
// djd_traceback.sv      Band best, segment traces and base reversal
// ============================================================================

module djd_traceback
  import djd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    advance,
  input  logic                    slot_run,
  input  logic                    slot_last,
  input  logic                    slot_segment_end,
  input  logic [NUMBER_W-1:0]     slot_index,
  input  logic [STORE_INDEX_W-1:0] slot_store,
  input  logic [NUMBER_W-1:0]     next_diagonal,

  input  logic [16*TILES-1:0]     best_metric,
  input  logic [6*TILES-1:0]      best_index,
  input  logic [TILES-1:0]        best_valid,

  input  logic                    write_next,
  input  logic                    write_next_bank,
  output logic                    read_enable,
  output logic                    read_bank,
  output logic [7:0]              read_address,
  input  logic [STORE_WORD_W-1:0] read_data,

  input  logic [STORE_DEPTH-1:0]  shift_history,
  output logic                    store_hold,
  output logic                    request_blocked,
  output logic                    next_unit_busy,

  output logic                    base_valid,
  input  logic                    base_ready,
  output logic [1:0]              base,
  output logic                    end_valid,
  input  logic                    end_ready,
  output logic [15:0]             score
);

  localparam int UNITS       = 3;
  localparam int COUNT_W     = $clog2(TRACE_DEPTH + 1);
  localparam int CAPTURE_AGE = 4;
  localparam int GROUPS      = TB_MACROS / 3;
  localparam int WORD_CODES  = STORE_WORD_W / GROUPS / CODE_W;
  localparam int STORE_WORDS = 3 * STORE_DEPTH;

  // --------------------------------------------------------------------------
  // Modular comparison
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        valid;
    logic [15:0] metric;
    logic [5:0]  position;
    logic [3:0]  state;
  } candidate_t;

  function automatic candidate_t pick(candidate_t left, candidate_t right);
    logic [15:0] difference;
    difference = right.metric - left.metric;
    if (right.valid && (!left.valid || (!difference[15] && difference != 16'd0))) begin
      return right;
    end
    return left;
  endfunction

  // Diagonal numbers wrap at 512, and every span compared is under 256.
  function automatic logic below(logic [NUMBER_W-1:0] diagonal, logic [NUMBER_W-1:0] limit);
    logic [NUMBER_W-1:0] difference;
    difference = diagonal - limit;
    return difference[NUMBER_W-1];
  endfunction

  // Store index arithmetic modulo the store depth
  function automatic logic [STORE_INDEX_W-1:0] store_back(logic [STORE_INDEX_W-1:0] store, int count);
    if (store >= STORE_INDEX_W'(count)) begin
      return store - STORE_INDEX_W'(count);
    end
    return store + STORE_INDEX_W'(STORE_DEPTH - count);
  endfunction

  function automatic logic [8:0] word_back(logic [8:0] word, int count);
    if (word >= 9'(count)) begin
      return word - 9'(count);
    end
    return word + 9'(STORE_WORDS - count);
  endfunction

  // An index past the last entry, which no trace reaches, reads 0, so that
  // simulation and every netlist give one value there.
  function automatic logic history_shift(logic [STORE_INDEX_W-1:0] store);
    logic shift;
    shift = 1'b0;
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      if (store == STORE_INDEX_W'(entry)) begin
        shift = shift_history[entry];
      end
    end
    return shift;
  endfunction

  // --------------------------------------------------------------------------
  // Store word layout
  // --------------------------------------------------------------------------

  // Band position p lies in tile p div 3 as local cell p mod 3. The tile's
  // group holds tiles 2g, 2g+1, 10-2g and 11-2g in that order, so the cell
  // is group cell 3q + c for the tile's place q in the list.
  function automatic logic [5:0] group_cell(logic [5:0] position);
    int tile;
    int group;
    int place;
    tile = int'(position) / CELLS_PER_TILE;
    if (tile < TILES / 2) begin
      group = tile / 2;
      place = tile % 2;
    end else begin
      group = (TILES - 1 - tile) / 2;
      place = 2 + (tile % 2);
    end
    return {2'(group), 4'(3 * place + int'(position) % CELLS_PER_TILE)};
  endfunction

  // The code of group cell x, state s is entry 48 s[3:2] + 4x + s[1:0] of
  // the group's 192 codes of the diagonal, and each word holds 64 of them.
  function automatic logic [1:0] code_word(logic [5:0] position, logic [3:0] state);
    logic [5:0] member;
    member = group_cell(position);
    case (state[3:2])
      2'd0:    return 2'd0;
      2'd1:    return (member[3:0] < 4'd4) ? 2'd0 : 2'd1;
      2'd2:    return (member[3:0] < 4'd8) ? 2'd1 : 2'd2;
      default: return 2'd2;
    endcase
  endfunction

  function automatic logic [7:0] code_slot(logic [5:0] position, logic [3:0] state);
    logic [5:0] member;
    logic [7:0] entry;
    member = group_cell(position);
    entry = 8'd48 * 8'(state[3:2]) + 8'({member[3:0], 2'b00}) + 8'(state[1:0]);
    return {member[5:4], entry[5:0]};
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
  // Band best tree
  // --------------------------------------------------------------------------

  candidate_t tile_best  [TILES];
  candidate_t level_a    [TILES / 2];
  candidate_t level_b    [3];
  candidate_t level_c    [2];
  candidate_t band_best;

  // The tiles load their best once a slot, so the first pairs are taken
  // straight from their ports.
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      tile_best[tile].valid    = best_valid[tile];
      tile_best[tile].metric   = best_metric[16*tile+:16];
      tile_best[tile].position = 6'(CELLS_PER_TILE * tile) + 6'(best_index[6*tile+4+:2]);
      tile_best[tile].state    = best_index[6*tile+:4];
    end
  end

  always_ff @(posedge loop_clk) begin
    for (int pair = 0; pair < TILES / 2; pair++) begin
      level_a[pair] <= pick(tile_best[2*pair], tile_best[2*pair+1]);
    end
    level_b[0] <= pick(level_a[0], level_a[1]);
    level_b[1] <= pick(level_a[2], level_a[3]);
    level_b[2] <= pick(level_a[4], level_a[5]);
    level_c[0] <= pick(level_b[0], level_b[1]);
    level_c[1] <= level_b[2];
    band_best  <= pick(level_c[0], level_c[1]);
  end

  // --------------------------------------------------------------------------
  // Slot tag history
  // --------------------------------------------------------------------------

  // The tiles show diagonal n in slot n+3 and the tree adds four loop cycles,
  // so the band best of n is complete in phase 3 of slot n+4.
  typedef struct packed {
    logic                     run;
    logic                     last;
    logic                     segment_end;
    logic [NUMBER_W-1:0]      index;
    logic [STORE_INDEX_W-1:0] store;
  } slot_tag_t;

  slot_tag_t slot_history [CAPTURE_AGE];

  always_ff @(posedge loop_clk) begin
    if (!rst_n) begin
      for (int age = 0; age < CAPTURE_AGE; age++) begin
        slot_history[age] <= '0;
      end
    end else if (phase == 2'd3) begin
      slot_history[0].run         <= slot_run;
      slot_history[0].last        <= slot_last;
      slot_history[0].segment_end <= slot_segment_end;
      slot_history[0].index       <= slot_index;
      slot_history[0].store       <= slot_store;
      for (int age = 1; age < CAPTURE_AGE; age++) begin
        slot_history[age] <= slot_history[age-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Trace requests
  // --------------------------------------------------------------------------

  typedef struct packed {
    candidate_t               start;
    logic [NUMBER_W-1:0]      diagonal;
    logic [STORE_INDEX_W-1:0] store;
    logic [NUMBER_W-1:0]      first;
    logic [NUMBER_W-1:0]      last;
    logic                     final_trace;
  } request_t;

  function automatic logic [1:0] unit_after(logic [1:0] unit);
    return (unit == 2'(UNITS - 1)) ? 2'd0 : unit + 2'd1;
  endfunction

  // A unit number past the last unit, which the counters never hold, is
  // taken as unit 0, so that every netlist selects a defined unit there.
  function automatic logic [1:0] unit_index(logic [1:0] unit);
    return (unit >= 2'(UNITS)) ? 2'd0 : unit;
  endfunction

  slot_tag_t  ending;
  logic       capture;
  request_t   request;
  logic       request_pending;
  logic [1:0] request_unit;
  logic [NUMBER_W-1:0] emitted_to;
  logic       dispatch;
  logic       unit_idle [UNITS];
  logic       unit_taken [UNITS];

  assign ending   = slot_history[CAPTURE_AGE-1];
  assign capture  = advance & (phase == 2'd3) & ending.run & (ending.last | ending.segment_end);
  assign dispatch = request_pending & unit_idle[unit_index(request_unit)];

  logic [1:0] request_offset;

  assign request_offset = code_word(request.start.position, request.start.state);

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      unit_taken[unit] = dispatch & (unit_index(request_unit) == 2'(unit));
    end
  end

  // For the sequencer's capture hold: the waiting request stays in the
  // register, or the unit of the next request is still tracing.
  assign request_blocked = request_pending & ~unit_idle[unit_index(request_unit)];
  assign next_unit_busy  = ~unit_idle[unit_index(request_pending ? unit_after(request_unit) : request_unit)];

  // A segment trace emits the SEGMENT diagonals after the last one emitted,
  // and the final trace everything up to D.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      request_unit    <= '0;
      emitted_to      <= '0;
    end else begin
      if (capture) begin
        request_pending <= 1'b1;
        emitted_to      <= ending.last ? ending.index + NUMBER_W'(1) : emitted_to + NUMBER_W'(SEGMENT);
      end else if (dispatch) begin
        request_pending <= 1'b0;
      end
      if (dispatch) begin
        request_unit <= unit_after(request_unit);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      request.start       <= band_best;
      request.diagonal    <= ending.index;
      request.store       <= ending.store;
      request.first       <= emitted_to;
      request.last        <= ending.last ? ending.index : emitted_to + NUMBER_W'(SEGMENT - 1);
      request.final_trace <= ending.last;
    end
  end

  // --------------------------------------------------------------------------
  // Trace units
  // --------------------------------------------------------------------------

  // A step reads in one cycle and decides in the next from the read data.
  // HOLD keeps a decided code while the step waits to emit.
  typedef enum logic [2:0] {
    UNIT_IDLE = 3'd0,
    UNIT_WAIT = 3'd1,
    UNIT_READ = 3'd2,
    UNIT_STEP = 3'd3,
    UNIT_HOLD = 3'd4,
    UNIT_DONE = 3'd5
  } unit_state_t;

  unit_state_t              unit_state    [UNITS];
  logic [NUMBER_W-1:0]      cell_index    [UNITS];
  logic [STORE_INDEX_W-1:0] cell_store    [UNITS];
  logic [8:0]               cell_word     [UNITS];
  logic [5:0]               cell_position [UNITS];
  logic [3:0]               cell_state    [UNITS];
  logic [NUMBER_W-1:0]      first_index   [UNITS];
  logic [NUMBER_W-1:0]      last_index    [UNITS];
  logic               final_trace   [UNITS];
  logic [15:0]        trace_score   [UNITS];
  logic [2:0]         held_code     [UNITS];
  logic               outside       [UNITS];
  logic               shift_newer   [UNITS];
  logic               shift_older   [UNITS];
  logic [1:0]         stack         [UNITS][TRACE_DEPTH];
  logic [COUNT_W-1:0] stack_count   [UNITS];
  logic               sending       [UNITS];
  logic               send_final    [UNITS];
  logic [15:0]        send_score    [UNITS];

  // --------------------------------------------------------------------------
  // Code selection
  // --------------------------------------------------------------------------

  // One read a cycle, so one code select serves every unit. The code's place
  // in the word is registered with the read, and the code itself in the
  // cycle after it.
  logic [7:0] code_select;
  logic [2:0] code_read;
  logic [2:0] code_taken;

  always_comb begin
    code_read = '0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int entry = 0; entry < WORD_CODES; entry++) begin
        if (code_select == {2'(group), 6'(entry)}) begin
          code_read = read_data[CODE_W*(WORD_CODES*group+entry)+:CODE_W];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    code_taken <= code_read;
  end

  // Next-cell figures of the one unit in its read cycle, for every code:
  // the shifts, the word offsets and the stop and emit tests. The unit
  // registers them, so that its step only selects among them by the code.
  logic [1:0] read_unit;
  logic       read_newer;
  logic       read_older;
  logic [5:0] read_joint;
  logic [1:0] read_offset [8];
  logic       read_joint_stops;
  logic       read_single_stops;
  logic       read_emits;

  always_comb begin
    read_unit = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (unit_state[unit] == UNIT_READ) begin
        read_unit = 2'(unit);
      end
    end
    read_newer = history_shift(store_back(cell_store[read_unit], 1));
    read_older = history_shift(store_back(cell_store[read_unit], 2));
    read_joint = cell_position[read_unit] - 6'd1 + 6'(read_newer) + 6'(read_older);

    read_offset[0] = code_word(read_joint, cell_state[read_unit]);
    for (int joint = 1; joint <= 4; joint++) begin
      read_offset[joint] = code_word(read_joint, {2'(joint - 1), cell_state[read_unit][3:2]});
    end
    read_offset[5] = code_word(cell_position[read_unit] - 6'd1 + 6'(read_newer), cell_state[read_unit]);
    read_offset[6] = code_word(cell_position[read_unit] + 6'(read_newer), cell_state[read_unit]);
    read_offset[7] = read_offset[6];

    read_joint_stops  = below(cell_index[read_unit] - NUMBER_W'(2), first_index[read_unit]);
    read_single_stops = below(cell_index[read_unit] - NUMBER_W'(1), first_index[read_unit]);
    read_emits        = ~below(last_index[read_unit], cell_index[read_unit]);
  end

  // --------------------------------------------------------------------------
  // Step rules
  // --------------------------------------------------------------------------

  logic [2:0] code          [UNITS];
  logic       deciding      [UNITS];
  logic       joint_step    [UNITS];
  logic       origin_step   [UNITS];
  logic       step_stops    [UNITS];
  logic       step_emits    [UNITS];
  logic       push_newer    [UNITS];
  logic       push_older    [UNITS];
  logic       step_go       [UNITS];
  logic [NUMBER_W-1:0]      next_index    [UNITS];
  logic [STORE_INDEX_W-1:0] next_store    [UNITS];
  logic [8:0]               next_word     [UNITS];
  logic [5:0] next_position [UNITS];
  logic [3:0] next_state    [UNITS];
  logic [1:0] step_offset   [UNITS][8];
  logic [1:0] wait_offset   [UNITS];
  logic [5:0] joint_position  [UNITS];
  logic [5:0] tpl_position    [UNITS];
  logic [5:0] cpl_position    [UNITS];
  logic       joint_stops     [UNITS];
  logic       single_stops    [UNITS];
  logic       emits           [UNITS];

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      deciding[unit]       = (unit_state[unit] == UNIT_STEP) | (unit_state[unit] == UNIT_HOLD);
      code[unit]           = (unit_state[unit] == UNIT_HOLD) ? held_code[unit]
                           : (outside[unit] ? 3'd0 : code_taken);

      joint_position[unit] = cell_position[unit] - 6'd1 + 6'(shift_newer[unit]) + 6'(shift_older[unit]);
      tpl_position[unit]   = cell_position[unit] - 6'd1 + 6'(shift_newer[unit]);
      cpl_position[unit]   = cell_position[unit] + 6'(shift_newer[unit]);

      joint_step[unit]  = (code[unit] <= 3'd4);
      origin_step[unit] = (code[unit] == 3'd7);
      next_index[unit]  = cell_index[unit] - (joint_step[unit] ? NUMBER_W'(2) : NUMBER_W'(1));
      next_store[unit]  = joint_step[unit] ? store_back(cell_store[unit], 2) : store_back(cell_store[unit], 1);
      next_word[unit]   = joint_step[unit] ? word_back(cell_word[unit], 6) : word_back(cell_word[unit], 3);
      step_stops[unit]  = origin_step[unit] | (joint_step[unit] ? joint_stops[unit] : single_stops[unit]);
      step_emits[unit]  = emits[unit];
      push_newer[unit]  = step_emits[unit] & (code[unit] != 3'd0) & (joint_step[unit] | origin_step[unit]);
      push_older[unit]  = step_emits[unit] & origin_step[unit];

      // A step that emits waits until the unit's previous bases are sent.
      step_go[unit]     = deciding[unit] & ~(push_newer[unit] & sending[unit]);

      if (code[unit] == 3'd5) begin
        next_position[unit] = tpl_position[unit];
      end else if (code[unit] == 3'd6) begin
        next_position[unit] = cpl_position[unit];
      end else begin
        next_position[unit] = joint_position[unit];
      end

      if (joint_step[unit] & (code[unit] != 3'd0)) begin
        next_state[unit] = {code[unit][1:0] - 2'd1, cell_state[unit][3:2]};
      end else begin
        next_state[unit] = cell_state[unit];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read arbitration
  // --------------------------------------------------------------------------

  // One read a cycle goes to the oldest trace that wants one, whose bank the
  // writer leaves free in that cycle, and that has not read in the slot.
  // Each unit so reads at most once a slot, which keeps the two older traces
  // at a step a slot and the youngest at one in two slots whatever banks
  // they need. The read leaves in the cycle of the decision, so that a unit
  // can read every other cycle, and the code is registered before it is used.
  logic       want          [UNITS];
  logic [8:0] want_word     [UNITS];
  logic       want_bank     [UNITS];
  logic [5:0] want_position [UNITS];
  logic [3:0] want_state    [UNITS];
  logic       eligible      [UNITS];
  logic       issue         [UNITS];
  logic       slot_read     [UNITS];
  logic       older         [UNITS][UNITS];
  logic       write_now;
  logic       write_now_bank;
  logic [1:0] issue_unit;
  logic       issue_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_now      <= 1'b0;
      write_now_bank <= 1'b0;
    end else begin
      write_now      <= write_next;
      write_now_bank <= write_next_bank;
    end
  end

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (deciding[unit]) begin
        want[unit]          = step_go[unit] & ~step_stops[unit];
        want_word[unit]     = next_word[unit] + 9'(step_offset[unit][code[unit]]);
        want_position[unit] = next_position[unit];
        want_state[unit]    = next_state[unit];
      end else begin
        want[unit]          = (unit_state[unit] == UNIT_WAIT);
        want_word[unit]     = cell_word[unit] + 9'(wait_offset[unit]);
        want_position[unit] = cell_position[unit];
        want_state[unit]    = cell_state[unit];
      end
      want_bank[unit] = want_word[unit][0];
      eligible[unit]  = want[unit] & ~slot_read[unit] & ~(write_now & (write_now_bank == want_bank[unit]));
    end

    for (int unit = 0; unit < UNITS; unit++) begin
      issue[unit] = eligible[unit];
      for (int other = 0; other < UNITS; other++) begin
        if (other != unit && eligible[other] && older[other][unit]) begin
          issue[unit] = 1'b0;
        end
      end
    end

    issue_any  = 1'b0;
    issue_unit = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (issue[unit]) begin
        issue_any  = 1'b1;
        issue_unit = 2'(unit);
      end
    end
  end

  assign read_enable  = issue_any;
  assign read_bank    = want_bank[issue_unit];
  assign read_address = want_word[issue_unit][8:1];

  always_ff @(posedge clk) begin
    code_select <= code_slot(want_position[issue_unit], want_state[issue_unit]);
  end

  // A unit that takes a request becomes younger than every other.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        slot_read[unit] <= 1'b0;
        for (int other = 0; other < UNITS; other++) begin
          older[unit][other] <= (unit < other);
        end
      end
    end else begin
      for (int unit = 0; unit < UNITS; unit++) begin
        slot_read[unit] <= (issue[unit] | slot_read[unit]) & (phase != 2'd3);
        if (unit_taken[unit]) begin
          for (int other = 0; other < UNITS; other++) begin
            if (other != unit) begin
              older[unit][other] <= 1'b0;
              older[other][unit] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Unit sequence
  // --------------------------------------------------------------------------

  // A unit takes its next request in the cycle after its last step, while
  // its bases pass to the output.
  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      unit_idle[unit] = (unit_state[unit] == UNIT_IDLE)
                      | ((unit_state[unit] == UNIT_DONE) & ~sending[unit]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        unit_state[unit]    <= UNIT_IDLE;
        cell_index[unit]    <= '0;
        cell_store[unit]    <= '0;
        cell_word[unit]     <= '0;
        cell_position[unit] <= '0;
        cell_state[unit]    <= '0;
        first_index[unit]   <= '0;
        last_index[unit]    <= '0;
        final_trace[unit]   <= 1'b0;
        trace_score[unit]   <= '0;
        held_code[unit]     <= '0;
        outside[unit]       <= 1'b0;
        wait_offset[unit]   <= '0;
        joint_stops[unit]   <= 1'b0;
        single_stops[unit]  <= 1'b0;
        emits[unit]         <= 1'b0;
        for (int code_value = 0; code_value < 8; code_value++) begin
          step_offset[unit][code_value] <= '0;
        end
        shift_newer[unit]   <= 1'b0;
        shift_older[unit]   <= 1'b0;
      end
    end else begin
      for (int unit = 0; unit < UNITS; unit++) begin
        if (unit_taken[unit]) begin
          cell_index[unit]    <= request.diagonal;
          cell_store[unit]    <= request.store;
          cell_word[unit]     <= 9'(request.store) + 9'({request.store, 1'b0});
          cell_position[unit] <= request.start.position;
          cell_state[unit]    <= request.start.state;
          first_index[unit]   <= request.first;
          last_index[unit]    <= request.last;
          final_trace[unit]   <= request.final_trace;
          trace_score[unit]   <= request.start.metric;
          wait_offset[unit]   <= request_offset;
          unit_state[unit]    <= request.start.valid ? UNIT_WAIT : UNIT_DONE;
        end else begin
          case (unit_state[unit])
            UNIT_WAIT: begin
              if (issue[unit]) begin
                unit_state[unit] <= UNIT_READ;
              end
            end
            UNIT_READ: begin
              outside[unit]     <= (cell_position[unit] >= 6'(BAND));
              shift_newer[unit]  <= read_newer;
              shift_older[unit]  <= read_older;
              step_offset[unit]  <= read_offset;
              joint_stops[unit]  <= read_joint_stops;
              single_stops[unit] <= read_single_stops;
              emits[unit]        <= read_emits;
              unit_state[unit]  <= UNIT_STEP;
            end
            UNIT_STEP, UNIT_HOLD: begin
              held_code[unit] <= code[unit];
              if (step_go[unit]) begin
                cell_index[unit]    <= next_index[unit];
                cell_store[unit]    <= next_store[unit];
                cell_word[unit]     <= next_word[unit];
                cell_position[unit] <= next_position[unit];
                cell_state[unit]    <= next_state[unit];
                wait_offset[unit]   <= step_offset[unit][code[unit]];
                if (step_stops[unit]) begin
                  unit_state[unit] <= UNIT_DONE;
                end else if (issue[unit]) begin
                  unit_state[unit] <= UNIT_READ;
                end else begin
                  unit_state[unit] <= UNIT_WAIT;
                end
              end else begin
                unit_state[unit] <= UNIT_HOLD;
              end
            end
            UNIT_DONE: begin
              if (!sending[unit]) begin
                unit_state[unit] <= UNIT_IDLE;
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reversal buffers and output order
  // --------------------------------------------------------------------------

  // Bases are pushed newest first while tracing backward and popped in
  // forward order. The origin pushes its newer base ahead of the older one.
  // Units send in the order of their requests, which go round the units.
  logic [1:0] output_unit;
  logic output_free;
  logic pop_base;
  logic pop_end;
  logic pop_skip;

  assign output_free = (~base_valid | base_ready) & (~end_valid | end_ready);
  logic [1:0] output_index;

  assign output_index = unit_index(output_unit);
  assign pop_base     = output_free & sending[output_index] & (stack_count[output_index] != '0);
  assign pop_end      = output_free & sending[output_index] & (stack_count[output_index] == '0) & send_final[output_index];
  assign pop_skip     = sending[output_index] & (stack_count[output_index] == '0) & ~send_final[output_index];

  logic popped [UNITS];
  logic closed [UNITS];

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      popped[unit] = pop_base & (output_index == 2'(unit));
      closed[unit] = (pop_end | pop_skip) & (output_index == 2'(unit));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        stack_count[unit] <= '0;
        sending[unit]     <= 1'b0;
        send_final[unit]  <= 1'b0;
        send_score[unit]  <= '0;
      end
    end else begin
      for (int unit = 0; unit < UNITS; unit++) begin
        if (popped[unit]) begin
          stack_count[unit] <= stack_count[unit] - COUNT_W'(1);
        end else if (step_go[unit]) begin
          stack_count[unit] <= stack_count[unit] + COUNT_W'(push_newer[unit]) + COUNT_W'(push_older[unit]);
        end

        if (unit_state[unit] == UNIT_DONE && !sending[unit]) begin
          sending[unit]    <= 1'b1;
          send_final[unit] <= final_trace[unit];
          send_score[unit] <= trace_score[unit];
        end else if (closed[unit]) begin
          sending[unit] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (step_go[unit]) begin
        if (push_newer[unit]) begin
          stack[unit][stack_count[unit]] <= cell_state[unit][1:0];
        end
        if (push_older[unit]) begin
          stack[unit][stack_count[unit] + COUNT_W'(1)] <= cell_state[unit][3:2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_unit <= '0;
      base_valid  <= 1'b0;
      base        <= '0;
      end_valid   <= 1'b0;
      score       <= '0;
    end else begin
      if (output_free) begin
        base_valid <= pop_base;
        end_valid  <= pop_end;
      end
      if (pop_base) begin
        for (int entry = 0; entry < TRACE_DEPTH; entry++) begin
          if (stack_count[output_index] == COUNT_W'(entry + 1)) begin
            base <= stack[output_index][entry];
          end
        end
      end
      if (pop_end) begin
        score <= send_score[output_index];
      end
      if (pop_end || pop_skip) begin
        output_unit <= unit_after(output_unit);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Store hold
  // --------------------------------------------------------------------------

  // The run slot of diagonal m is held while a trace in progress or waiting
  // still needs diagonal m - 170, which that slot's shift would overwrite.
  logic unit_needs [UNITS];
  logic any_needs;

  always_comb begin
    any_needs = request_pending & ~below(next_diagonal - NUMBER_W'(STORE_DEPTH), request.first);
    for (int unit = 0; unit < UNITS; unit++) begin
      unit_needs[unit] = (unit_state[unit] != UNIT_IDLE) & (unit_state[unit] != UNIT_DONE)
                       & ~below(next_diagonal - NUMBER_W'(STORE_DEPTH), first_index[unit]);
      any_needs = any_needs | unit_needs[unit];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_hold <= 1'b0;
    end else begin
      store_hold <= any_needs;
    end
  end

endmodule
