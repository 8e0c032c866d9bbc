// ============================================================================
// djd_tb_pkg.sv         Testbench read, frame and table generators
// ============================================================================

package djd_tb_pkg;

  typedef logic [127:0] frame_t;
  typedef logic [31:0]  table_t [28];
  typedef logic [1:0]   base_t;

  // --------------------------------------------------------------------------
  // Expected result of one read
  // --------------------------------------------------------------------------

  class expected_read;
    int          id;
    int          template_length;
    int          complement_length;
    base_t       bases[$];
    logic [15:0] score;
    logic [15:0] count;
    logic        end_valid;
    int          lo[$];
    base_t       ideal_bases[$];
    djd_model_pkg::djd_entry_t trace_best[$];
    int          trace_start[$];
  endclass

  // --------------------------------------------------------------------------
  // Model calls
  // --------------------------------------------------------------------------

  // Class methods are compiled once, not copied into every caller
  class reference_model;

    // djd_decode gives the same bases, score and count; the full record adds
    // whether the end cell is valid, without which the score is not defined,
    // and the trace of the whole read.
    static function void decode(frame_t template_frames[$], frame_t complement_frames[$],
                                table_t words, expected_read expected);
      djd_model_pkg::djd_read_t read;
      djd_model_pkg::djd_run(template_frames, complement_frames, words, read);
      expected.bases = read.bases;
      expected.score = read.score;
      expected.count = read.count;
      expected.end_valid = read.end_valid;
      expected.lo = read.lo;
      expected.ideal_bases = read.ideal_bases;
      expected.trace_best = read.trace_best;
      expected.trace_start = read.trace_start;
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------

  function automatic logic [7:0] random_byte(int low, int high);
    int value;
    value = low + int'($urandom_range(high - low));
    return value[7:0];
  endfunction

  function automatic frame_t uniform_frame(logic [7:0] value);
    frame_t frame;
    for (int s = 0; s < 16; s++) frame[8*s +: 8] = value;
    return frame;
  endfunction

  function automatic frame_t random_frame(int low, int high);
    frame_t frame;
    for (int s = 0; s < 16; s++) frame[8*s +: 8] = random_byte(low, high);
    return frame;
  endfunction

  // One state scores high, the others low
  function automatic frame_t peak_frame(int state, int peak, int floor, int noise);
    frame_t frame;
    int value;
    for (int s = 0; s < 16; s++) begin
      value = (s == state) ? peak : floor;
      if (noise > 0) value += int'($urandom_range(2 * noise)) - noise;
      if (value > 127) value = 127;
      if (value < -128) value = -128;
      frame[8*s +: 8] = value[7:0];
    end
    return frame;
  endfunction

  function automatic frame_t choice_frame(int a, int b, int c);
    frame_t frame;
    int value;
    for (int s = 0; s < 16; s++) begin
      case ($urandom_range(2))
        0:       value = a;
        1:       value = b;
        default: value = c;
      endcase
      frame[8*s +: 8] = value[7:0];
    end
    return frame;
  endfunction

  // --------------------------------------------------------------------------
  // Transition tables
  // --------------------------------------------------------------------------

  // Word 4*code + k holds states 4k..4k+3 of one candidate code
  function automatic void code_table(int scores[7], output table_t words);
    for (int code = 0; code < 7; code++)
      for (int k = 0; k < 4; k++)
        words[4*code + k] = {4{scores[code][7:0]}};
  endfunction

  function automatic void random_table(int low, int high, output table_t words);
    for (int w = 0; w < 28; w++)
      words[w] = {random_byte(low, high), random_byte(low, high),
                  random_byte(low, high), random_byte(low, high)};
  endfunction

  // Joint shifts free, stays expensive: the best path follows the emission peaks
  function automatic void path_table(output table_t words);
    int scores[7] = '{-100, 0, 0, 0, 0, -100, -100};
    code_table(scores, words);
  endfunction

  // Favours joint shifts with some single-strand stays, as in real reads
  function automatic void typical_table(output table_t words);
    for (int w = 0; w < 28; w++)
      for (int q = 0; q < 4; q++)
        if (w < 4)       words[w][8*q +: 8] = random_byte(-40, -20);
        else if (w < 20) words[w][8*q +: 8] = random_byte(-8, 4);
        else             words[w][8*q +: 8] = random_byte(-60, -30);
  endfunction

  // Every candidate costs 0 except the joint codes other than the shift by
  // one base, so that shift ties with both stays in that base's homopolymer state.
  function automatic void tie_table(base_t base, output table_t words);
    int scores[7] = '{-100, -100, -100, -100, -100, 0, 0};
    scores[1 + base] = 0;
    code_table(scores, words);
  endfunction

  // Joint stays and the joint shift from one base free, everything else
  // expensive, so that the two tie in that base's homopolymer state
  function automatic void homopolymer_tie_table(base_t base, output table_t words);
    int scores[7] = '{0, -100, -100, -100, -100, -100, -100};
    scores[1 + base] = 0;
    code_table(scores, words);
  endfunction

  // Joint stays free, everything else expensive
  function automatic void joint_stay_table(output table_t words);
    int scores[7] = '{0, -100, -100, -100, -100, -100, -100};
    code_table(scores, words);
  endfunction

  // Cheap joint candidates and dearer stays, for reads shaped by their emissions
  function automatic void column_table(output table_t words);
    int scores[7] = '{-20, -20, -20, -20, -20, -30, -30};
    code_table(scores, words);
  endfunction

  // Joint shifts 0, joint stay -8 and single-strand stays -4, for emissions
  // that stand for log-likelihoods
  function automatic void likelihood_table(output table_t words);
    int scores[7] = '{-8, 0, 0, 0, 0, -4, -4};
    code_table(scores, words);
  endfunction

  // Joint shifts free, joint stays far dearer than two single-strand stays
  function automatic void bank_table(output table_t words);
    int scores[7] = '{-100, 0, 0, 0, 0, -4, -4};
    code_table(scores, words);
  endfunction

  // Joint candidates free, single-strand stays -10
  function automatic void seam_table(output table_t words);
    int scores[7] = '{0, 0, 0, 0, 0, -10, -10};
    code_table(scores, words);
  endfunction

  // Joint candidates far below the stays. On frames whose 16 bytes are equal,
  // all states of a cell share one metric. Of the two stay predecessors of a
  // cell, the one in the band is reached from its joint predecessor by a stay
  // that adds at least twice the lowest byte, so with bytes of -20 to +20 no
  // joint candidate wins and every path moves back one diagonal a step.
  function automatic void stay_table(output table_t words);
    int scores[7] = '{-128, -128, -128, -128, -128, 0, 0};
    code_table(scores, words);
  endfunction

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  // Equal strands along one base path: cell (i, i) favours state
  // 4*path[i] + path[i+1], so the path emits length + 1 bases.
  function automatic void sequence_read(base_t path[$], int peak, int noise,
                                        output frame_t template_frames[$],
                                        output frame_t complement_frames[$]);
    int state;
    template_frames.delete();
    complement_frames.delete();
    for (int i = 0; i + 1 < path.size(); i++) begin
      state = 4 * path[i] + path[i+1];
      template_frames.push_back(peak_frame(state, peak, -peak, noise));
      complement_frames.push_back(peak_frame(state, peak, -peak, noise));
    end
  endfunction

  // Bases without three equal in a row, so that no two neighbouring cells favour one state
  function automatic void random_sequence(int length, output base_t path[$]);
    base_t next;
    path.delete();
    while (path.size() < length) begin
      next = base_t'($urandom_range(3));
      if (path.size() >= 2 && path[$] == next && path[$-1] == next) continue;
      path.push_back(next);
    end
  endfunction

  // Strands of any length: each strand walks its own way through one hidden
  // path, so the strands agree on the states but not on their timing.
  function automatic void noisy_read(int template_length, int complement_length, int noise,
                                     output frame_t template_frames[$],
                                     output frame_t complement_frames[$]);
    base_t path[$];
    int steps;
    steps = (template_length > complement_length ? template_length : complement_length) + 2;
    random_sequence(steps, path);
    template_frames.delete();
    complement_frames.delete();
    for (int i = 0; i < template_length; i++) begin
      int position;
      position = (i * (steps - 2)) / template_length;
      template_frames.push_back(peak_frame(4 * path[position] + path[position+1],
                                           50, -30, noise));
    end
    for (int j = 0; j < complement_length; j++) begin
      int position;
      position = (j * (steps - 2)) / complement_length;
      complement_frames.push_back(peak_frame(4 * path[position] + path[position+1],
                                             50, -30, noise));
    end
  endfunction

  // Every frame favours one state by the same margin
  function automatic void flat_read(int template_length, int complement_length, int state,
                                    int value, output frame_t template_frames[$],
                                    output frame_t complement_frames[$]);
    template_frames.delete();
    complement_frames.delete();
    for (int i = 0; i < template_length; i++)
      template_frames.push_back(peak_frame(state, value, -50, 0));
    for (int j = 0; j < complement_length; j++)
      complement_frames.push_back(peak_frame(state, value, -50, 0));
  endfunction

  // Faint random emissions, equal in all states, and one complement frame
  // that scores high in one state. Once the band follows the end of the complement, that frame's
  // column stays at position complement_length - 1 - column, and the best
  // path runs along it by template stays. A state of the last phase (of the
  // first, when the best is in the last) scores a little less as a runner-up.
  function automatic void column_read(int template_length, int complement_length, int column,
                                      int state, output frame_t template_frames[$],
                                      output frame_t complement_frames[$]);
    int runner_up;
    runner_up = (state < 12) ? 12 + state % 4 : state % 4;
    template_frames.delete();
    complement_frames.delete();
    for (int i = 0; i < template_length; i++)
      template_frames.push_back(uniform_frame(random_byte(-4, 4)));
    for (int j = 0; j < complement_length; j++) begin
      complement_frames.push_back(uniform_frame(random_byte(-4, 4)));
      if (j == column) begin
        complement_frames[j][8*state +: 8] = 8'd100;
        complement_frames[j][8*runner_up +: 8] = 8'd99;
      end
    end
  endfunction

  function automatic void random_read(int template_length, int complement_length,
                                      output frame_t template_frames[$],
                                      output frame_t complement_frames[$]);
    template_frames.delete();
    complement_frames.delete();
    for (int i = 0; i < template_length; i++) template_frames.push_back(random_frame(-128, 127));
    for (int j = 0; j < complement_length; j++) complement_frames.push_back(random_frame(-128, 127));
  endfunction

  // --------------------------------------------------------------------------
  // Sequence-derived reads
  // --------------------------------------------------------------------------

  // The true state's byte is noise in -12 to +12, and every other byte lies
  // 24 below it with noise of its own.
  function automatic frame_t likelihood_frame(int true_state);
    frame_t frame;
    int value;
    for (int s = 0; s < 16; s++) begin
      value = int'($urandom_range(24)) - 12 - ((s == true_state) ? 0 : 24);
      frame[8*s +: 8] = value[7:0];
    end
    return frame;
  endfunction

  // Base position k of a random sequence has the two-base state of bases k-1
  // and k. Each strand gives it one frame, or two where its doubled flag is set.
  function automatic void derived_frames(base_t path[$], bit template_doubled[$],
                                         bit complement_doubled[$],
                                         output frame_t template_frames[$],
                                         output frame_t complement_frames[$]);
    int state;
    template_frames.delete();
    complement_frames.delete();
    for (int k = 1; k < path.size(); k++) begin
      state = 4 * path[k-1] + path[k];
      repeat (1 + int'(template_doubled[k-1])) template_frames.push_back(likelihood_frame(state));
      repeat (1 + int'(complement_doubled[k-1])) complement_frames.push_back(likelihood_frame(state));
    end
  endfunction

  function automatic void random_bases(int length, output base_t path[$]);
    path.delete();
    repeat (length) path.push_back(base_t'($urandom_range(3)));
  endfunction

  // Each position is doubled with probability one half
  function automatic void derived_read(int positions, output frame_t template_frames[$],
                                       output frame_t complement_frames[$]);
    base_t path[$];
    bit    template_doubled[$];
    bit    complement_doubled[$];
    random_bases(positions + 1, path);
    repeat (positions) begin
      template_doubled.push_back(1'($urandom_range(1)));
      complement_doubled.push_back(1'($urandom_range(1)));
    end
    derived_frames(path, template_doubled, complement_doubled, template_frames, complement_frames);
  endfunction

  // A random choice of count of the positions, drawn without repeats
  function automatic void random_choice(int positions, int count, output bit chosen[$]);
    int order[$];
    int pick;
    int swap;
    chosen.delete();
    for (int k = 0; k < positions; k++) begin
      order.push_back(k);
      chosen.push_back(1'b0);
    end
    for (int k = 0; k < count; k++) begin
      pick = k + int'($urandom_range(positions - 1 - k));
      swap = order[k];
      order[k] = order[pick];
      order[pick] = swap;
      chosen[order[k]] = 1'b1;
    end
  endfunction

  // Given strand lengths, neither more than twice the other: the number of
  // positions is drawn between the two bounds that this allows.
  function automatic void derived_read_sized(int template_length, int complement_length,
                                             output frame_t template_frames[$],
                                             output frame_t complement_frames[$]);
    base_t path[$];
    bit    template_doubled[$];
    bit    complement_doubled[$];
    int    longer;
    int    shorter;
    int    positions;
    longer = (template_length > complement_length) ? template_length : complement_length;
    shorter = (template_length > complement_length) ? complement_length : template_length;
    positions = (longer + 1) / 2;
    if (shorter > positions) positions += int'($urandom_range(shorter - positions));
    random_bases(positions + 1, path);
    random_choice(positions, template_length - positions, template_doubled);
    random_choice(positions, complement_length - positions, complement_doubled);
    derived_frames(path, template_doubled, complement_doubled, template_frames, complement_frames);
  endfunction

  // --------------------------------------------------------------------------
  // Constant-bank reads
  // --------------------------------------------------------------------------

  // Word of a diagonal's store entry that holds the code of state s at band
  // position p: the code is entry 48 s[3:2] + 12 (place of its tile in the
  // group) + 4 (local cell) + s[1:0] of the group's 192 codes, 64 to a word.
  function automatic int store_word(int position, int state);
    int tile;
    int place;
    int entry;
    tile = position / 3;
    place = (tile < 6) ? tile % 2 : 2 + tile % 2;
    entry = 48 * (state / 4) + 12 * place + 4 * (position % 3) + state % 4;
    return entry / 64;
  endfunction

  // A fixed draw, so that every simulator and every start state decodes the same read
  function automatic int unsigned next_draw(ref int unsigned draw);
    draw = draw * 32'd1664525 + 32'd1013904223;
    return draw >> 16;
  endfunction

  // A state whose older base is A or T has its code in word 0 or 2 at every
  // band position, so a trace of joint shifts over bases A and T keeps the
  // parity of both its diagonal and its word, and so its bank. The path
  // changes diagonal parity only at two template stays, on the doubled
  // template frames of states GG and G then A or T. They go from p = 23 to
  // 24 and from p = 25 to 26, and word 2 holds a G state's code at p = 23
  // and 26, word 1 at p = 24 and 25. These positions hold because the band
  // has stopped at the template end by then (rule 1): with Nt = turn + 13
  // frames every cell keeps lo = Nt - 36, and a template stay moves a cell
  // one position up.
  function automatic void bank_read(int turn, output frame_t template_frames[$],
                                    output frame_t complement_frames[$], output base_t bases[$],
                                    output int cell_i[$], output int cell_j[$],
                                    output int cell_state[$]);
    int unsigned draw;
    int positions;
    int i;
    int state;
    base_t next;
    draw = 32'(turn);
    positions = turn + 11;
    bases.delete();
    while (bases.size() <= positions) begin
      next = (next_draw(draw) % 2 == 0) ? 2'd0 : 2'd3;
      if (bases.size() >= 2 && bases[$] == next && bases[$-1] == next) continue;
      bases.push_back(next);
    end
    bases[turn] = 2'd2;
    bases[turn + 1] = 2'd2;
    template_frames.delete();
    complement_frames.delete();
    cell_i.delete();
    cell_j.delete();
    cell_state.delete();
    i = 0;
    for (int k = 1; k <= positions; k++) begin
      state = 4 * bases[k-1] + bases[k];
      template_frames.push_back(peak_frame(state, 40, -40, 0));
      complement_frames.push_back(peak_frame(state, 40, -40, 0));
      cell_i.push_back(i);
      cell_j.push_back(k - 1);
      cell_state.push_back(state);
      if (k == turn + 1 || k == turn + 2) begin
        template_frames.push_back(peak_frame(state, 40, -40, 0));
        i++;
        cell_i.push_back(i);
        cell_j.push_back(k - 1);
        cell_state.push_back(state);
      end
      i++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Seam reads
  // --------------------------------------------------------------------------

  // Both strands favour state AC up to frame switch_frame - 1 and CG from
  // there on, so the best path takes one joint shift across the switch. The
  // complement frame before the switch scores near_tie for CG, which makes a
  // second path nearly as good. Lead extra template frames at the start make
  // the path take as many template stays, which moves its joint steps to
  // diagonals of the other parity: with no lead the shift goes from diagonal
  // 2 * switch_frame - 2 to 2 * switch_frame, with one from 2 * switch_frame - 1
  // to 2 * switch_frame + 1. With a lead, the lead frames and frame 0 of both
  // strands favour CA, so that the stays can only be taken at the origin.
  // Were they free to move along the AC frames, a trace from a start of the
  // other parity would take them after the shift, and join its neighbour at a
  // seam with a duplicated base.
  function automatic frame_t seam_frame(int index, int switch_frame, int near_tie, bit complement,
                                        int lead);
    frame_t frame;
    int matching;
    if (lead > 0 && index <= 0) matching = 4 * 1 + 0;
    else if (index < switch_frame) matching = 4 * 0 + 1;
    else matching = 4 * 1 + 2;
    for (int s = 0; s < 16; s++) frame[8*s +: 8] = (s == matching) ? 8'sd0 : -8'sd20;
    if (complement && index == switch_frame - 1) frame[8*(4*1 + 2) +: 8] = near_tie[7:0];
    return frame;
  endfunction

  function automatic void seam_read(int frames, int switch_frame, int near_tie, int lead,
                                    output frame_t template_frames[$],
                                    output frame_t complement_frames[$]);
    template_frames.delete();
    complement_frames.delete();
    for (int i = 0; i < frames + lead; i++)
      template_frames.push_back(seam_frame(i - lead, switch_frame, near_tie, 1'b0, lead));
    for (int j = 0; j < frames; j++)
      complement_frames.push_back(seam_frame(j, switch_frame, near_tie, 1'b1, lead));
  endfunction

endpackage
