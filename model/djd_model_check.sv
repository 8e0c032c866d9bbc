// ============================================================================
// djd_model_check.sv    Self-test of the reference model
// ============================================================================

module djd_model_check;

  import djd_model_pkg::*;

  // State codes of the seam reads (X = A, Y = C, Z = G)
  localparam int         SEAM_FRAMES = 40;
  localparam int         SEAM_XY     = 4 * 0 + 1;
  localparam int         SEAM_YZ     = 4 * 1 + 2;
  localparam logic [7:0] MATCH       = 8'sd0;
  localparam logic [7:0] MISMATCH    = -8'sd20;
  localparam logic [7:0] SEAM_CPL_YZ = -8'sd5;
  localparam logic [7:0] SINGLE_STEP = -8'sd10;

  string       check_name;
  int          max_strand;
  int          sequence_reads;
  int unsigned seed;
  bit          passed;

  // --------------------------------------------------------------------------
  // Random read
  // --------------------------------------------------------------------------

  function automatic logic [127:0] random_frame();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // --------------------------------------------------------------------------
  // End cell in band for every pair of lengths
  // --------------------------------------------------------------------------

  task automatic check_in_band(output bit ok);
    logic [127:0] tpl[$];
    logic [127:0] cpl[$];
    logic [31:0]  transitions[28];
    djd_read_t    read;
    int           reads;
    int           misses;
    int           invalid_ends;
    int           segmented_reads;
    int           seam_differences;
    longint       diagonals;
    longint       bases;

    reads = 0;
    misses = 0;
    invalid_ends = 0;
    segmented_reads = 0;
    seam_differences = 0;
    diagonals = 0;
    bases = 0;

    for (int template_frames = 1; template_frames <= max_strand; template_frames++) begin
      for (int complement_frames = 1; complement_frames <= max_strand; complement_frames++) begin
        tpl.delete();
        cpl.delete();
        for (int i = 0; i < template_frames; i++)
          tpl.push_back(random_frame());
        for (int j = 0; j < complement_frames; j++)
          cpl.push_back(random_frame());
        foreach (transitions[w])
          transitions[w] = $urandom();

        djd_run(tpl, cpl, transitions, read);

        reads++;
        diagonals += longint'(read.final_diagonal) + 1;
        bases += longint'(read.bases.size());
        // Shorter reads have only the final trace
        if (read.final_diagonal >= MODEL_SEGMENT + MODEL_CONVERGENCE) begin
          segmented_reads++;
          if (read.bases != read.ideal_bases)
            seam_differences++;
        end
        if (!read.end_in_band)
          misses++;
        else if (!read.end_valid)
          invalid_ends++;
      end
    end

    $display("reads decoded          %0d", reads);
    $display("diagonals              %0d", diagonals);
    $display("bases                  %0d", bases);
    $display("end cell outside band  %0d", misses);
    $display("end cell invalid       %0d", invalid_ends);
    $display("segmented not ideal    %0d of %0d reads of %0d diagonals or more", seam_differences,
             segmented_reads, MODEL_SEGMENT + MODEL_CONVERGENCE + 1);
    ok = (reads == max_strand * max_strand) && (misses == 0) && (invalid_ends == 0);
  endtask

  // --------------------------------------------------------------------------
  // Seams against whole-read traceback
  // --------------------------------------------------------------------------

  // Both strands match XY up to frame switch - 1 and YZ from frame switch on,
  // so the best path shifts jointly from diagonal 2 * switch - 2 to
  // 2 * switch. The complement frame before the switch scores near_tie for YZ.
  function automatic logic [127:0] seam_frame(input int index, input bit complement,
                                              input int switch, input logic [7:0] near_tie);
    logic [127:0] frame;
    int           matching;
    matching = (index < switch) ? SEAM_XY : SEAM_YZ;
    for (int s = 0; s < 16; s++)
      frame[8 * s +: 8] = (s == matching) ? MATCH : MISMATCH;
    if (complement && index == switch - 1)
      frame[8 * SEAM_YZ +: 8] = near_tie;
    return frame;
  endfunction

  task automatic seam_read(input int frames, input int switch, input logic [7:0] near_tie,
                           output bit ok);
    logic [127:0] tpl[$];
    logic [127:0] cpl[$];
    logic [31:0]  transitions[28];
    djd_read_t    read;

    for (int i = 0; i < frames; i++) begin
      tpl.push_back(seam_frame(i, 1'b0, switch, near_tie));
      cpl.push_back(seam_frame(i, 1'b1, switch, near_tie));
    end

    // Joint codes 0 to 4 score 0, single-strand codes 5 and 6 score -10
    foreach (transitions[w])
      transitions[w] = (w < 20) ? 32'h0 : {4{SINGLE_STEP}};

    djd_run(tpl, cpl, transitions, read);
    ok = (read.bases == read.ideal_bases);
    $display("seam %0d x %0d switch %0d tie %4d  %s %s", frames, frames, switch,
             $signed(near_tie), djd_base_string(read.bases), ok ? "ok" : "DIFFERS");
    if (!ok)
      $display("  whole read            %s", djd_base_string(read.ideal_bases));
  endtask

  // The first read is case 1 of the second design review: with 64-diagonal
  // windows the joint shift from diagonal 62 to 64 was emitted twice (ACGG).
  // The others put the shift across the first two segment edges (30 and 60),
  // and the near-tie beside it, at every switch within two of each edge's
  // centre (13 to 17 and 28 to 32).
  task automatic check_seam(output bit ok);
    bit read_ok;
    int reads;
    int failures;
    int centre;

    reads = 0;
    failures = 0;
    seam_read(SEAM_FRAMES, 32, SEAM_CPL_YZ, read_ok);
    reads++;
    failures += int'(!read_ok);
    for (int edge_index = 1; edge_index <= 2; edge_index++) begin
      centre = (edge_index * MODEL_SEGMENT + 1) / 2;
      for (int switch = centre - 2; switch <= centre + 2; switch++) begin
        for (int tie = 0; tie < 3; tie++) begin
          seam_read(2 * switch + 10 + tie * 9, switch,
                    (tie == 0) ? SEAM_CPL_YZ : ((tie == 1) ? MISMATCH : 8'(-1)), read_ok);
          reads++;
          failures += int'(!read_ok);
        end
      end
    end
    $display("seam reads             %0d, %0d differ from whole-read traceback", reads, failures);
    ok = (failures == 0);
  endtask

  // --------------------------------------------------------------------------
  // Sequence-derived reads
  // --------------------------------------------------------------------------

  int true_margin;
  int noise;

  function automatic logic [127:0] sequence_frame(input int true_state);
    logic [127:0] frame;
    int           score;
    for (int s = 0; s < 16; s++) begin
      score = int'($urandom_range(2 * noise, 0)) - noise - ((s == true_state) ? 0 : true_margin);
      frame[8 * s +: 8] = 8'(score);
    end
    return frame;
  endfunction

  // Emission bytes stand for log-likelihoods: every state but the true one
  // lies the margin below it. Each strand gives each base position one or two
  // frames of its state.
  task automatic sequence_read(output logic [127:0] tpl[$], output logic [127:0] cpl[$]);
    int bases[$];
    int length;
    do begin
      tpl.delete();
      cpl.delete();
      bases.delete();
      length = int'($urandom_range(700, 34));
      for (int k = 0; k <= length; k++)
        bases.push_back(int'($urandom_range(3, 0)));
      for (int k = 1; k <= length; k++) begin
        for (int frame = 0; frame <= int'($urandom_range(1, 0)); frame++)
          tpl.push_back(sequence_frame(4 * bases[k - 1] + bases[k]));
        for (int frame = 0; frame <= int'($urandom_range(1, 0)); frame++)
          cpl.push_back(sequence_frame(4 * bases[k - 1] + bases[k]));
      end
    end while (tpl.size() + cpl.size() - 2 < 100 || tpl.size() + cpl.size() - 2 > 2000);
  endtask

  task automatic check_sequence(output bit ok);
    logic [127:0] tpl[$];
    logic [127:0] cpl[$];
    logic [31:0]  transitions[28];
    djd_read_t    read;
    int           reads;
    int           differences;
    longint       diagonals;

    // Joint stay -8, joint shifts 0, single-strand stays -4
    foreach (transitions[w])
      transitions[w] = (w < 4) ? {4{8'(-8)}} : ((w < 20) ? 32'h0 : {4{8'(-4)}});

    differences = 0;
    diagonals = 0;
    for (reads = 0; reads < sequence_reads; reads++) begin
      sequence_read(tpl, cpl);
      djd_run(tpl, cpl, transitions, read);
      diagonals += longint'(read.final_diagonal) + 1;
      if (read.bases != read.ideal_bases || !read.end_valid) begin
        differences++;
        $display("read %0d (%0d x %0d frames) differs from whole-read traceback",
                 reads, tpl.size(), cpl.size());

      end
    end
    $display("sequence reads         %0d, %0d diagonals, margin %0d, noise %0d",
             reads, diagonals, true_margin, noise);
    $display("segmented not ideal    %0d of %0d sequence-derived reads", differences, reads);
    ok = (differences == 0) && (reads == sequence_reads);
  endtask

  // --------------------------------------------------------------------------
  // Ties: zero scores everywhere
  // --------------------------------------------------------------------------

  // Every comparison ties, so the lowest code, the first state and the lowest
  // tile win. The joint stay into (1, 1) then leads to state 0 at the origin,
  // which emits AA. Taking the right operand on a tie would give TT.
  task automatic check_ties(output bit ok);
    logic [127:0] tpl[$];
    logic [127:0] cpl[$];
    logic [31:0]  transitions[28];
    logic [1:0]   bases[$];
    logic [15:0]  score;
    logic [15:0]  count;

    ok = 1'b1;
    foreach (transitions[w])
      transitions[w] = 32'h0;
    for (int frames = 1; frames <= 2; frames++) begin
      tpl.push_back('0);
      cpl.push_back('0);
      djd_decode(tpl, cpl, transitions, bases, score, count);
      $display("read %0d x %0d             %s (count %0d, score %0d)",
               frames, frames, djd_base_string(bases), count, $signed(score));
      if (djd_base_string(bases) != "AA" || count != 16'd2 || score != 16'd0)
        ok = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Selection
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("check=%s", check_name))
      check_name = "inband";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_strand=%d", max_strand))
      max_strand = 129;
    if (!$value$plusargs("sequence_reads=%d", sequence_reads))
      sequence_reads = 2000;
    if (!$value$plusargs("true_margin=%d", true_margin))
      true_margin = 24;
    if (!$value$plusargs("noise=%d", noise))
      noise = 12;
    void'($urandom(seed));

    $display("model check            %s", check_name);
    case (check_name)
      "inband":   check_in_band(passed);
      "seam":     check_seam(passed);
      "sequence": check_sequence(passed);
      "ties":     check_ties(passed);
      default: begin
        $display("unknown check %s", check_name);
        passed = 1'b0;
      end
    endcase

    if (passed) begin
      $display("MODEL CHECK PASS");
      $finish;
    end else begin
      $display("MODEL CHECK FAIL");
      $fatal(1, "model check %s failed", check_name);
    end
  end

endmodule
