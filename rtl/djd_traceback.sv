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

  localparam int UNITS       = 2;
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

  always_ff @(posedge loop_clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      tile_best[tile].valid    <= best_valid[tile];
      tile_best[tile].metric   <= best_metric[16*tile+:16];
      tile_best[tile].position <= 6'(CELLS_PER_TILE * tile) + 6'(best_index[6*tile+4+:2]);
      tile_best[tile].state    <= best_index[6*tile+:4];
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

  // The tiles show diagonal n in slot n+3 and the tree adds five loop cycles,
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

  slot_tag_t  ending;
  logic       capture;
  request_t   request;
  logic       request_pending;
  logic       request_unit;
  logic [NUMBER_W-1:0] emitted_to;
  logic       dispatch;
  logic       unit_idle [UNITS];

  assign ending   = slot_history[CAPTURE_AGE-1];
  assign capture  = advance & (phase == 2'd3) & ending.run & (ending.last | ending.segment_end);
  assign dispatch = request_pending & unit_idle[request_unit];

  // For the sequencer's capture hold: the waiting request stays in the
  // register, or the unit of the next request is still tracing.
  assign request_blocked = request_pending & ~unit_idle[request_unit];
  assign next_unit_busy  = ~unit_idle[request_unit ^ request_pending];

  // A segment trace emits the SEGMENT diagonals after the last one emitted,
  // and the final trace everything up to D.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      request_unit    <= 1'b0;
      emitted_to      <= '0;
    end else begin
      if (capture) begin
        request_pending <= 1'b1;
        emitted_to      <= ending.last ? ending.index + NUMBER_W'(1) : emitted_to + NUMBER_W'(SEGMENT);
      end else if (dispatch) begin
        request_pending <= 1'b0;
      end
      if (dispatch) begin
        request_unit <= ~request_unit;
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

  typedef enum logic [2:0] {
    UNIT_IDLE   = 3'd0,
    UNIT_WAIT   = 3'd1,
    UNIT_READ   = 3'd2,
    UNIT_SELECT = 3'd3,
    UNIT_STEP   = 3'd4,
    UNIT_DONE   = 3'd5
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
  logic [2:0]         code          [UNITS];
  logic               shift_newer   [UNITS];
  logic               shift_older   [UNITS];
  logic [1:0]         stack         [UNITS][TRACE_DEPTH];
  logic [COUNT_W-1:0] stack_count   [UNITS];
  logic               sending       [UNITS];
  logic               send_final    [UNITS];
  logic [15:0]        send_score    [UNITS];

  // --------------------------------------------------------------------------
  // Code and shift selection
  // --------------------------------------------------------------------------

  // At most one unit reads in a cycle, so one code select serves both. The
  // code's place in the word is registered in the read cycle.
  logic       read_unit;
  logic       select_unit;
  logic [7:0] code_select;
  logic [2:0] code_read;

  assign read_unit   = (unit_state[1] == UNIT_READ);
  assign select_unit = (unit_state[1] == UNIT_SELECT);

  always_ff @(posedge clk) begin
    code_select <= code_slot(cell_position[read_unit], cell_state[read_unit]);
  end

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

  // --------------------------------------------------------------------------
  // Step rules
  // --------------------------------------------------------------------------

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

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      joint_step[unit]  = (code[unit] <= 3'd4);
      origin_step[unit] = (code[unit] == 3'd7);
      next_index[unit]  = cell_index[unit] - (joint_step[unit] ? NUMBER_W'(2) : NUMBER_W'(1));
      next_store[unit]  = joint_step[unit] ? store_back(cell_store[unit], 2) : store_back(cell_store[unit], 1);
      next_word[unit]   = joint_step[unit] ? word_back(cell_word[unit], 6) : word_back(cell_word[unit], 3);
      step_stops[unit]  = origin_step[unit] | below(next_index[unit], first_index[unit]);
      step_emits[unit]  = ~below(last_index[unit], cell_index[unit]);
      push_newer[unit]  = step_emits[unit] & (code[unit] != 3'd0) & (joint_step[unit] | origin_step[unit]);
      push_older[unit]  = step_emits[unit] & origin_step[unit];

      // A step that emits waits until the unit's previous bases are sent.
      step_go[unit]     = (unit_state[unit] == UNIT_STEP) & ~(push_newer[unit] & sending[unit]);

      if (code[unit] == 3'd5) begin
        next_position[unit] = cell_position[unit] - 6'd1 + 6'(shift_newer[unit]);
      end else if (code[unit] == 3'd6) begin
        next_position[unit] = cell_position[unit] + 6'(shift_newer[unit]);
      end else begin
        next_position[unit] = cell_position[unit] - 6'd1 + 6'(shift_newer[unit]) + 6'(shift_older[unit]);
      end

      if (joint_step[unit] & (code[unit] != 3'd0)) begin
        next_state[unit] = {code[unit][1:0] - 2'd1, cell_state[unit][3:2]};
      end else begin
        next_state[unit] = cell_state[unit];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------

  // Unit 0 owns the cycles of phases 0 and 1, unit 1 those of phases 2 and
  // 3. A unit reads only a bank that the writer leaves free in that cycle.
  // The writer writes word w of a diagonal in phase w + 2 and nothing in
  // phase 1, so each unit finds either bank free in one of its two cycles.
  logic [1:0] owner_phase;
  logic       owner;
  logic       want         [UNITS];
  logic [8:0] want_word    [UNITS];
  logic       want_bank    [UNITS];
  logic       issue        [UNITS];

  assign owner_phase = phase + 2'd1;
  assign owner       = owner_phase[1];

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (unit_state[unit] == UNIT_STEP) begin
        want[unit]      = step_go[unit] & ~step_stops[unit];
        want_word[unit] = next_word[unit] + 9'(code_word(next_position[unit], next_state[unit]));
      end else begin
        want[unit]      = (unit_state[unit] == UNIT_WAIT);
        want_word[unit] = cell_word[unit] + 9'(code_word(cell_position[unit], cell_state[unit]));
      end
      want_bank[unit] = want_word[unit][0];
      issue[unit]     = want[unit] & (owner == unit[0]) & ~(write_next & (write_next_bank == want_bank[unit]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      read_bank    <= 1'b0;
      read_address <= '0;
    end else begin
      read_enable  <= issue[owner];
      read_bank    <= want_bank[owner];
      read_address <= want_word[owner][8:1];
    end
  end

  // --------------------------------------------------------------------------
  // Unit sequence
  // --------------------------------------------------------------------------

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      unit_idle[unit] = (unit_state[unit] == UNIT_IDLE);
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
        code[unit]          <= '0;
        shift_newer[unit]   <= 1'b0;
        shift_older[unit]   <= 1'b0;
      end
    end else begin
      for (int unit = 0; unit < UNITS; unit++) begin
        case (unit_state[unit])
          UNIT_IDLE: begin
            if (dispatch && request_unit == unit[0]) begin
              cell_index[unit]    <= request.diagonal;
              cell_store[unit]    <= request.store;
              cell_word[unit]     <= 9'(request.store) + 9'({request.store, 1'b0});
              cell_position[unit] <= request.start.position;
              cell_state[unit]    <= request.start.state;
              first_index[unit]   <= request.first;
              last_index[unit]    <= request.last;
              final_trace[unit]   <= request.final_trace;
              trace_score[unit]   <= request.start.metric;
              unit_state[unit]    <= request.start.valid ? UNIT_WAIT : UNIT_DONE;
            end
          end
          UNIT_WAIT: begin
            if (issue[unit]) begin
              unit_state[unit] <= UNIT_READ;
            end
          end
          UNIT_READ: begin
            unit_state[unit] <= UNIT_SELECT;
          end
          UNIT_SELECT: begin
            code[unit]        <= (cell_position[unit] < 6'(BAND)) ? code_read : 3'd0;
            shift_newer[unit] <= history_shift(store_back(cell_store[unit], 1));
            shift_older[unit] <= history_shift(store_back(cell_store[unit], 2));
            unit_state[unit]  <= UNIT_STEP;
          end
          UNIT_STEP: begin
            if (step_go[unit]) begin
              cell_index[unit]    <= next_index[unit];
              cell_store[unit]    <= next_store[unit];
              cell_word[unit]     <= next_word[unit];
              cell_position[unit] <= next_position[unit];
              cell_state[unit]    <= next_state[unit];
              if (step_stops[unit]) begin
                unit_state[unit] <= UNIT_DONE;
              end else if (issue[unit]) begin
                unit_state[unit] <= UNIT_READ;
              end else begin
                unit_state[unit] <= UNIT_WAIT;
              end
            end
          end
          default: begin
            if (!sending[unit]) begin
              unit_state[unit] <= UNIT_IDLE;
            end
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reversal buffers and output order
  // --------------------------------------------------------------------------

  // Bases are pushed newest first while tracing backward and popped in
  // forward order. The origin pushes its newer base ahead of the older one.
  // Units send in the order of their requests, which alternate.
  logic output_unit;
  logic output_free;
  logic pop_base;
  logic pop_end;
  logic pop_skip;

  assign output_free = (~base_valid | base_ready) & (~end_valid | end_ready);
  assign pop_base    = output_free & sending[output_unit] & (stack_count[output_unit] != '0);
  assign pop_end     = output_free & sending[output_unit] & (stack_count[output_unit] == '0) & send_final[output_unit];
  assign pop_skip    = sending[output_unit] & (stack_count[output_unit] == '0) & ~send_final[output_unit];

  logic popped [UNITS];
  logic closed [UNITS];

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      popped[unit] = pop_base & (output_unit == unit[0]);
      closed[unit] = (pop_end | pop_skip) & (output_unit == unit[0]);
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
      output_unit <= 1'b0;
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
          if (stack_count[output_unit] == COUNT_W'(entry + 1)) begin
            base <= stack[output_unit][entry];
          end
        end
      end
      if (pop_end) begin
        score <= send_score[output_unit];
      end
      if (pop_end || pop_skip) begin
        output_unit <= ~output_unit;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Store hold
  // --------------------------------------------------------------------------

  // The run slot of diagonal m is held while a trace in progress or waiting
  // still needs diagonal m - 170, which that slot's shift would overwrite.
  logic unit_needs [UNITS];

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      unit_needs[unit] = (unit_state[unit] != UNIT_IDLE) & (unit_state[unit] != UNIT_DONE)
                       & ~below(next_diagonal - NUMBER_W'(STORE_DEPTH), first_index[unit]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_hold <= 1'b0;
    end else begin
      store_hold <= unit_needs[0] | unit_needs[1]
                  | (request_pending & ~below(next_diagonal - NUMBER_W'(STORE_DEPTH), request.first));
    end
  end

endmodule
