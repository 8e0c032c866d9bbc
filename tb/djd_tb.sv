// ============================================================================
// djd_tb.sv             Self-checking decoder testbench against the model
// ============================================================================

module djd_tb;

  import djd_pkg::*;
  import djd_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_TABLE  = 12'h100;
  localparam logic [31:0] ID_VALUE    = 32'h444A_4401;

  localparam int STATUS_BUSY       = 0;
  localparam int STATUS_LOADED     = 1;
  localparam int STATUS_CORE_RESET = 2;

  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALF = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  // --------------------------------------------------------------------------
  // Traceback segments
  // --------------------------------------------------------------------------

  localparam int SEGMENT_LENGTH = djd_model_pkg::MODEL_SEGMENT;
  localparam int REGION_LENGTH  = djd_model_pkg::MODEL_CONVERGENCE;
  localparam int STORE_LENGTH   = 170;

  // Last diagonal of the convergence region of segment j, e(j)
  function automatic int trace_start(int segment);
    return SEGMENT_LENGTH * segment + SEGMENT_LENGTH - 1 + REGION_LENGTH;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  real period_ns = 0.7407;
  int  clk_high_ps;
  int  clk_low_ps;

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps  = int'(period_ns * 1000.0) - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps) clk = 1'b1;
      #(clk_high_ps * 1ps) clk = 1'b0;
    end
  end

  // hclk is asynchronous to clk, started at an odd offset
  initial begin
    #613ps;
    forever #1000ps hclk = ~hclk;
  end

  int unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic                   scan_en   = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in   = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [127:0] tpl_axis_tdata;
  logic         tpl_axis_tvalid;
  logic         tpl_axis_tlast;
  logic         tpl_axis_tready;
  logic [127:0] cpl_axis_tdata;
  logic         cpl_axis_tvalid;
  logic         cpl_axis_tlast;
  logic         cpl_axis_tready;
  logic [31:0]  base_axis_tdata;
  logic         base_axis_tvalid;
  logic         base_axis_tlast;
  logic         base_axis_tuser;
  logic         base_axis_tready;

  logic         ahb_hsel   = 1'b0;
  logic [11:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = '0;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot  = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  // One slave on the bus, so its ready is the bus ready
  assign ahb_hready = ahb_hreadyout;

  djd_decoder dut (
    .clk              (clk),
    .hclk             (hclk),
    .rst_n            (rst_n),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .tpl_axis_tdata   (tpl_axis_tdata),
    .tpl_axis_tvalid  (tpl_axis_tvalid),
    .tpl_axis_tlast   (tpl_axis_tlast),
    .tpl_axis_tready  (tpl_axis_tready),
    .cpl_axis_tdata   (cpl_axis_tdata),
    .cpl_axis_tvalid  (cpl_axis_tvalid),
    .cpl_axis_tlast   (cpl_axis_tlast),
    .cpl_axis_tready  (cpl_axis_tready),
    .base_axis_tdata  (base_axis_tdata),
    .base_axis_tvalid (base_axis_tvalid),
    .base_axis_tlast  (base_axis_tlast),
    .base_axis_tuser  (base_axis_tuser),
    .base_axis_tready (base_axis_tready),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp)
  );

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------

  int    error_count = 0;
  string test_name   = "workload";

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 40) $display("BENCH ERROR at time %0t, cycle %0d: %s", $time, cycle, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Emission sources
  // --------------------------------------------------------------------------

  // Channel 0 is the template, channel 1 the complement. A beat is {tlast, tdata}.
  logic [128:0] source_queue [2][$];
  logic [127:0] source_data    [2];
  logic         source_valid   [2];
  logic         source_last    [2];
  logic         source_ready   [2];
  logic         source_fresh   [2];
  int           source_gap_pct [2];
  logic         source_pause   [2];
  int           source_sent    [2];

  initial begin
    for (int ch = 0; ch < 2; ch++) begin
      source_gap_pct[ch] = 0;
      source_pause[ch]   = 1'b0;
    end
  end

  assign tpl_axis_tdata  = source_data[0];
  assign tpl_axis_tvalid = source_valid[0];
  assign tpl_axis_tlast  = source_last[0];
  assign cpl_axis_tdata  = source_data[1];
  assign cpl_axis_tvalid = source_valid[1];
  assign cpl_axis_tlast  = source_last[1];
  assign source_ready[0] = tpl_axis_tready;
  assign source_ready[1] = cpl_axis_tready;

  // The sources are reset with rst_n. In reset they may offer junk beats,
  // which no edge must accept, and from the release on they offer real beats.
  // Every bench output changes 50 ps after the edge to stay clear of gated clocks.
  for (genvar ch = 0; ch < 2; ch++) begin : g_source
    initial begin
      source_data[ch]  = '0;
      source_valid[ch] = 1'b0;
      source_last[ch]  = 1'b0;
      source_fresh[ch] = 1'b1;
      source_sent[ch]  = 0;
    end

    always @(posedge clk or negedge rst_n or posedge rst_n) begin
      logic taken;
      logic [128:0] beat;
      if (!rst_n) begin
        source_valid[ch] <= #50ps ($urandom_range(3) != 0);
        source_data[ch]  <= #50ps {$urandom, $urandom, $urandom, $urandom};
        source_last[ch]  <= #50ps 1'($urandom_range(1));
        source_fresh[ch] = 1'b1;
      end else begin
        taken = !source_fresh[ch] && source_valid[ch] && source_ready[ch];
        if (taken) begin
          void'(source_queue[ch].pop_front());
          source_sent[ch]++;
        end
        if (source_fresh[ch] || !source_valid[ch] || taken) begin
          if (source_queue[ch].size() != 0 && !source_pause[ch]
              && int'($urandom_range(99)) >= source_gap_pct[ch]) begin
            beat = source_queue[ch][0];
            source_valid[ch] <= #50ps 1'b1;
            source_data[ch]  <= #50ps beat[127:0];
            source_last[ch]  <= #50ps beat[128];
          end else begin
            source_valid[ch] <= #50ps 1'b0;
            source_data[ch]  <= #50ps {$urandom, $urandom, $urandom, $urandom};
            source_last[ch]  <= #50ps 1'($urandom_range(1));
          end
        end
        source_fresh[ch] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Base sink
  // --------------------------------------------------------------------------

  int   sink_gap_pct = 0;
  logic sink_stall   = 1'b0;
  logic sink_ready   = 1'b1;

  assign base_axis_tready = sink_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) sink_ready <= #50ps 1'b1;
    else        sink_ready <= #50ps !sink_stall && (int'($urandom_range(99)) >= sink_gap_pct);
  end

  // --------------------------------------------------------------------------
  // Base stream monitor
  // --------------------------------------------------------------------------

  expected_read expect_queue[$];
  expected_read alternates[int][$];
  int           reads_checked    = 0;
  int           beats_received   = 0;
  base_t        received_bases[$];
  int           received_beats   = 0;
  int unsigned  score_cycles[$];
  int           reset_age        = 0;
  int           release_age      = 100;
  int           idle_cycles      = 0;
  logic         held_valid       = 1'b0;
  logic         base_taken       = 1'b0;
  logic [33:0]  held_beat        = '0;
  logic         stall_expected   = 1'b0;
  int           progress_limit   = 12000;

  function automatic string base_string(base_t bases[$], int length);
    string text;
    text = "";
    for (int q = 0; q < bases.size() && q < length; q++)
      text = {text, (bases[q] == 0) ? "A" : (bases[q] == 1) ? "C" : (bases[q] == 2) ? "G" : "T"};
    return text;
  endfunction

  // A read that may use one of several tables is checked against the one
  // whose result it matches
  function automatic bit read_matches(expected_read expected, logic [31:0] score_beat);
    if (expected.end_valid && score_beat[15:0] !== expected.score) return 1'b0;
    if (score_beat[31:16] !== expected.count) return 1'b0;
    if (received_bases.size() < int'(expected.count)) return 1'b0;
    for (int q = 0; q < int'(expected.count); q++)
      if (received_bases[q] !== expected.bases[q]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_read(logic [31:0] score_beat);
    expected_read expected;
    int count;
    int data_beats;
    count = score_beat[31:16];
    data_beats = (count + 15) / 16;
    if (expect_queue.size() == 0) begin
      report_error($sformatf("score beat %h with no read outstanding", score_beat));
      return;
    end
    expected = expect_queue.pop_front();
    reads_checked++;
    if (alternates.exists(expected.id)) begin
      foreach (alternates[expected.id][k])
        if (!read_matches(expected, score_beat) && read_matches(alternates[expected.id][k], score_beat))
          expected = alternates[expected.id][k];
      alternates.delete(expected.id);
    end
    if (expected.end_valid && score_beat[15:0] !== expected.score)
      report_error($sformatf("read %0d (%0d x %0d frames): score %h, model %h", expected.id,
                             expected.template_length, expected.complement_length,
                             score_beat[15:0], expected.score));
    if (score_beat[31:16] !== expected.count)
      report_error($sformatf("read %0d (%0d x %0d frames): base count %0d, model %0d", expected.id,
                             expected.template_length, expected.complement_length,
                             score_beat[31:16], expected.count));
    if (received_beats != data_beats)
      report_error($sformatf("read %0d: %0d data beats for a count of %0d", expected.id,
                             received_beats, count));
    for (int q = 0; q < received_bases.size(); q++) begin
      if (q < count && q < expected.bases.size()) begin
        if (received_bases[q] !== expected.bases[q]) begin
          report_error($sformatf("read %0d: base %0d is %0d, model %0d (got %s, model %s)",
                                 expected.id, q, received_bases[q], expected.bases[q],
                                 base_string(received_bases, q + 8),
                                 base_string(expected.bases, q + 8)));
          break;
        end
      end else if (q >= count && received_bases[q] !== 2'b00) begin
        report_error($sformatf("read %0d: padding base %0d is %0d", expected.id, q,
                               received_bases[q]));
        break;
      end
    end
    score_cycles.push_back(cycle);
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      // No stream handshake while the core is in reset
      if (reset_age >= 2) begin
        if (tpl_axis_tready || cpl_axis_tready)
          report_error($sformatf("tready high in reset (tpl %b cpl %b)", tpl_axis_tready,
                                 cpl_axis_tready));
        if (base_axis_tvalid)
          report_error("base tvalid high in reset");
      end
      reset_age <= reset_age + 1;
      release_age <= 0;
      held_valid <= 1'b0;
      base_taken <= 1'b0;
      received_bases.delete();
      received_beats = 0;
    end else begin
      reset_age <= 0;
      release_age <= release_age + 1;

      // Handshakes stay off for the first edge after the release. The
      // synchronizer's two stages, the registered reset copy and the tready
      // register put the empty buffers' tready back at the fourth edge.
      if (release_age == 0 && !test_mode && (tpl_axis_tready || cpl_axis_tready || base_axis_tvalid))
        report_error("stream handshake enabled at the first edge after the core reset");
      if (release_age == 3 && !test_mode && (tpl_axis_tready || cpl_axis_tready))
        report_error($sformatf("tready back at the third edge after the core reset (tpl %b cpl %b)",
                               tpl_axis_tready, cpl_axis_tready));
      if (release_age == 4 && (!tpl_axis_tready || !cpl_axis_tready))
        report_error($sformatf("tready not back four cycles after the core reset (tpl %b cpl %b)",
                               tpl_axis_tready, cpl_axis_tready));

      // AXI rule at the output: a beat once offered stays until taken
      if (held_valid) begin
        if (!base_axis_tvalid)
          report_error("base tvalid fell before the beat was taken");
        else if ({base_axis_tuser, base_axis_tlast, base_axis_tdata} !== held_beat)
          report_error("base beat changed before it was taken");
      end
      held_valid <= base_axis_tvalid && !base_axis_tready;
      if (base_taken && base_axis_tvalid)
        report_error("base tvalid high in the cycle after a beat was taken");
      base_taken <= base_axis_tvalid && base_axis_tready;
      held_beat  <= {base_axis_tuser, base_axis_tlast, base_axis_tdata};

      if (base_axis_tvalid && base_axis_tready) begin
        beats_received++;
        idle_cycles = 0;
        if (base_axis_tuser !== base_axis_tlast)
          report_error($sformatf("tuser %b and tlast %b differ", base_axis_tuser, base_axis_tlast));
        if (base_axis_tuser) begin
          check_read(base_axis_tdata);
          received_bases.delete();
          received_beats = 0;
        end else begin
          for (int q = 0; q < 16; q++) received_bases.push_back(base_axis_tdata[2*q +: 2]);
          received_beats++;
          if (received_beats > 1000) begin
            report_error("over 1000 data beats without a score beat");
            finish_run();
          end
        end
      end else if ((tpl_axis_tvalid && tpl_axis_tready) || (cpl_axis_tvalid && cpl_axis_tready)) begin
        idle_cycles = 0;
      end else if (expect_queue.size() != 0 && base_axis_tready && !stall_expected) begin
        idle_cycles++;
        if (idle_cycles == progress_limit) begin
          report_error($sformatf("no progress for %0d cycles with %0d reads outstanding",
                                 progress_limit, expect_queue.size()));
          finish_run();
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Scan data ports in functional mode
  // --------------------------------------------------------------------------

  // With +scan_in=toggle every clk chain input takes a random value after
  // every clk edge while scan_en is low. The last chain shifts on hclk and
  // is left at 0.
  localparam int CLK_SCAN_CHAINS = SCAN_CHAINS - 1;

  bit scan_toggle = 1'b0;
  int scan_port_changes [CLK_SCAN_CHAINS];

  initial begin
    string mode;
    foreach (scan_port_changes[chain]) scan_port_changes[chain] = 0;
    if ($value$plusargs("scan_in=%s", mode)) begin
      if (mode == "toggle") scan_toggle = 1'b1;
      else if (mode != "hold") report_error($sformatf("+scan_in=%s: toggle or hold expected", mode));
    end
  end

  always @(posedge clk) begin
    logic [CLK_SCAN_CHAINS-1:0] value;
    if (scan_toggle && !scan_en) begin
      foreach (value[chain]) value[chain] = 1'($urandom_range(1));
      foreach (scan_port_changes[chain])
        if (value[chain] !== scan_in[chain]) scan_port_changes[chain]++;
      scan_in[CLK_SCAN_CHAINS-1:0] <= #50ps value;
    end
  end

  // Every clk scan input must have changed often for the run to count
  task automatic check_scan_ports();
    int fewest;
    if (!scan_toggle) return;
    fewest = scan_port_changes[0];
    foreach (scan_port_changes[chain])
      if (scan_port_changes[chain] < fewest) fewest = scan_port_changes[chain];
    $display("scan inputs 0 to %0d toggled at random, each changed at least %0d times",
             CLK_SCAN_CHAINS - 1, fewest);
    if (fewest < cycle / 4)
      report_error($sformatf("a clk scan input changed only %0d times in %0d cycles", fewest, cycle));
  endtask

  // --------------------------------------------------------------------------
  // Trace bank and hold probes
  // --------------------------------------------------------------------------

  // These look inside the design, so only the local RTL build defines
  // DJD_TB_PROBES. Netlist and mutant builds leave them out.
  localparam int TRACE_UNITS = 3;

  // Store words W = 2 address + bank that the traces of a bank read may read
  bit   bank_words [int];
  int   bank_expected   = -1;
  int   bank_reads      = 0;
  int   bank_off_reads  = 0;
  int   bank_two_units  = 0;
  int   bank_all_units  = 0;
  bit   hold_watch      = 1'b0;
  bit   hold_force      = 1'b0;
  int   hold_decisions  = 0;

`ifdef DJD_TB_PROBES
  localparam bit PROBES = 1'b1;

  // Unit state 0 is idle
  always @(posedge clk) begin
    int tracing;
    int word;
    if (rst_n && bank_expected >= 0) begin
      if (dut.u_traceback.read_enable) begin
        bank_reads++;
        word = 2 * int'(dut.u_traceback.read_address) + int'(dut.u_traceback.read_bank);
        if (dut.u_traceback.read_bank !== 1'(bank_expected)) bank_off_reads++;
        if (!bank_words.exists(word))
          report_error($sformatf("trace read from bank %b at address %0d (store index %0d, word %0d), predicted for no cell that a trace reads",
                                 dut.u_traceback.read_bank, dut.u_traceback.read_address,
                                 word / 3, word % 3));
      end
      tracing = 0;
      for (int unit = 0; unit < $size(dut.u_traceback.unit_state); unit++)
        if (dut.u_traceback.unit_state[unit] != 3'd0) tracing++;
      if (tracing >= 2) bank_two_units++;
      if (tracing == TRACE_UNITS) bank_all_units++;
    end
  end

  // A decision that could advance the array (a run slot with its frames
  // ready, or a drain slot) with the base output ready. Unit state 0 is idle,
  // sequencer states 2 and 3 are run and drain.
  always @(posedge clk) begin
    if (rst_n && hold_watch && dut.u_sequencer.decide && (base_axis_tready || hold_force)
        && ((dut.u_sequencer.state == 2'd2
             && dut.u_sequencer.tpl_frame_ready && dut.u_sequencer.cpl_frame_ready)
            || dut.u_sequencer.state == 2'd3)) begin
      hold_decisions++;
      if (dut.u_sequencer.store_hold || dut.u_sequencer.capture_slot)
        report_error($sformatf("traceback holds a slot with the output ready (store hold %b, capture hold %b)",
                               dut.u_sequencer.store_hold, dut.u_sequencer.capture_slot));
    end
  end

  function automatic int probe_units();
    return $size(dut.u_traceback.unit_state);
  endfunction
`else
  localparam bit PROBES = 1'b0;

  function automatic int probe_units();
    return 0;
  endfunction
`endif

  // A run that watches the holds must have seen slot decisions
  task automatic report_holds();
    if (!PROBES) begin
      $display("note: built without DJD_TB_PROBES, so trace banks and holds were not observed");
    end else begin
      $display("%0d slot decisions checked for traceback holds with the output ready",
               hold_decisions);
      if (hold_decisions == 0) report_error("no slot decision seen by the hold probe");
    end
    hold_decisions = 0;
  endtask

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  table_t master_table;
  table_t tile_table;
  int     next_read_id = 0;

  // +wrong_read=N corrupts the expected bases of read N, to see the check fail
  int     wrong_read = -1;

  initial begin
    foreach (master_table[w]) master_table[w] = '0;
    foreach (tile_table[w]) tile_table[w] = '0;
  end

  // Segment j is traced on its own while e(j) < D, and the final trace
  // starts on D.
  function automatic void check_trace_starts(expected_read expected);
    int final_diagonal;
    int starts[$];
    final_diagonal = expected.template_length + expected.complement_length - 2;
    for (int segment = 0; trace_start(segment) < final_diagonal; segment++)
      starts.push_back(trace_start(segment));
    starts.push_back(final_diagonal);
    if (expected.trace_start != starts)
      report_error($sformatf("read %0d (D = %0d): model traces from diagonals %s, specified %s",
                             expected.id, final_diagonal, number_list(expected.trace_start),
                             number_list(starts)));
  endfunction

  function automatic string number_list(int numbers[$]);
    string text;
    text = "";
    foreach (numbers[k]) text = {text, (k == 0) ? "" : " ", $sformatf("%0d", numbers[k])};
    return text;
  endfunction

  task automatic send_read(frame_t template_frames[$], frame_t complement_frames[$]);
    expected_read expected;
    expected = new();
    expected.id = next_read_id++;
    expected.template_length = template_frames.size();
    expected.complement_length = complement_frames.size();
    reference_model::decode(template_frames, complement_frames, tile_table, expected);
    check_trace_starts(expected);
    if (expected.id == wrong_read) begin
      if (expected.bases.size() != 0) expected.bases[0] = ~expected.bases[0];
      else expected.score = ~expected.score;
    end
    expect_queue.push_back(expected);
    foreach (template_frames[i])
      source_queue[0].push_back({i == template_frames.size() - 1, template_frames[i]});
    foreach (complement_frames[j])
      source_queue[1].push_back({j == complement_frames.size() - 1, complement_frames[j]});
  endtask

  task automatic send_random_read(int template_length, int complement_length);
    frame_t template_frames[$];
    frame_t complement_frames[$];
    if ($urandom_range(2) == 0) random_read(template_length, complement_length, template_frames,
                                            complement_frames);
    else noisy_read(template_length, complement_length, 20, template_frames, complement_frames);
    send_read(template_frames, complement_frames);
  endtask

  task automatic send_sequence_read(base_t path[$]);
    frame_t template_frames[$];
    frame_t complement_frames[$];
    sequence_read(path, 60, 0, template_frames, complement_frames);
    send_read(template_frames, complement_frames);
  endtask

  // Drop whatever the sources and the monitor hold: they are reset with the core
  task automatic flush_streams();
    source_queue[0].delete();
    source_queue[1].delete();
    expect_queue.delete();
    alternates.delete();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit = 40000);
    int waited;
    waited = 0;
    while ((expect_queue.size() != 0 || source_queue[0].size() != 0 || source_queue[1].size() != 0)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      report_error($sformatf("%0d reads still outstanding after %0d cycles", expect_queue.size(),
                             limit));
  endtask

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------

  // A single transfer with no pipelining. OKAY comes with no wait state and
  // ERROR in its two-cycle form. A CTRL write that covers byte 0 while BUSY is
  // set takes one extra OKAY wait state first.
  realtime ahb_last_edge = -1.0;

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, output logic [31:0] read_data,
                              output logic error);
    int waits;
    int okay_waits;
    logic error_wait;
    logic late_choice;
    okay_waits = 0;
    error_wait = 1'b0;
    late_choice = write && address[11:2] == ADDR_CTRL[11:2] &&
                  (size >= SIZE_WORD || address[1:0] == 2'b00);
    if ($realtime != ahb_last_edge) @(posedge hclk);
    #50ps;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;
    do @(posedge hclk); while (!ahb_hreadyout);
    #50ps;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? write_data : 32'h0;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout) break;
      if (ahb_hresp) error_wait = 1'b1;
      else if (!error_wait) okay_waits++;
      else report_error($sformatf("AHB %h: OKAY wait after an ERROR wait", address));
      waits++;
      if (waits > 8) break;
    end
    ahb_last_edge = $realtime;
    read_data = ahb_hrdata;
    error = ahb_hresp;
    if (error != error_wait || waits - okay_waits != int'(error))
      report_error($sformatf("AHB %s %h: response %b after %0d waits, not in the two-cycle form",
                             write ? "write" : "read", address, error, waits));
    if (okay_waits > (late_choice ? 1 : 0))
      report_error($sformatf("AHB %s %h: %0d OKAY wait states", write ? "write" : "read",
                             address, okay_waits));
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, logic expect_error = 1'b0,
                           logic [2:0] size = SIZE_WORD);
    logic [31:0] unused;
    logic        error;
    ahb_transfer(1'b1, address, size, data, unused, error);
    if (error !== expect_error)
      report_error($sformatf("AHB write %h = %h: response %s, expected %s", address, data,
                             error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(1'b0, address, SIZE_WORD, 32'h0, data, error);
    if (error) report_error($sformatf("AHB read %h: ERROR response", address));
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      report_error($sformatf("AHB read %h: %h, expected %h (mask %h)", address, data, expected,
                             mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDR_STATUS, status);
  endtask

  // Wait for the acknowledge of a commit, then check LOADED (-1: either)
  task automatic wait_commit(int expect_loaded = 1, int limit = 4000);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[STATUS_BUSY] && polls < limit);
    if (status[STATUS_BUSY])
      report_error($sformatf("STATUS.BUSY still set after %0d polls", polls));
    else if (expect_loaded >= 0 && status[STATUS_LOADED] !== 1'(expect_loaded))
      report_error($sformatf("STATUS %h after the commit, LOADED expected %0d", status,
                             expect_loaded));
  endtask

  task automatic write_table(table_t words);
    for (int w = 0; w < 28; w++) ahb_write(ADDR_TABLE + 12'(4 * w), words[w]);
    master_table = words;
  endtask

  task automatic load_table(table_t words);
    write_table(words);
    ahb_write(ADDR_CTRL, 32'h1);
    wait_commit();
    tile_table = words;
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // rst_n falls and rises between clock edges; the sources and the monitor
  // are reset with it.
  task automatic core_reset_assert();
    #((clk_low_ps / 3) * 1ps);
    rst_n = 1'b0;
    flush_streams();
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #((clk_high_ps / 2) * 1ps);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(int low_cycles, logic check_status = 1'b0);
    logic [31:0] status;
    @(posedge clk);
    core_reset_assert();
    if (check_status) begin
      repeat (6) @(posedge hclk);
      read_status(status);
      if (!status[STATUS_CORE_RESET] || status[STATUS_LOADED])
        report_error($sformatf("STATUS %h in core reset, CORE_RESET 1 and LOADED 0 expected",
                               status));
    end
    while (reset_age < low_cycles) @(posedge clk);
    core_reset_release();
  endtask

  // hresetn is synchronous to hclk; the first access follows in the next cycle
  task automatic ahb_reset_pulse(int low_cycles);
    if ($realtime != ahb_last_edge) @(posedge hclk);
    #50ps;
    hresetn    = 1'b0;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    repeat (low_cycles) begin
      @(posedge hclk);
      if (!ahb_hreadyout) report_error("hreadyout low in AHB reset");
    end
    #50ps;
    hresetn = 1'b1;
    foreach (master_table[w]) master_table[w] = '0;
  endtask

  // Write in the first cycle after the release, with a read of ID pipelined
  // behind it. A CTRL write may take its one wait state, which holds the read's
  // address phase, unless no_wait is set.
  task automatic ahb_first_access(logic [11:0] address, logic [31:0] data, logic read_back = 1'b1,
                                  logic no_wait = 1'b0);
    int waits;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = 1'b1;
    ahb_hsize  = SIZE_WORD;
    @(posedge hclk);
    if (!ahb_hreadyout) report_error("hreadyout low in the first cycle after reset");
    #50ps;
    ahb_haddr  = ADDR_ID;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    waits = 0;
    do begin
      @(posedge hclk);
      if (!ahb_hreadyout) waits++;
    end while (!ahb_hreadyout && waits < 4);
    if (ahb_hresp || waits > ((address == ADDR_CTRL && !no_wait) ? 1 : 0))
      report_error($sformatf("first write after reset: %0d waits, resp %b", waits, ahb_hresp));
    #50ps;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0;
    @(posedge hclk);
    ahb_last_edge = $realtime;
    if (!ahb_hreadyout || ahb_hresp || ahb_hrdata !== ID_VALUE)
      report_error($sformatf("ID read after reset: %h ready %b resp %b", ahb_hrdata,
                             ahb_hreadyout, ahb_hresp));
    if (read_back) ahb_expect(address, data);
  endtask

  // --------------------------------------------------------------------------
  // Bring-up
  // --------------------------------------------------------------------------

  // A run may hold several tests, each starting from its own bring-up
  task automatic bring_up(table_t words);
    source_gap_pct = '{0, 0};
    source_pause = '{1'b0, 1'b0};
    sink_gap_pct = 0;
    sink_stall = 1'b0;
    stall_expected = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (24) @(posedge clk);
    core_reset_release();
    repeat (4) @(posedge hclk);
    #50ps;
    hresetn = 1'b1;
    @(posedge hclk);
    ahb_last_edge = $realtime;
    ahb_expect(ADDR_ID, ID_VALUE);
    wait_commit(0);
    ahb_expect(ADDR_STATUS, 32'h0, 32'h7);
    load_table(words);
  endtask

  // --------------------------------------------------------------------------
  // Workload: cycles per diagonal in the steady state of long reads
  // --------------------------------------------------------------------------

  // Repeats of one read follow each other with no gap, so that their score
  // beats come one read period apart. The first read starts from an idle
  // array and is left out. Requests go to the trace units in turn, so where
  // a read's trace count is not a multiple of three its repeats start on
  // different units. The span is taken over three periods, after which the
  // units come round again.
  task automatic read_span(frame_t template_frames[$], frame_t complement_frames[$],
                           int repeats, bit stays, output int span);
    score_cycles.delete();
    for (int r = 0; r < repeats; r++) send_read(template_frames, complement_frames);
    if (stays && expect_queue[$].count != 16'd2)
      report_error($sformatf("read of stays gives %0d bases in the model, the origin's 2 intended",
                             expect_queue[$].count));
    wait_idle();
    if (score_cycles.size() != repeats) begin
      report_error($sformatf("%0d score beats for %0d reads", score_cycles.size(), repeats));
      span = 0;
      return;
    end
    span = int'(score_cycles[repeats - 1] - score_cycles[1]);
  endtask

  // The two lengths differ by three segments, so that both reads end at the
  // same offset in a segment with as many traces modulo three, and whatever
  // the end of a read costs is the same in both. The difference of their
  // spans then counts run slots alone, and must be one slot for each
  // diagonal of the difference.
  //
  // Spans are counted in whole slots. A trace makes at most one step a
  // slot, but its bank read waits for a cycle in which the bank is not
  // written and no older trace reads, so a score beat can move by a cycle
  // with the writes and reads around it. The last repeat, with no read after
  // it, often ends a cycle early. A span more than a cycle away from whole
  // slots is an error, because its rounding would then be a guess.
  localparam int WORKLOAD_REPEATS = 5;

  // +output_gap=P holds the output for one stretch of 40P cycles in every
  // 4000, to see the count fail. The trace units ride out stretches of 400
  // cycles, and 800 (P = 20) hold slots. Random one-cycle gaps hold no slot,
  // even at 95%, because these reads need about one beat in 150 cycles.
  int workload_gap_pct = 0;
  bit workload_gap_on  = 1'b0;

  always @(posedge clk)
    if (workload_gap_on) sink_stall <= int'(cycle % 4000) < 40 * workload_gap_pct;

  task automatic diagonal_cost(bit stays, output int extra_slots, output int extra_diagonals);
    frame_t template_frames[$];
    frame_t complement_frames[$];
    int lengths[2];
    int diagonals[2];
    int spans[2];
    int slots[2];
    int periods;
    string kind;
    lengths = '{160, 160 + 3 * SEGMENT_LENGTH};
    periods = WORKLOAD_REPEATS - 2;
    kind = stays ? "single-strand stays" : "sequence-derived";
    for (int k = 0; k < 2; k++) begin
      diagonals[k] = 2 * lengths[k] - 1;
      if (stays) begin
        template_frames.delete();
        complement_frames.delete();
        repeat (lengths[k]) begin
          template_frames.push_back(uniform_frame(random_byte(-20, 20)));
          complement_frames.push_back(uniform_frame(random_byte(-20, 20)));
        end
      end else begin
        derived_read_sized(lengths[k], lengths[k], template_frames, complement_frames);
      end
      workload_gap_on = (workload_gap_pct > 0);
      read_span(template_frames, complement_frames, WORKLOAD_REPEATS, stays, spans[k]);
      workload_gap_on = 1'b0;
      wait_cycles(1);
      sink_stall = 1'b0;

      slots[k] = (spans[k] + 2) / 4;
      if (spans[k] < 4 * slots[k] - 1 || spans[k] > 4 * slots[k] + 1)
        report_error($sformatf("%s reads at %0d diagonals: a span of %0d cycles, not within a cycle of whole slots",
                               kind, diagonals[k], spans[k]));
    end
    extra_slots = slots[1] - slots[0];
    extra_diagonals = periods * (diagonals[1] - diagonals[0]);
    $display("%s: %0d cycles (%0d slots) over %0d read periods at %0d diagonals, %0d (%0d) at %0d, %0d slots for %0d more diagonals",
             kind, spans[0], slots[0], periods, diagonals[0], spans[1], slots[1], diagonals[1],
             extra_slots, extra_diagonals);
    if (extra_slots != extra_diagonals)
      report_error($sformatf("%s reads: %0d slots for %0d more diagonals, exactly one a diagonal specified",
                             kind, extra_slots, extra_diagonals));
  endtask

  // Sequence-derived reads, whose traces step back mostly two diagonals a
  // step, and reads of single-strand stays alone, whose traces take one step
  // a diagonal and so hold their first diagonal longest.
  task automatic test_workload();
    table_t words;
    int derived_slots;
    int derived_diagonals;
    int stay_slots;
    int stay_diagonals;
    real derived_cost;
    real stay_cost;
    void'($value$plusargs("output_gap=%d", workload_gap_pct));
    likelihood_table(words);
    bring_up(words);
    hold_watch = (workload_gap_pct == 0);
    diagonal_cost(1'b0, derived_slots, derived_diagonals);
    stay_table(words);
    load_table(words);
    diagonal_cost(1'b1, stay_slots, stay_diagonals);
    if (hold_watch) report_holds();
    hold_watch = 1'b0;
    derived_cost = 4.0 * real'(derived_slots) / real'(derived_diagonals);
    stay_cost = 4.0 * real'(stay_slots) / real'(stay_diagonals);
    $display("FIGURE diagonal_cycles %0.2f", (derived_cost > stay_cost) ? derived_cost : stay_cost);
  endtask

  // --------------------------------------------------------------------------
  // Random traffic with gaps on every channel
  // --------------------------------------------------------------------------

  task automatic test_random();
    table_t words;
    if ($urandom_range(1)) typical_table(words);
    else random_table(-128, 127, words);
    bring_up(words);
    for (int r = 0; r < 14; r++) begin
      int template_length;
      int complement_length;
      template_length = 1 + int'($urandom_range(90));
      complement_length = ($urandom_range(2) == 0) ? template_length
                                                   : 1 + int'($urandom_range(90));
      source_gap_pct[0] = int'($urandom_range(60));
      source_gap_pct[1] = int'($urandom_range(60));
      sink_gap_pct = int'($urandom_range(70));
      send_random_read(template_length, complement_length);
      if ($urandom_range(3) == 0) wait_cycles(int'($urandom_range(400)));
    end
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Short reads and very unequal strands
  // --------------------------------------------------------------------------

  task automatic test_short();
    table_t words;
    int lengths[12][2] = '{'{1, 1}, '{1, 1}, '{1, 2}, '{2, 1}, '{1, 1}, '{3, 5}, '{47, 20},
                           '{1, 60}, '{60, 1}, '{150, 6}, '{5, 140}, '{2, 2}};
    typical_table(words);
    bring_up(words);
    foreach (lengths[r]) send_random_read(lengths[r][0], lengths[r][1]);
    wait_idle();
    sink_gap_pct = 50;
    source_gap_pct[0] = 30;
    for (int r = 0; r < 8; r++) send_random_read(1 + int'($urandom_range(3)), 1 + int'($urandom_range(3)));
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Long reads that take the band to both lattice ends
  // --------------------------------------------------------------------------

  // Once rule 1 makes the band follow the end of the complement, it shifts on
  // every diagonal and complement frame j stays at position Nc - 1 - j. With
  // 86 x 40 frames that lasts until the template end stops the band at
  // diagonal 89, past e(0) = 73, where the first trace starts. The read
  // ends on diagonal 124, past e(1) = 103, so that trace is a segment trace
  // of its own.
  task automatic send_column_read(int position, int state);
    frame_t template_frames[$];
    frame_t complement_frames[$];
    djd_model_pkg::djd_entry_t best;
    int start;
    column_read(86, 40, 39 - position, state, template_frames, complement_frames);
    send_read(template_frames, complement_frames);
    start = expect_queue[$].trace_start[0];
    best = expect_queue[$].trace_best[0];
    if (start != trace_start(0) || expect_queue[$].trace_start.size() != 3)
      report_error($sformatf("column read: %0d traces in the model, the first from diagonal %0d",
                             expect_queue[$].trace_start.size(), start));
    else if (start - expect_queue[$].lo[start] != 39)
      report_error($sformatf("column read: band bottom at complement frame %0d on diagonal %0d",
                             start - expect_queue[$].lo[start], start));
    if (!best.valid || int'(best.position) != position || int'(best.state) != state)
      report_error($sformatf("column read: first trace starts at position %0d state %0d, not %0d and %0d",
                             best.position, best.state, position, state));
  endtask

  task automatic test_long();
    table_t words;
    typical_table(words);
    bring_up(words);
    send_random_read(320, 300);
    send_random_read(360, 220);
    send_random_read(200, 380);
    wait_idle();

    // first trace start in every tile, in states of every phase
    column_table(words);
    load_table(words);
    for (int tile = 0; tile < TILES; tile++)
      send_column_read(3 * tile + tile % 3, 4 * ((tile + 1) % 4) + tile % 4);
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Input starvation and a long output stall
  // --------------------------------------------------------------------------

  task automatic wait_sent(int channel, int frames);
    int start;
    start = source_sent[channel];
    wait (source_sent[channel] >= start + frames);
  endtask

  task automatic test_stall();
    table_t words;
    int accepted;
    typical_table(words);
    bring_up(words);

    // template runs dry in mid-read
    send_random_read(120, 110);
    wait_sent(0, 50);
    source_pause[0] = 1'b1;
    stall_expected = 1'b1;
    wait_cycles(1500);
    source_pause[0] = 1'b0;
    stall_expected = 1'b0;
    wait_idle();

    // then the complement
    send_random_read(100, 100);
    send_random_read(40, 45);
    wait_sent(1, 60);
    source_pause[1] = 1'b1;
    stall_expected = 1'b1;
    wait_cycles(1200);
    source_pause[1] = 1'b0;
    stall_expected = 1'b0;
    wait_idle();

    // output held for long enough that the store hold stops the array
    sink_stall = 1'b1;
    stall_expected = 1'b1;
    send_random_read(150, 150);
    send_random_read(30, 30);
    send_random_read(90, 60);
    wait_cycles(4000);
    sink_stall = 1'b0;
    stall_expected = 1'b0;
    wait_idle();

    // Output held while the frame buffers and the queues of read ends fill.
    // The three trace units take the short reads, and the array runs on to
    // the capture of the long read's first trace before the holds stop it,
    // about 90 template frames in all. The long read leaves frames over once
    // the 512-frame buffer is full, and the input must then stay closed.
    sink_stall = 1'b1;
    stall_expected = 1'b1;
    for (int r = 0; r < 8; r++) send_random_read(2 + r, 3 + r);
    send_random_read(700, 680);
    wait_cycles(2000);
    accepted = source_sent[0];
    wait_cycles(1000);
    if (source_queue[0].size() == 0 || source_sent[0] != accepted)
      report_error($sformatf("template input open during the output stall: %0d frames taken in its last 1000 cycles, %0d left",
                             source_sent[0] - accepted, source_queue[0].size()));
    sink_stall = 1'b0;
    stall_expected = 1'b0;
    wait_idle();

    // short random stalls on all channels
    source_gap_pct[0] = 70;
    source_gap_pct[1] = 70;
    sink_gap_pct = 85;
    for (int r = 0; r < 6; r++)
      send_random_read(20 + int'($urandom_range(30)), 20 + int'($urandom_range(30)));
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone, in mid-traffic
  // --------------------------------------------------------------------------

  // An AHB access right after the release, then a fresh commit
  task automatic recover_after_core_reset(table_t words, int expect_loaded = 0);
    ahb_write(ADDR_TABLE, words[0]);
    ahb_expect(ADDR_ID, ID_VALUE);
    wait_commit(expect_loaded);
    ahb_write(ADDR_CTRL, 32'h1);
    wait_commit();
    tile_table = words;
  endtask

  task automatic test_reset_core();
    table_t words;
    int template_start;
    int complement_start;
    int checked;
    int release_points[4];
    release_points = '{10, clk_high_ps / 2, clk_high_ps + 10, clk_high_ps + clk_low_ps - 10};
    typical_table(words);
    bring_up(words);

    // mid-beat on the template channel, with the status read in reset
    send_random_read(80, 80);
    wait_sent(0, 30);
    wait (tpl_axis_tvalid);
    core_reset_pulse(40, 1'b1);
    send_random_read(20, 30);
    recover_after_core_reset(words);
    wait_idle();

    // mid-beat on the complement channel at the minimum width, a beat offered at the release
    send_random_read(60, 70);
    wait_sent(1, 20);
    wait (cpl_axis_tvalid);
    @(posedge clk);
    core_reset_assert();
    send_random_read(25, 25);
    while (reset_age < 16) @(posedge clk);
    core_reset_release();
    #1ps;
    @(posedge clk);
    if (!tpl_axis_tvalid || !cpl_axis_tvalid)
      report_error("no beat offered in the first cycle after the core reset");
    recover_after_core_reset(words);
    wait_idle();

    // during a long output stall, with a beat held on the base channel
    sink_stall = 1'b1;
    stall_expected = 1'b1;
    send_random_read(140, 140);
    wait_cycles(2500);
    if (!base_axis_tvalid) report_error("no base beat waiting in the output stall");
    core_reset_pulse(16);
    sink_stall = 1'b0;
    stall_expected = 1'b0;
    send_random_read(50, 50);
    recover_after_core_reset(words);
    wait_idle();

    // during input starvation
    send_random_read(100, 100);
    wait_sent(1, 40);
    source_pause[1] = 1'b1;
    stall_expected = 1'b1;
    wait_cycles(600);
    core_reset_pulse(20);
    source_pause[1] = 1'b0;
    stall_expected = 1'b0;
    send_random_read(64, 64);
    recover_after_core_reset(words);
    wait_idle();

    // template read ended while its complement is in mid-read
    source_gap_pct[1] = 80;
    template_start = source_sent[0];
    complement_start = source_sent[1];
    send_random_read(24, 60);
    send_random_read(30, 30);
    wait (source_sent[0] >= template_start + 26 && source_sent[1] >= complement_start + 30);
    if (source_sent[1] >= complement_start + 60)
      report_error("complement read ended before the reset");
    core_reset_pulse(18);
    source_gap_pct[1] = 0;
    for (int r = 0; r < 3; r++) send_random_read(10 + 10 * r, 40 - 10 * r);
    recover_after_core_reset(words);
    wait_idle();

    // racing a commit at several delays
    for (int delay = 0; delay < 4; delay++) begin
      send_random_read(30, 30);
      wait_idle();
      ahb_write(ADDR_CTRL, 32'h1);
      repeat (1 + 3 * delay) @(posedge hclk);
      core_reset_pulse(16 + delay);
      wait_commit(-1);
      ahb_write(ADDR_CTRL, 32'h1);
      wait_commit();
      send_random_read(30, 34);
      wait_idle();
    end

    // release at points across the clock period, with beats offered
    foreach (release_points[r]) begin
      send_random_read(40, 36);
      wait_sent(0, 12);
      @(posedge clk);
      core_reset_assert();
      send_random_read(22, 26);
      while (reset_age < 16) @(posedge clk);
      #(release_points[r] * 1ps);
      rst_n = 1'b1;
      recover_after_core_reset(words);
      wait_idle();
    end

    // test mode takes the core reset past its synchronizer
    test_mode = 1'b1;
    send_random_read(40, 40);
    wait_sent(0, 20);
    core_reset_pulse(16);
    send_random_read(36, 30);
    recover_after_core_reset(words);
    wait_idle();
    test_mode = 1'b0;

    // no read starts after a core reset until the next commit
    core_reset_pulse(16);
    send_random_read(12, 12);
    checked = reads_checked;
    stall_expected = 1'b1;
    wait_cycles(2000);
    if (reads_checked != checked || expect_queue.size() != 1)
      report_error("a read was decoded before the table was committed again");
    stall_expected = 1'b0;
    ahb_write(ADDR_CTRL, 32'h1);
    wait_commit();
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // AHB reset alone, in mid-traffic
  // --------------------------------------------------------------------------

  task automatic test_reset_ahb();
    table_t words;
    table_t other;
    logic [31:0] status;
    typical_table(words);
    bring_up(words);

    // reads go on with the tiles' table
    sink_gap_pct = 30;
    send_random_read(90, 90);
    send_random_read(40, 50);
    wait_cycles(300);
    ahb_reset_pulse(3);
    ahb_first_access(ADDR_TABLE + 12'd12, 32'h5A5A_0F0F);
    master_table[3] = 32'h5A5A_0F0F;
    for (int w = 0; w < 28; w++) ahb_expect(ADDR_TABLE + 12'(4 * w), master_table[w]);
    ahb_expect(ADDR_STATUS, 32'h2, 32'h7);
    send_random_read(30, 30);
    wait_idle();

    // racing a commit: the bench writes and commits again afterwards
    for (int delay = 0; delay < 4; delay++) begin
      typical_table(other);
      write_table(other);
      ahb_write(ADDR_CTRL, 32'h1);
      repeat (1 + 4 * delay) @(posedge hclk);
      ahb_reset_pulse(2);
      ahb_first_access(ADDR_CTRL, 32'h0, 1'b0);
      ahb_expect(ADDR_TABLE + 12'd4, 32'h0);
      wait_commit(-1);
      load_table(other);
      send_random_read(24, 28);
      wait_idle();
    end

    // both resets together, then traffic
    send_random_read(60, 60);
    wait_cycles(200);
    fork
      core_reset_pulse(20);
      ahb_reset_pulse(5);
    join
    load_table(words);
    send_random_read(33, 31);
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Table commits and the lock
  // --------------------------------------------------------------------------

  task automatic test_commit();
    table_t first;
    table_t second;
    logic [31:0] status;
    logic [31:0] data;
    typical_table(first);
    bring_up(first);

    // registers
    ahb_expect(ADDR_CTRL, 32'h0);
    ahb_write(12'h040, 32'hFFFF_FFFF);
    ahb_expect(12'h040, 32'h0);
    ahb_write(ADDR_ID, 32'h0);
    ahb_expect(ADDR_ID, ID_VALUE);

    // byte lanes
    ahb_write(ADDR_TABLE + 12'd108, 32'h1122_3344);
    ahb_write(ADDR_TABLE + 12'd109, 32'h0000_AA00, 1'b0, SIZE_BYTE);
    ahb_expect(ADDR_TABLE + 12'd108, 32'h1122_AA44);
    ahb_write(ADDR_TABLE + 12'd110, 32'hBBCC_0000, 1'b0, SIZE_HALF);
    ahb_expect(ADDR_TABLE + 12'd108, 32'hBBCC_AA44);
    ahb_write(ADDR_TABLE + 12'd108, first[27]);

    // commits between reads with different tables
    for (int r = 0; r < 3; r++) send_random_read(30 + 10 * r, 30);
    wait_idle();
    random_table(-128, 127, second);
    load_table(second);
    for (int r = 0; r < 3; r++) send_random_read(30, 30 + 10 * r);
    wait_idle();

    // lock while the commit waits for a read to finish
    send_random_read(120, 120);
    wait_cycles(100);
    ahb_write(ADDR_CTRL, 32'h1);
    read_status(status);
    if (!status[STATUS_BUSY]) report_error("STATUS.BUSY clear after a commit request");
    ahb_write(ADDR_TABLE + 12'd28, ~second[7], 1'b1);
    ahb_write(ADDR_TABLE + 12'd29, 32'h0000_FF00, 1'b1, SIZE_BYTE);
    ahb_write(ADDR_CTRL, 32'h1, 1'b1);
    ahb_write(ADDR_CTRL, 32'h0, 1'b0);
    ahb_write(12'h040, 32'h1, 1'b0);
    ahb_expect(ADDR_TABLE + 12'd28, second[7]);
    ahb_expect(ADDR_STATUS, 32'h1, 32'h5);
    wait_commit();
    ahb_write(ADDR_TABLE + 12'd28, second[7]);
    wait_idle();

    // back-to-back commits and a commit racing read starts
    ahb_write(ADDR_CTRL, 32'h1);
    wait_commit();
    ahb_write(ADDR_CTRL, 32'h1);
    send_random_read(20, 20);
    send_random_read(21, 19);
    wait_commit();
    wait_idle();
    typical_table(first);
    load_table(first);
    for (int r = 0; r < 3; r++) send_random_read(26 + r, 26 + r);
    wait_idle();

    // copy timing at the register bus
    check_commit_timing();
  endtask

  // --------------------------------------------------------------------------
  // Commit timing at the register bus
  // --------------------------------------------------------------------------

  // Edges of clk counted from the hclk edge that ends the CTRL write's data
  // phase, for an idle array
  localparam int COPY_START_FIRST = 6;
  localparam int COPY_START_LAST  = 9;
  localparam int COPY_EDGES       = 32;
  localparam int ACK_FALL_FIRST   = 3;
  localparam int ACK_FALL_LAST    = 4;
  localparam int BUSY_TAIL        = 2;
  localparam int COMMIT_TRIALS    = 12;

  realtime commit_clk_edges[$];
  bit      commit_recording = 1'b0;

  always @(posedge clk) if (commit_recording) commit_clk_edges.push_back($realtime);

  // Numbers of the clk edges in [from, to], the first edge at or after the
  // reference being edge 1. Both ends are closed because an edge of each
  // clock at the same time may fall on either side in the simulator.
  function automatic void edges_between(realtime reference, realtime from, realtime to,
                                        output int first, output int last);
    int number;
    number = 0;
    first  = 0;
    last   = -1;
    foreach (commit_clk_edges[e]) begin
      if (commit_clk_edges[e] < reference) continue;
      number++;
      if (commit_clk_edges[e] >= from && commit_clk_edges[e] <= to) begin
        if (first == 0) first = number;
        last = number;
      end
    end
  endfunction

  // A flag that a transfer sees first when its address phase ends at hclk
  // edge a changed between edges a-3 and a-2. The simulator has no
  // metastability, so the synchronizer never adds its spare edge.
  function automatic realtime window_start(realtime edges[$], int seen_at);
    return (seen_at >= 3) ? edges[seen_at - 3] : 0.0;
  endfunction

  function automatic realtime window_end(realtime edges[$], int seen_at);
    return (seen_at >= 2) ? edges[seen_at - 2] : 0.0;
  endfunction

  // A commit with a STATUS read in every hclk cycle behind the CTRL write.
  // Read a is the one whose address phase ends at edges[a]; the write's ends
  // at edges[0] and its data phase at edges[1].
  task automatic commit_status_trial(int trial);
    realtime     edges[$];
    logic [31:0] status[int];
    int          fall_at;
    int          rise_at;
    int          free_at;
    int          fall_first, fall_last;
    int          rise_first, rise_last;
    int          ack_first, ack_last;
    int          low, high;
    int          a;
    logic        loaded;

    commit_clk_edges.delete();
    commit_recording = 1'b1;
    if ($realtime != ahb_last_edge) @(posedge hclk);
    #50ps;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = ADDR_CTRL;
    ahb_hwrite = 1'b1;
    ahb_hsize  = SIZE_WORD;
    @(posedge hclk);
    edges.push_back($realtime);
    #50ps;
    ahb_haddr  = ADDR_STATUS;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h1;

    // poll until BUSY reads 0
    free_at = -1;
    a = 0;
    while (free_at < 0 && a < 80) begin
      @(posedge hclk);
      a++;
      edges.push_back($realtime);
      if (!ahb_hreadyout || ahb_hresp)
        report_error($sformatf("commit trial %0d: wait state or ERROR at hclk edge %0d", trial, a));
      if (a >= 2) begin
        status[a - 1] = ahb_hrdata;
        if (!ahb_hrdata[STATUS_BUSY]) free_at = a - 1;
      end
      #50ps;
      ahb_hwdata = 32'h0;
    end
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    ahb_last_edge = $realtime;
    commit_recording = 1'b0;
    if (free_at < 0) begin
      report_error($sformatf("commit trial %0d: BUSY still 1 after %0d reads", trial, a));
      return;
    end

    // LOADED reads 1, then 0 during the copy, then 1 again
    fall_at = -1;
    rise_at = -1;
    loaded  = 1'b1;
    for (int r = 1; r <= free_at; r++) begin
      if (status[r][STATUS_LOADED] !== loaded) begin
        if (loaded && fall_at < 0) fall_at = r;
        else if (!loaded && rise_at < 0) rise_at = r;
        else report_error($sformatf("commit trial %0d: LOADED changed again in read %0d", trial, r));
        loaded = status[r][STATUS_LOADED];
      end
    end
    if (fall_at < 0 || rise_at < 0) begin
      report_error($sformatf("commit trial %0d: LOADED did not read 1, 0, 1 before BUSY fell (fell in read %0d, rose in %0d)",
                             trial, fall_at, rise_at));
      return;
    end

    edges_between(edges[1], window_start(edges, fall_at), window_end(edges, fall_at),
                  fall_first, fall_last);
    edges_between(edges[1], window_start(edges, rise_at), window_end(edges, rise_at),
                  rise_first, rise_last);
    if (fall_last < COPY_START_FIRST || fall_first > COPY_START_LAST)
      report_error($sformatf("commit trial %0d: table_loaded fell at clk edge %0d to %0d, %0d to %0d specified",
                             trial, fall_first, fall_last, COPY_START_FIRST, COPY_START_LAST));
    if (rise_last < COPY_START_FIRST + COPY_EDGES || rise_first > COPY_START_LAST + COPY_EDGES)
      report_error($sformatf("commit trial %0d: table_loaded rose at clk edge %0d to %0d, %0d to %0d specified",
                             trial, rise_first, rise_last, COPY_START_FIRST + COPY_EDGES,
                             COPY_START_LAST + COPY_EDGES));
    low  = (rise_first - COPY_EDGES > fall_first) ? rise_first - COPY_EDGES : fall_first;
    high = (rise_last - COPY_EDGES < fall_last) ? rise_last - COPY_EDGES : fall_last;
    if (low > high)
      report_error($sformatf("commit trial %0d: table_loaded low from clk edge %0d-%0d to %0d-%0d, not %0d edges",
                             trial, fall_first, fall_last, rise_first, rise_last, COPY_EDGES));

    // The request falls at the edge of the first read that sees LOADED,
    // because both flags cross at the same edges here. BUSY falls two reads
    // after the first one that sees the acknowledge low.
    edges_between(edges[rise_at], window_start(edges, free_at - BUSY_TAIL),
                  window_end(edges, free_at - BUSY_TAIL), ack_first, ack_last);
    if (ack_last < ACK_FALL_FIRST || ack_first > ACK_FALL_LAST)
      report_error($sformatf("commit trial %0d: the acknowledge fell at clk edge %0d to %0d after the request, %0d to %0d specified",
                             trial, ack_first, ack_last, ACK_FALL_FIRST, ACK_FALL_LAST));
  endtask

  // A commit with a TABLE write behind the CTRL write, repeated until one is
  // taken. A refused write takes two cycles, so the probes' address phases
  // end at every second hclk edge.
  task automatic commit_lock_trial(int trial);
    realtime edges[$];
    int      in_flight;
    int      taken_at;
    int      refused_at;
    int      ack_first, ack_last;
    int      fall_low, fall_high;
    int      e;

    commit_clk_edges.delete();
    commit_recording = 1'b1;
    if ($realtime != ahb_last_edge) @(posedge hclk);
    #50ps;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = ADDR_CTRL;
    ahb_hwrite = 1'b1;
    ahb_hsize  = SIZE_WORD;
    @(posedge hclk);
    edges.push_back($realtime);
    #50ps;
    ahb_haddr  = ADDR_TABLE;
    ahb_hwdata = 32'h1;

    // in_flight is the address edge of the transfer in its data phase
    in_flight  = 0;
    taken_at   = -1;
    refused_at = -1;
    e = 0;
    while (taken_at < 0 && e < 80) begin
      @(posedge hclk);
      e++;
      edges.push_back($realtime);
      if (ahb_hreadyout) begin
        if (in_flight == 0 && ahb_hresp)
          report_error($sformatf("commit trial %0d: CTRL write refused", trial));
        else if (in_flight > 0 && ahb_hresp) refused_at = in_flight;
        else if (in_flight > 0) taken_at = in_flight;
        in_flight = e;
      end else if (!ahb_hresp) begin
        report_error($sformatf("commit trial %0d: OKAY wait state on a TABLE write", trial));
      end
      #50ps;
      ahb_hwdata = master_table[0];
      if (taken_at >= 0) begin
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
      end
    end
    @(posedge hclk);
    if (!ahb_hreadyout || ahb_hresp)
      report_error($sformatf("commit trial %0d: TABLE write after the first one taken refused", trial));
    ahb_last_edge = $realtime;
    commit_recording = 1'b0;
    if (taken_at < 0 || refused_at != taken_at - 2) begin
      report_error($sformatf("commit trial %0d: no TABLE write taken after a refused one (taken %0d, refused %0d)",
                             trial, taken_at, refused_at));
      return;
    end

    // The lock holds until BUSY reads 0, so the write taken is the first
    // that reads BUSY 0, and the acknowledge fell where a transfer two or
    // three hclk cycles earlier first sees it.
    edges_between(edges[1], window_start(edges, taken_at - BUSY_TAIL - 1),
                  window_end(edges, taken_at - BUSY_TAIL), ack_first, ack_last);
    ack_fall_range(edges, fall_low, fall_high);
    if (ack_last < fall_low || ack_first > fall_high)
      report_error($sformatf("commit trial %0d: TABLE writes taken from the acknowledge's fall at clk edge %0d to %0d, %0d to %0d for a copy ending on %0d to %0d",
                             trial, ack_first, ack_last, fall_low, fall_high,
                             COPY_START_FIRST + COPY_EDGES, COPY_START_LAST + COPY_EDGES));
  endtask

  // Time of clk edge n after the reference, the first at or after it being 1
  function automatic realtime clk_edge_time(realtime reference, int n);
    int number;
    number = 0;
    foreach (commit_clk_edges[e]) begin
      if (commit_clk_edges[e] < reference) continue;
      number++;
      if (number == n) return commit_clk_edges[e];
    end
    return 1.0e12;
  endfunction

  function automatic int clk_edge_number(realtime reference, realtime at);
    int number;
    number = 0;
    foreach (commit_clk_edges[e])
      if (commit_clk_edges[e] >= reference && commit_clk_edges[e] <= at) number++;
    return number;
  endfunction

  // Edges after the CTRL data phase on which the acknowledge can fall: the
  // request falls at the hclk edge that first sees the rise at the copy's
  // end, and the acknowledge at the third or fourth clk edge after that.
  function automatic void ack_fall_range(realtime edges[$], output int low, output int high);
    realtime rise_time;
    int      number;
    low  = 1000;
    high = -1;
    for (int rise = COPY_START_FIRST + COPY_EDGES; rise <= COPY_START_LAST + COPY_EDGES; rise++) begin
      rise_time = clk_edge_time(edges[1], rise);
      for (int a = 3; a < edges.size(); a++) begin
        if (rise_time < edges[a - 3] || rise_time > edges[a - 2]) continue;
        for (int fall = ACK_FALL_FIRST; fall <= ACK_FALL_LAST; fall++) begin
          number = clk_edge_number(edges[1], clk_edge_time(edges[a], fall));
          if (number < low) low = number;
          if (number > high) high = number;
        end
      end
    end
  endfunction

  // Commits of an idle array at spread alignments of the clocks and the
  // loop phase
  task automatic check_commit_timing();
    logic [31:0] status;
    wait_idle();
    read_status(status);
    if (status[STATUS_BUSY] || !status[STATUS_LOADED])
      report_error($sformatf("STATUS %h before the commit timing trials", status));
    for (int trial = 0; trial < COMMIT_TRIALS; trial++) begin
      wait_cycles(1 + 5 * trial);
      commit_status_trial(trial);
      wait_cycles(3 + 7 * trial);
      commit_lock_trial(trial);
      wait_commit();
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets around the end of a copy
  // --------------------------------------------------------------------------

  // Table A is in the tiles when the commit of table B starts, and C is the
  // all-zero table that an AHB reset leaves in the master.
  localparam int PROBE_A            = 0;
  localparam int PROBE_B            = 1;
  localparam int PROBE_C            = 2;
  localparam int PROBE_WAIT         = 3000;
  localparam int POLL_LIMIT         = 160;
  localparam int AHB_RESET_FIRST    = 6;
  localparam int AHB_RESET_LAST     = 20;
  localparam int SETTLE_READS       = 12;

  table_t      probe_tables[3];
  frame_t      probe_template[$];
  frame_t      probe_complement[$];
  logic [31:0] poll_status[$];
  realtime     poll_times[$];
  int unsigned poll_cycles[$];
  int unsigned poll_data_cycle;
  bit          poll_started = 1'b0;
  bit          reset_pending = 1'b0;

  function automatic bit results_differ(expected_read first, expected_read second);
    if (first.count != second.count || first.bases.size() != second.bases.size()) return 1'b1;
    foreach (first.bases[q]) if (first.bases[q] != second.bases[q]) return 1'b1;
    return first.end_valid && second.end_valid && first.score != second.score;
  endfunction

  // A read whose result differs with each of the three tables
  task automatic choose_probe();
    expected_read results[3];
    bit distinct;
    typical_table(probe_tables[PROBE_A]);
    random_table(-128, 127, probe_tables[PROBE_B]);
    for (int w = 0; w < 28; w++) probe_tables[PROBE_C][w] = '0;
    for (int attempt = 0; attempt < 20; attempt++) begin
      random_read(36, 36, probe_template, probe_complement);
      foreach (results[t]) begin
        results[t] = new();
        reference_model::decode(probe_template, probe_complement, probe_tables[t], results[t]);
      end
      distinct = results_differ(results[0], results[1]) && results_differ(results[0], results[2])
                 && results_differ(results[1], results[2]);
      if (distinct) return;
    end
    report_error("no read found whose result tells tables A, B and C apart");
  endtask

  // The read is checked against the table used, or against the other one
  // where either is allowed.
  task automatic send_probe_read(int used, int other = -1);
    expected_read alternate;
    int id;
    tile_table = probe_tables[used];
    id = next_read_id;
    send_read(probe_template, probe_complement);
    if (other >= 0) begin
      alternate = new();
      alternate.id = id;
      alternate.template_length = probe_template.size();
      alternate.complement_length = probe_complement.size();
      reference_model::decode(probe_template, probe_complement, probe_tables[other], alternate);
      alternates[id].push_back(alternate);
    end
  endtask

  // A read that never comes out is reported, and the core is reset so that
  // the next case starts from a known state.
  task automatic finish_probe(string what);
    int waited;
    waited = 0;
    stall_expected = 1'b1;
    while (expect_queue.size() != 0 && waited < PROBE_WAIT) begin
      @(posedge clk);
      waited++;
    end
    stall_expected = 1'b0;
    if (expect_queue.size() != 0) begin
      report_error($sformatf("%s: no read decoded in %0d cycles", what, PROBE_WAIT));
      core_reset_pulse(16);
      tile_table = probe_tables[PROBE_A];
    end
  endtask

  // STATUS read in every hclk cycle, behind a CTRL write that sets COMMIT
  // when commit is set. Polling stops once tail reads in a row have read
  // BUSY 0 and CORE_RESET 0 with no reset pending.
  task automatic poll_status_every_cycle(bit commit, int tail);
    int a;
    int quiet;
    int unsigned address_cycle;
    realtime address_time;
    poll_status.delete();
    poll_times.delete();
    poll_cycles.delete();
    if ($realtime != ahb_last_edge) @(posedge hclk);
    #50ps;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hsize  = SIZE_WORD;
    ahb_haddr  = commit ? ADDR_CTRL : ADDR_STATUS;
    ahb_hwrite = commit;
    if (commit) begin
      @(posedge hclk);
      #50ps;
      ahb_haddr  = ADDR_STATUS;
      ahb_hwrite = 1'b0;
      ahb_hwdata = 32'h1;
    end

    a = 0;
    quiet = 0;
    while (quiet < tail && a < POLL_LIMIT) begin
      @(posedge hclk);
      a++;
      if (a == 1) begin
        poll_data_cycle = cycle;
        poll_started = 1'b1;
      end
      if (!ahb_hreadyout || ahb_hresp)
        report_error($sformatf("STATUS poll: wait state or ERROR at hclk edge %0d", a));
      if (a >= 2) begin
        poll_status.push_back(ahb_hrdata);
        poll_times.push_back(address_time);
        poll_cycles.push_back(address_cycle);
        if (!ahb_hrdata[STATUS_BUSY] && !ahb_hrdata[STATUS_CORE_RESET] && !reset_pending) quiet++;
        else quiet = 0;
      end
      address_time = $realtime;
      address_cycle = cycle;
      #50ps;
      ahb_hwdata = 32'h0;
    end
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    ahb_last_edge = $realtime;
    poll_started = 1'b0;
  endtask

  // First read of the poll with BUSY 0, and whether BUSY read 1 after it
  function automatic int first_free(string what);
    int free;
    free = -1;
    foreach (poll_status[r]) begin
      if (free < 0 && !poll_status[r][STATUS_BUSY]) free = r;
      else if (free >= 0 && poll_status[r][STATUS_BUSY]) begin
        report_error($sformatf("%s: BUSY read 0 in read %0d and 1 again in read %0d (STATUS %h)",
                               what, free, r, poll_status[r]));
        break;
      end
    end
    if (free < 0)
      report_error($sformatf("%s: BUSY still 1 after %0d reads", what, poll_status.size()));
    return free;
  endfunction

  // A core reset at each clk edge from the copy's end to the fall of BUSY,
  // counted from the hclk edge that ends the CTRL write's data phase
  task automatic test_commit_core_reset();
    int free;
    int last_offset;
    int with_busy;
    int after_commit;
    bit seen_with_busy;
    string what;
    choose_probe();
    bring_up(probe_tables[PROBE_A]);

    // where BUSY falls without a reset
    write_table(probe_tables[PROBE_B]);
    reset_pending = 1'b0;
    poll_status_every_cycle(1'b1, 4);
    free = first_free("commit without a reset");
    if (free < 0) return;
    last_offset = int'(poll_cycles[free] - poll_data_cycle) + 2;
    tile_table = probe_tables[PROBE_B];

    with_busy = 0;
    after_commit = 0;
    for (int offset = COPY_START_FIRST + COPY_EDGES - 2; offset <= last_offset; offset++) begin
      what = $sformatf("core reset at clk edge %0d of the commit", offset);
      load_table(probe_tables[PROBE_A]);
      write_table(probe_tables[PROBE_B]);
      reset_pending = 1'b1;
      fork
        poll_status_every_cycle(1'b1, 4);
        begin
          wait (poll_started);
          while (int'(cycle - poll_data_cycle) < offset) @(posedge clk);
          core_reset_assert();
          while (reset_age < 16) @(posedge clk);
          core_reset_release();
          reset_pending = 1'b0;
        end
      join

      free = first_free(what);
      if (free < 0) begin
        core_reset_pulse(16);
        continue;
      end
      seen_with_busy = 1'b0;
      for (int r = 0; r < free; r++)
        if (poll_status[r][STATUS_CORE_RESET]) seen_with_busy = 1'b1;
      if (poll_status[free][STATUS_CORE_RESET])
        report_error($sformatf("%s: BUSY read 0 with CORE_RESET 1 (STATUS %h)", what,
                               poll_status[free]));

      if (seen_with_busy) begin
        // the commit completes after the reset
        with_busy++;
        if (!poll_status[free][STATUS_LOADED])
          report_error($sformatf("%s: CORE_RESET seen with BUSY 1, then BUSY fell with STATUS %h, LOADED 1 expected",
                                 what, poll_status[free]));
        send_probe_read(PROBE_B);
        finish_probe(what);
      end else begin
        // a reset after the commit: commit again
        after_commit++;
        if (!poll_status[free][STATUS_LOADED])
          report_error($sformatf("%s: BUSY fell with STATUS %h before the reset, LOADED 1 expected",
                                 what, poll_status[free]));
        if (poll_status[$][STATUS_LOADED])
          report_error($sformatf("%s: STATUS %h after a reset that followed the commit, LOADED 0 expected",
                                 what, poll_status[$]));
        send_probe_read(PROBE_B);
        ahb_write(ADDR_CTRL, 32'h1);
        wait_commit();
        finish_probe(what);
      end
    end
    $display("core resets at clk edges %0d to %0d of a commit: %0d seen with BUSY 1, %0d after BUSY fell",
             COPY_START_FIRST + COPY_EDGES - 2, last_offset, with_busy, after_commit);
  endtask

  // A one-cycle hresetn at each hclk edge around the copy's end. In the
  // first pass STATUS is read from the first cycle after the reset, and in
  // the second the all-zero master is committed in that cycle.
  task automatic test_commit_ahb_reset();
    logic [31:0] status;
    realtime     written;
    realtime     earliest;
    int          free;
    int          loaded_count;
    int          unloaded_count;
    string       what;
    choose_probe();
    bring_up(probe_tables[PROBE_A]);
    loaded_count = 0;
    unloaded_count = 0;

    for (int pass = 0; pass < 2; pass++) begin
      for (int offset = AHB_RESET_FIRST; offset <= AHB_RESET_LAST; offset++) begin
        what = $sformatf("hresetn at hclk edge %0d of the commit", offset);
        if (pass == 1) what = {what, ", then a commit of the cleared table"};
        load_table(probe_tables[PROBE_A]);
        write_table(probe_tables[PROBE_B]);
        ahb_write(ADDR_CTRL, 32'h1);
        repeat (offset - 1) @(posedge hclk);
        ahb_last_edge = $realtime;
        ahb_reset_pulse(1);
        ahb_last_edge = $realtime;

        if (pass == 0) begin
          poll_status_every_cycle(1'b0, SETTLE_READS);
          free = first_free(what);
          if (free < 0) begin
            wait_commit(-1);
            continue;
          end
          wait_commit(-1);
          read_status(status);
          if (status[STATUS_LOADED] !== poll_status[free][STATUS_LOADED])
            report_error($sformatf("%s: LOADED read %b when BUSY fell and %b later", what,
                                   poll_status[free][STATUS_LOADED], status[STATUS_LOADED]));
          if (poll_status[free][STATUS_LOADED]) begin
            // either whole table
            loaded_count++;
            send_probe_read(PROBE_A, PROBE_B);
            finish_probe(what);
          end else begin
            // nothing decodes until the next commit
            unloaded_count++;
            send_probe_read(PROBE_B);
            stall_expected = 1'b1;
            wait_cycles(PROBE_WAIT);
            stall_expected = 1'b0;
            if (expect_queue.size() == 0)
              report_error($sformatf("%s: a read decoded with LOADED 0 before the next commit", what));
            write_table(probe_tables[PROBE_B]);
            ahb_write(ADDR_CTRL, 32'h1);
            wait_commit();
            finish_probe(what);
          end
        end else begin
          written = $realtime;
          ahb_first_access(ADDR_CTRL, 32'h1, 1'b0, 1'b1);
          poll_status_every_cycle(1'b0, 4);
          free = first_free(what);
          if (free < 0) begin
            wait_commit(-1);
            continue;
          end
          earliest = written + 4000ps + (COPY_START_FIRST + COPY_EDGES) * period_ns * 1ns;
          if (!poll_status[0][STATUS_BUSY])
            report_error($sformatf("%s: STATUS %h in the first read after the commit, BUSY 1 expected",
                                   what, poll_status[0]));
          if (poll_times[free] < earliest)
            report_error($sformatf("%s: BUSY read 0 %0.1f ns after the CTRL write, too soon for a copy",
                                   what, (poll_times[free] - written) / 1ns));
          if (!poll_status[free][STATUS_LOADED])
            report_error($sformatf("%s: STATUS %h when BUSY fell, LOADED 1 expected", what,
                                   poll_status[free]));
          send_probe_read(PROBE_C);
          finish_probe(what);
        end
      end
    end
    $display("one-cycle AHB resets at hclk edges %0d to %0d of a commit: LOADED 1 after %0d, 0 after %0d",
             AHB_RESET_FIRST, AHB_RESET_LAST, loaded_count, unloaded_count);
  endtask

  // --------------------------------------------------------------------------
  // Ties and wrapping metrics
  // --------------------------------------------------------------------------

  task automatic send_uniform_read(int template_length, int complement_length, int value);
    frame_t template_frames[$];
    frame_t complement_frames[$];
    for (int i = 0; i < template_length; i++) template_frames.push_back(uniform_frame(value[7:0]));
    for (int j = 0; j < complement_length; j++) complement_frames.push_back(uniform_frame(value[7:0]));
    send_read(template_frames, complement_frames);
  endtask

  task automatic send_choice_read(int template_length, int complement_length);
    frame_t template_frames[$];
    frame_t complement_frames[$];
    for (int i = 0; i < template_length; i++) template_frames.push_back(choice_frame(-128, 0, 127));
    for (int j = 0; j < complement_length; j++) complement_frames.push_back(choice_frame(-128, 0, 127));
    send_read(template_frames, complement_frames);
  endtask

  // Every traced step of a tie read is the joint shift, which the tree keeps
  // on its ties with the stays. A stay taken instead leaves an unequal
  // remainder to the origin, which needs a stay of the other strand and so
  // emits fewer bases.
  task automatic send_tie_read(base_t base, int template_length, int complement_length);
    frame_t template_frames[$];
    frame_t complement_frames[$];
    int shorter;
    shorter = (template_length < complement_length) ? template_length : complement_length;
    flat_read(template_length, complement_length, 5 * base, 0, template_frames, complement_frames);
    send_read(template_frames, complement_frames);
    if (expect_queue[$].count != 16'(shorter + 1))
      report_error($sformatf("tie read %0d x %0d gives %0d bases in the model, %0d intended",
                             template_length, complement_length, expect_queue[$].count,
                             shorter + 1));
  endtask

  // The last complement frame scores higher, so the one best path runs by
  // joint stays along the diagonal and then by template stays along that
  // frame. Its joint stays lie where the band follows the end of the
  // complement and shifts on every diagonal.
  task automatic send_joint_stay_read(int complement_length, int state, int value,
                                     int template_extra = 17);
    frame_t template_frames[$];
    frame_t complement_frames[$];
    flat_read(complement_length + template_extra, complement_length, state, value, template_frames,
              complement_frames);
    complement_frames[complement_length - 1][8*state +: 8] = 8'(value + 60);
    send_read(template_frames, complement_frames);
    if (expect_queue[$].count != 16'd2)
      report_error($sformatf("joint stay read gives %0d bases in the model, 2 intended",
                             expect_queue[$].count));
  endtask

  // With the template 40 frames longer the band still shifts on every
  // diagonal when the path reaches the end of the complement. The last joint
  // stay then enters (Nc - 1, Nc - 1) at p = 0 from (Nc - 2, Nc - 2), so that
  // cell decides its tie at p = 1.
  task automatic send_edge_tie_read(int complement_length, base_t base, int value);
    int diagonal;
    int position;
    send_joint_stay_read(complement_length, 5 * base, value, 40);
    diagonal = 2 * complement_length - 4;
    position = complement_length - 2 - expect_queue[$].lo[diagonal];
    if (position != 1)
      report_error($sformatf("edge tie read: cell (%0d, %0d) at p = %0d in the model, 1 intended",
                             complement_length - 2, complement_length - 2, position));
  endtask

  // With Nt = Nc = BAND/2 + 1 rule 1 holds the band still, so cell (i, i)
  // lies at p = i + BAND/2 - 1 and the last joint stays of the read fall in
  // tile 11. Every joint stay adds the same score, so the model's score shows
  // that the path is all joint stays.
  task automatic send_diagonal_read(int state, int value, int stay);
    frame_t template_frames[$];
    frame_t complement_frames[$];
    int length;
    logic [15:0] intended;
    length = BAND / 2 + 1;
    flat_read(length, length, state, value, template_frames, complement_frames);
    send_read(template_frames, complement_frames);
    intended = 16'(2 * value * length + stay * (length - 1));
    if (expect_queue[$].score !== intended)
      report_error($sformatf("diagonal read in state %0d: model score %h, %h intended", state,
                             expect_queue[$].score, intended));
  endtask

  // With every score zero all states of a cell tie, so a trace starts in
  // state 0 and keeps it down to the origin, whose bases AA are the read's
  // only ones. A tie that a tile best gives to a later state changes them.
  task automatic send_tied_start_read(int template_length, int complement_length, int position);
    djd_model_pkg::djd_entry_t best;
    send_uniform_read(template_length, complement_length, 0);
    best = expect_queue[$].trace_best[0];
    if (!best.valid || int'(best.position) != position || best.state != 4'd0)
      report_error($sformatf("tied read %0d x %0d: first trace starts at position %0d state %0d, not %0d and 0",
                             template_length, complement_length, best.position, best.state,
                             position));
  endtask

  // The first trace of a read with D <= e(0) starts from the end cell, at
  // p = Nt + BAND/2 - 2 while the band holds still. The end cell never lies
  // below p = BAND/2 - 1, so the lower tiles are reached through segment 0
  // of longer reads, which starts from the lowest valid cell of e(0). With
  // Nc = e(0) + 1 that is frame 0, at p = BAND - Nt once the band top has
  // reached the last template frame. With D = e(0) + 1 and Nt <= BAND/2 + 1
  // it lies at p = Nt + BAND/2 - 3.
  task automatic send_tied_tile_reads(int tile);
    int position;
    position = 3 * tile + tile % 3;
    if (position >= BAND / 2 - 1)
      send_tied_start_read(position - BAND / 2 + 2, 3 * tile, position);
    position = 3 * tile + (tile + 1) % 3;
    if (position < BAND / 2 - 1)
      send_tied_start_read(BAND - position, trace_start(0) + 1, position);
    else
      send_tied_start_read(position - BAND / 2 + 3, trace_start(0) + BAND / 2 - position,
                           position);
  endtask

  int tie_shapes[4][2] = '{'{19, 19}, '{26, 13}, '{13, 26}, '{11, 9}};
  int stay_lengths[3]  = '{36, 28, 44};
  int stay_values[3]   = '{30, 40, 20};

  // The tie at p = 1 is between metrics of 2 * value * (Nc - 2), which take
  // several bit patterns, two of them negative.
  int edge_lengths[5]  = '{36, 28, 44, 30, 23};
  int edge_values[5]   = '{30, 40, 24, -12, -7};

  // 8'h55 and 8'hAA, which between them set every bit of a score
  int stay_patterns[2] = '{85, -86};

  task automatic test_wrap();
    table_t words;
    int scores[7];

    // everything ties
    scores = '{0, 0, 0, 0, 0, 0, 0};
    code_table(scores, words);
    bring_up(words);
    send_uniform_read(20, 20, 0);
    send_uniform_read(9, 14, 0);

    // trace starts in every tile
    for (int tile = 0; tile < TILES; tile++) send_tied_tile_reads(tile);

    // large positive and negative metrics that wrap
    scores = '{127, 127, 127, 127, 127, 127, 127};
    code_table(scores, words);
    wait_idle();
    load_table(words);
    send_uniform_read(140, 140, 127);
    send_uniform_read(100, 130, 127);
    wait_idle();
    scores = '{-128, -128, -128, -128, -128, -128, -128};
    code_table(scores, words);
    load_table(words);
    send_uniform_read(140, 120, -128);
    wait_idle();

    // few distinct values: ties among candidates and spread metrics
    for (int w = 0; w < 28; w++)
      for (int q = 0; q < 4; q++)
        words[w][8*q +: 8] = ($urandom_range(1) == 0) ? 8'sd127 : 8'sd0;
    load_table(words);
    send_choice_read(100, 100);
    send_choice_read(70, 130);
    wait_idle();

    // joint shifts tie with both stays in every lane
    for (int base = 0; base < 4; base++) begin
      tie_table(base_t'(base), words);
      load_table(words);
      foreach (tie_shapes[r]) send_tie_read(base_t'(base), tie_shapes[r][0], tie_shapes[r][1]);
      wait_idle();
    end

    // joint stays with metrics of many bit patterns, the band shifting on every diagonal
    joint_stay_table(words);
    load_table(words);
    foreach (stay_values[r])
      for (int lane = 0; lane < 4; lane++)
        send_joint_stay_read(stay_lengths[r], 5 * lane, stay_values[r]);
    wait_idle();

    // every bit of the joint stay score in each state at the high band end
    foreach (stay_patterns[r]) begin
      scores = '{stay_patterns[r], -128, -128, -128, -128, -128, -128};
      code_table(scores, words);
      load_table(words);
      for (int state = 0; state < 16; state++) send_diagonal_read(state, 40, stay_patterns[r]);
      wait_idle();
    end

    // homopolymer ties at p = 1
    for (int base = 0; base < 4; base++) begin
      homopolymer_tie_table(base_t'(base), words);
      load_table(words);
      foreach (edge_lengths[r]) send_edge_tie_read(edge_lengths[r], base_t'(base), edge_values[r]);
      wait_idle();
    end
  endtask

  // --------------------------------------------------------------------------
  // Review cases
  // --------------------------------------------------------------------------

  // With Nt <= BAND/2 + 1 rule 1 holds the band still, so the end cell lies at
  // p = Nt + BAND/2 - 2. No read ends below the origin's position, BAND/2 - 1.
  task automatic send_read_ending_at(int position);
    send_random_read(position - BAND / 2 + 2, 1 + int'($urandom_range(40)));
  endtask

  task automatic send_counted_read(int count);
    base_t path[$];
    random_sequence(count, path);
    send_sequence_read(path);
    if (expect_queue[$].count != 16'(count))
      report_error($sformatf("crafted read of %0d bases gives %0d in the model", count,
                             expect_queue[$].count));
  endtask

  task automatic test_review();
    table_t words;
    int counts[7] = '{2, 15, 16, 17, 31, 47, 3};

    // base counts, on a table whose best path is the emission peaks
    path_table(words);
    bring_up(words);
    foreach (counts[r]) send_counted_read(counts[r]);
    wait_idle();

    // a single read with nothing after it
    send_counted_read(20);
    wait_idle();

    // back-to-back reads after end cells beside the origin, and Nt = Nc = 1
    typical_table(words);
    load_table(words);
    for (int position = BAND / 2 - 1; position <= BAND / 2 + 1; position++) begin
      send_read_ending_at(position);
      send_random_read(30, 30);
    end
    for (int r = 0; r < 3; r++) send_random_read(1, 1);
    send_random_read(40, 40);
    wait_idle();

    // a read followed by a long input gap
    send_random_read(45, 45);
    wait_cycles(3000);
    send_random_read(45, 50);
    wait_idle();

    // equal strands across the band width
    send_random_read(26, 26);
    send_random_read(27, 27);
    send_random_read(48, 48);
    send_random_read(49, 49);
    send_random_read(120, 120);
    send_random_read(200, 200);
    wait_idle();

    // Case 1: independent 64-diagonal windows emitted the joint shift from
    // diagonal 62 to 64 twice, ACGG where the whole read gives ACG.
    seam_table(words);
    load_table(words);
    send_seam_read(40, 32, -5, 0);
    $display("review case 1: model %s, whole read %s",
             base_string(expect_queue[$].bases, 100), base_string(expect_queue[$].ideal_bases, 100));
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Segment seams
  // --------------------------------------------------------------------------

  // Where the traces of neighbouring segments merge, the model's segmented
  // bases equal a trace of the whole read.
  function automatic void check_whole_read(expected_read expected, string what);
    if (expected.bases != expected.ideal_bases)
      report_error($sformatf("%s, read %0d (%0d x %0d frames, D = %0d): model's segments give %s, the whole read %s",
                             what, expected.id, expected.template_length,
                             expected.complement_length,
                             expected.template_length + expected.complement_length - 2,
                             base_string(expected.bases, 1000),
                             base_string(expected.ideal_bases, 1000)));
  endfunction

  task automatic send_seam_read(int frames, int switch_frame, int near_tie, int lead);
    frame_t template_frames[$];
    frame_t complement_frames[$];
    seam_read(frames, switch_frame, near_tie, lead, template_frames, complement_frames);
    send_read(template_frames, complement_frames);
    check_whole_read(expect_queue[$], $sformatf("seam read with switch %0d, tie %0d, lead %0d",
                                                switch_frame, near_tie, lead));
  endtask

  // Strands within three frames of each other
  task automatic send_read_ending_on(int final_diagonal, bit derived);
    frame_t template_frames[$];
    frame_t complement_frames[$];
    int template_length;
    template_length = (final_diagonal + 2) / 2 + int'($urandom_range(6)) - 3;
    if (derived) begin
      derived_read_sized(template_length, final_diagonal + 2 - template_length, template_frames,
                         complement_frames);
      send_read(template_frames, complement_frames);
      check_whole_read(expect_queue[$], "sequence-derived read");
    end else begin
      random_read(template_length, final_diagonal + 2 - template_length, template_frames,
                  complement_frames);
      send_read(template_frames, complement_frames);
    end
  endtask

  task automatic send_derived_read(int template_length, int complement_length);
    frame_t template_frames[$];
    frame_t complement_frames[$];
    derived_read_sized(template_length, complement_length, template_frames, complement_frames);
    send_read(template_frames, complement_frames);
  endtask

  task automatic stall_output(int cycles);
    sink_stall = 1'b1;
    stall_expected = 1'b1;
    wait_cycles(cycles);
    sink_stall = 1'b0;
    stall_expected = 1'b0;
  endtask

  int seam_ties[2] = '{-5, -1};

  // Frame counts whose final diagonal is D, the strands one frame apart at most
  function automatic void split_read(int final_diagonal, output int lengths[2]);
    lengths[0] = (final_diagonal + 2) / 2;
    lengths[1] = final_diagonal + 2 - lengths[0];
  endfunction

  task automatic test_seam();
    table_t words;
    int accepted;
    int edge_diagonal;
    int switch_frame;
    int frames;
    int lengths[2];
    int starts[$];
    int mixed[$][2];

    // Near-ties beside the first two segment edges. The joint shift goes
    // from diagonal 2f - 2 to 2f, or 2f - 1 to 2f + 1 with a lead frame, so
    // switch frames f within two of edge / 2 give joint steps that end on,
    // start from or step over the edge. Each read ends past the start of the
    // trace of the segment below the edge, which otherwise the final trace
    // would cover without a seam.
    seam_table(words);
    bring_up(words);
    for (int lead = 0; lead <= 1; lead++)
      for (int segment = 1; segment <= 2; segment++) begin
        edge_diagonal = SEGMENT_LENGTH * segment;
        for (int offset = -2; offset <= 2; offset++) begin
          switch_frame = edge_diagonal / 2 + offset;
          frames = 2 * switch_frame + 10;
          if (frames < trace_start(segment - 1) / 2 + 2) frames = trace_start(segment - 1) / 2 + 2;
          foreach (seam_ties[t]) begin
            send_seam_read(frames + 9 * t, switch_frame, seam_ties[t], lead);
            if (expect_queue[$].trace_start.size() <= segment)
              report_error($sformatf("seam read of %0d frames has no trace of its own for segment %0d",
                                     frames + 9 * t, segment - 1));
          end
        end
      end
    wait_idle(80000);

    // read ends at every other offset of segment 3, and on and just past
    // the trace starts e(0) to e(3)
    for (int segment = 0; segment < 4; segment++) begin
      starts.push_back(trace_start(segment));
      starts.push_back(trace_start(segment) + 1);
    end
    starts.push_back(trace_start(0) + 2);
    likelihood_table(words);
    load_table(words);
    for (int offset = 0; offset < SEGMENT_LENGTH; offset += 2)
      send_read_ending_on(3 * SEGMENT_LENGTH + offset, 1'b1);
    foreach (starts[r]) send_read_ending_on(starts[r], 1'b1);
    wait_idle(80000);

    // the same on random scores, where the traces need not merge, at every
    // fourth offset
    random_table(-128, 127, words);
    load_table(words);
    for (int offset = 1; offset < SEGMENT_LENGTH; offset += 4)
      send_read_ending_on(3 * SEGMENT_LENGTH + offset, 1'b0);
    foreach (starts[r]) send_read_ending_on(starts[r], 1'b0);
    wait_idle(80000);

    // Long reads, reads of one to three frames and reads that end on or
    // just past a trace start, with no gap between them
    mixed = '{'{300, 301}, '{1, 1}, '{2, 1}, '{1, 2}, '{200, 210}, '{3, 2}, '{250, 240}, '{1, 1},
              '{120, 121}, '{1, 1}};
    split_read(trace_start(0), lengths);
    mixed.insert(3, lengths);
    split_read(trace_start(0) + 1, lengths);
    mixed.insert(5, lengths);
    split_read(trace_start(1), lengths);
    mixed.insert(8, lengths);
    split_read(trace_start(0) + 2, lengths);
    mixed.insert(9, lengths);
    likelihood_table(words);
    load_table(words);
    foreach (mixed[r]) send_derived_read(mixed[r][0], mixed[r][1]);
    wait_idle(40000);

    // A full output while traces are in progress. The longest hold must
    // stop the array by the store rule, and the inputs with it.
    send_derived_read(500, 510);
    send_derived_read(420, 400);
    send_derived_read(30, 31);
    send_derived_read(350, 360);
    send_derived_read(300, 300);
    wait_cycles(1500);
    sink_stall = 1'b1;
    stall_expected = 1'b1;
    wait_cycles(1700);
    accepted = source_sent[0] + source_sent[1];
    wait_cycles(800);
    if (source_sent[0] + source_sent[1] != accepted)
      report_error($sformatf("inputs took %0d frames after 1700 cycles of a full output",
                             source_sent[0] + source_sent[1] - accepted));
    if (source_queue[0].size() + source_queue[1].size() == 0)
      report_error("no frames left to offer during the full output");
    sink_stall = 1'b0;
    stall_expected = 1'b0;
    repeat (5) begin
      wait_cycles(100 + int'($urandom_range(600)));
      stall_output(200 + int'($urandom_range(700)));
    end

    // from the cycle in which a base beat is taken
    do @(posedge clk); while (!(base_axis_tvalid && base_axis_tready && !base_axis_tuser));
    stall_output(600);
    wait_idle(40000);
  endtask

  // --------------------------------------------------------------------------
  // Sequence-derived workload
  // --------------------------------------------------------------------------

  int sequence_reads = 16;

  // Reads follow each other with no gap, a few ahead of the output.
  task automatic test_sequence();
    table_t words;
    frame_t template_frames[$];
    frame_t complement_frames[$];
    int final_diagonal;
    int differences;
    longint diagonals;
    likelihood_table(words);
    bring_up(words);
    hold_watch = 1'b1;
    differences = 0;
    diagonals = 0;
    for (int r = 0; r < sequence_reads; r++) begin
      do begin
        derived_read(34 + int'($urandom_range(650)), template_frames, complement_frames);
        final_diagonal = template_frames.size() + complement_frames.size() - 2;
      end while (final_diagonal < 100 || final_diagonal > 2000);
      while (expect_queue.size() >= 3) @(posedge clk);
      send_read(template_frames, complement_frames);
      diagonals += longint'(final_diagonal) + 1;
      if (expect_queue[$].bases != expect_queue[$].ideal_bases) begin
        differences++;
        check_whole_read(expect_queue[$], "sequence-derived read");
      end
    end
    wait_idle(40000);
    hold_watch = 1'b0;
    report_holds();
    $display("%0d sequence-derived reads of %0d diagonals in all", sequence_reads, diagonals);
    $display("FIGURE sequence_reads %0d", sequence_reads);
    $display("FIGURE segmented_not_whole %0d", differences);
  endtask

  // --------------------------------------------------------------------------
  // Back-to-back reads around the segment sizes
  // --------------------------------------------------------------------------

  // Every final diagonal from D = e(0) - S/2 to e(1) + S/3, derived reads on
  // even D and random frames on odd D. The read ends fall at every offset of
  // a segment and at every offset after the start of a read's last segment
  // trace, in reads of one, two and three traces. +lengths_first=N and
  // +lengths_last=N narrow the sweep, to see its coverage checks fail.
  task automatic test_lengths();
    table_t words;
    int first;
    int last;
    int traces;
    int offset;
    bit segment_offsets[SEGMENT_LENGTH];
    bit trace_offsets[SEGMENT_LENGTH + 1];
    int trace_reads[TRACE_UNITS + 1];
    segment_offsets = '{default: 1'b0};
    trace_offsets = '{default: 1'b0};
    trace_reads = '{default: 0};
    likelihood_table(words);
    bring_up(words);
    hold_watch = 1'b1;
    first = trace_start(0) - SEGMENT_LENGTH / 2;
    last = trace_start(1) + SEGMENT_LENGTH / 3;
    void'($value$plusargs("lengths_first=%d", first));
    void'($value$plusargs("lengths_last=%d", last));
    for (int final_diagonal = first; final_diagonal <= last; final_diagonal++) begin
      send_read_ending_on(final_diagonal, final_diagonal % 2 == 0);
      traces = expect_queue[$].trace_start.size();
      segment_offsets[final_diagonal % SEGMENT_LENGTH] = 1'b1;
      if (traces >= 2) begin
        offset = final_diagonal - trace_start(traces - 2);
        if (offset >= 1 && offset <= SEGMENT_LENGTH) trace_offsets[offset] = 1'b1;
      end
      if (traces <= TRACE_UNITS) trace_reads[traces]++;
    end
    wait_idle(60000);
    hold_watch = 1'b0;
    $display("reads with D = %0d to %0d back to back, %0d of one trace, %0d of two and %0d of three",
             first, last, trace_reads[1], trace_reads[2], trace_reads[3]);
    report_holds();

    // the sweep must reach every offset it is meant to
    if (first > 60 || last < 110)
      report_error($sformatf("lengths run covers D = %0d to %0d, not 60 to 110", first, last));
    foreach (segment_offsets[k])
      if (!segment_offsets[k])
        report_error($sformatf("no read ends at offset %0d of a segment", k));
    for (int k = 1; k <= SEGMENT_LENGTH; k++)
      if (!trace_offsets[k])
        report_error($sformatf("no read ends %0d diagonals after its last segment trace start", k));
    for (int k = 1; k <= TRACE_UNITS; k++)
      if (trace_reads[k] == 0)
        report_error($sformatf("no read of %0d traces in the lengths run", k));
  endtask

  // --------------------------------------------------------------------------
  // One traceback bank for whole traces
  // --------------------------------------------------------------------------

  // Reads whose best path keeps every cell in one bank (bank_read). The
  // bench predicts the store word of every cell that a trace reads from the
  // path, the band positions of the model and the run-slot number of the
  // read's diagonal 0, which counts from 0 after the core reset of the
  // bring-up, and every trace read must be one of those words.
  //
  // A read with stays at frame turn ends on D = 2 turn + 22. Turns 41 and 56
  // end it one diagonal after its last segment trace starts, and 57 three
  // after, so that the final trace starts while the two segment traces
  // before it are still stepping, and all three units read the one bank at
  // once. Knobs for a bad input: +bank_error=1 predicts the other bank,
  // +bank_reads=0 sends no read, +bank_turn=N moves the stays to another
  // diagonal in every read, and +hold_error=1 holds the output for a long
  // read while the hold probe takes it as ready.
  task automatic test_bank();
    table_t words;
    frame_t template_frames[$];
    frame_t complement_frames[$];
    base_t bases[$];
    int cell_i[$];
    int cell_j[$];
    int cell_state[$];
    int turns[3];
    int reads;
    int bank_error;
    int hold_error;
    int turn;
    int first_number;
    int predicted;
    int off_starts;
    int total_reads;
    int final_diagonal;
    expected_read expected;

    turns = '{56, 41, 57};
    reads = 3;
    bank_error = 0;
    hold_error = 0;
    void'($value$plusargs("bank_reads=%d", reads));
    void'($value$plusargs("bank_error=%d", bank_error));
    void'($value$plusargs("hold_error=%d", hold_error));
    if ($value$plusargs("bank_turn=%d", turn)) turns = '{turn, turn, turn};
    bank_table(words);
    bring_up(words);
    if (PROBES && probe_units() != TRACE_UNITS)
      report_error($sformatf("the design has %0d trace units, %0d expected", probe_units(),
                             TRACE_UNITS));
    hold_watch = 1'b1;
    first_number = 0;
    total_reads = 0;

    for (int r = 0; r < reads && r < 3; r++) begin
      bank_read(turns[r], template_frames, complement_frames, bases, cell_i, cell_j, cell_state);
      send_read(template_frames, complement_frames);
      expected = expect_queue[$];
      final_diagonal = expected.template_length + expected.complement_length - 2;

      // the model must decode the path as built
      if (expected.bases != bases || expected.ideal_bases != bases)
        report_error($sformatf("bank read %0d: model gives %s, the path %s", r,
                               base_string(expected.bases, 1000), base_string(bases, 1000)));
      if (expected.trace_start.size() < TRACE_UNITS)
        report_error($sformatf("bank read %0d: %0d traces in the model, at least %0d intended", r,
                               expected.trace_start.size(), TRACE_UNITS));

      // every cell of the path in one bank
      predicted = -1;
      bank_words.delete();
      foreach (cell_i[c]) begin
        int diagonal;
        int position;
        int word;
        diagonal = cell_i[c] + cell_j[c];
        position = cell_i[c] - expected.lo[diagonal];
        word = 3 * ((first_number + diagonal) % STORE_LENGTH) + store_word(position, cell_state[c]);
        if (predicted < 0) predicted = word % 2;
        else if (word % 2 != predicted)
          report_error($sformatf("bank read %0d: cell (%0d, %0d) at p = %0d in bank %0d, not %0d", r,
                                 cell_i[c], cell_j[c], position, word % 2, predicted));
        bank_words[word ^ bank_error] = 1'b1;
      end

      // Segment traces start on odd diagonals, where the path has a cell only
      // between its two stays. Elsewhere the start is the band best beside
      // the path, which the trace reads once before it steps onto the path.
      off_starts = 0;
      foreach (expected.trace_start[t]) begin
        djd_model_pkg::djd_entry_t best;
        bit on_path;
        int word;
        best = expected.trace_best[t];
        on_path = 1'b0;
        foreach (cell_i[c])
          if (cell_i[c] + cell_j[c] == expected.trace_start[t]) begin
            on_path = 1'b1;
            if (!best.valid || int'(best.position) != cell_i[c] - expected.lo[expected.trace_start[t]]
                || int'(best.state) != cell_state[c])
              report_error($sformatf("bank read %0d: trace %0d starts off the path on diagonal %0d",
                                     r, t, expected.trace_start[t]));
          end
        if (!on_path) begin
          if (!best.valid)
            report_error($sformatf("bank read %0d: trace %0d starts from no valid cell", r, t));
          word = 3 * ((first_number + expected.trace_start[t]) % STORE_LENGTH)
                 + store_word(best.position, best.state);
          if (word % 2 != predicted) off_starts++;
          bank_words[word ^ bank_error] = 1'b1;
        end
      end
      if (bank_error != 0) predicted = 1 - predicted;

      bank_expected = predicted;
      bank_reads = 0;
      bank_off_reads = 0;
      bank_two_units = 0;
      bank_all_units = 0;
      wait_idle();
      bank_expected = -1;
      total_reads += bank_reads;
      $display("bank read %0d (D = %0d, %0d traces, diagonal 0 at number %0d): %0d trace reads, %0d on bank %0d and %0d on the start cells of the other, %0d cycles with two units tracing and %0d with all %0d",
               r, final_diagonal, expected.trace_start.size(), first_number, bank_reads,
               bank_reads - bank_off_reads, predicted, bank_off_reads, bank_two_units,
               bank_all_units, TRACE_UNITS);
      if (PROBES && bank_off_reads != off_starts)
        report_error($sformatf("bank read %0d: %0d trace reads off bank %0d, %0d start cells predicted there",
                               r, bank_off_reads, predicted, off_starts));
      if (PROBES && bank_all_units == 0)
        report_error($sformatf("bank read %0d: the %0d trace units never traced at once", r,
                               TRACE_UNITS));
      first_number += final_diagonal + 1;
    end

    if (PROBES && total_reads == 0)
      report_error("no trace read seen in the bank run");

    // a long read behind a full output, for the hold probe to catch
    if (hold_error != 0) begin
      hold_force = 1'b1;
      sink_stall = 1'b1;
      stall_expected = 1'b1;
      send_random_read(300, 300);
      wait_cycles(4000);
      sink_stall = 1'b0;
      stall_expected = 1'b0;
      wait_idle();
      hold_force = 1'b0;
    end

    hold_watch = 1'b0;
    report_holds();
  endtask

  // --------------------------------------------------------------------------
  // Origin bases
  // --------------------------------------------------------------------------

  task automatic test_origin();
    table_t words;
    base_t path[$];
    expected_read expected;
    int checked;
    path_table(words);
    bring_up(words);
    checked = reads_checked;

    path = '{2'd0, 2'd1, 2'd2, 2'd3};
    send_sequence_read(path);
    expected = expect_queue[$];
    if (expected.count != 16'd4 || expected.bases.size() != 4 || expected.bases[0] != 2'd0 ||
        expected.bases[1] != 2'd1 || expected.bases[2] != 2'd2 || expected.bases[3] != 2'd3)
      report_error($sformatf("model gives %0d bases for ACGT", expected.count));
    path = '{2'd3, 2'd1};
    send_sequence_read(path);
    path = '{2'd2, 2'd0, 2'd3};
    send_sequence_read(path);
    wait_idle();
    if (reads_checked - checked != 3)
      report_error($sformatf("%0d reads checked, 3 sent", reads_checked - checked));

    // the fullest reversal buffers
    path_table(words);
    load_table(words);
    send_counted_read((SEGMENT_LENGTH + REGION_LENGTH) / 2 + 1);
    send_stay_first_read((trace_start(1) + 1) / 2);
    wait_idle();
  endtask

  // A whole-read trace of D = S + L - 2 takes (S + L) / 2 - 1 shifts and the
  // origin's two bases. A read of n frames a strand with template frame 0
  // doubled stays once at the origin and then shifts on every odd diagonal
  // to D = 2n - 1. With D = e(1) its final trace covers the S + L diagonals
  // from S up, and emits a shift on each of its (S + L) / 2 odd diagonals.
  task automatic send_stay_first_read(int frames);
    base_t path[$];
    frame_t template_frames[$];
    frame_t complement_frames[$];
    int starts[$];
    random_sequence(frames + 1, path);
    sequence_read(path, 60, 0, template_frames, complement_frames);
    template_frames.push_front(template_frames[0]);
    send_read(template_frames, complement_frames);
    starts = '{trace_start(0), 2 * frames - 1};
    if (expect_queue[$].bases != path || expect_queue[$].trace_start != starts)
      report_error($sformatf("read of %0d frames with a stay at the origin: model gives %s from diagonals %s, intended %s from %s",
                             frames, base_string(expect_queue[$].bases, 1000),
                             number_list(expect_queue[$].trace_start), base_string(path, 1000),
                             number_list(starts)));
  endtask

  // --------------------------------------------------------------------------
  // Held output with captures in consecutive slots
  // --------------------------------------------------------------------------

  // Slot decisions are counted in slots: a held slot is decided again in
  // every slot until it goes. A paired hold is a capture slot held while the
  // slot before it also captured, and a busy-unit hold is one of those held
  // only because the next request's unit is busy, with no request waiting.
  int held_paired      = 0;
  int held_busy_unit   = 0;
  int held_by_output   = 0;
  int held_captures    = 0;
  int held_dispatches  = 0;

  localparam int HELD_CYCLES    = 20000;
  localparam int HELD_FOLLOWING = 900;

`ifdef DJD_TB_PROBES
  always @(posedge clk) begin
    if (rst_n && dut.u_sequencer.decide
        && (dut.u_sequencer.state == 2'd2 || dut.u_sequencer.state == 2'd3)) begin
      if (dut.u_sequencer.capture_slot && dut.u_sequencer.capture_history[4]) begin
        held_paired++;
        if (!dut.u_sequencer.request_blocked) held_busy_unit++;
      end
      if (!base_axis_tready
          && (dut.u_sequencer.capture_slot
              || (dut.u_sequencer.state == 2'd2 && dut.u_sequencer.store_hold)))
        held_by_output++;
    end

    // A capture into a full request register that passes nothing on loses a trace
    if (rst_n && dut.u_traceback.capture) begin
      held_captures++;
      if (dut.u_traceback.request_pending && !dut.u_traceback.dispatch)
        report_error($sformatf("trace request of diagonal number %0d lost to the capture of number %0d",
                               dut.u_traceback.request.diagonal, dut.u_traceback.ending.index));
    end
    if (rst_n && dut.u_traceback.dispatch) held_dispatches++;
  end
`endif

  function automatic void held_counts_clear();
    held_paired     = 0;
    held_busy_unit  = 0;
    held_by_output  = 0;
    held_captures   = 0;
    held_dispatches = 0;
  endfunction

  // Every trace of the model must have been captured and passed to a unit
  function automatic void held_check_traces(string what, int traces);
    if (!PROBES) return;
    if (held_captures != traces || held_dispatches != traces)
      report_error($sformatf("%s: %0d captures and %0d requests passed, %0d traces in the model",
                             what, held_captures, held_dispatches, traces));
  endfunction

  // Joint shifts at -30 lose to two free single-strand stays on zero
  // emissions, but win where the frames peak on a base path.
  function automatic void held_shift_table(output table_t words);
    int scores[7] = '{-128, -30, -30, -30, -30, 0, 0};
    code_table(scores, words);
  endfunction

  // Reads whose best path is single-strand stays on zero emissions, with
  // only the origin's two bases. With bases_to > 0 the first frames peak on
  // a random base path, so on the shift table the segments up to about
  // diagonal 2 * bases_to give bases and the rest none.
  task automatic send_stay_read(int final_diagonal, int bases_to);
    frame_t template_frames[$];
    frame_t complement_frames[$];
    base_t path[$];
    int lengths[2];
    split_read(final_diagonal, lengths);
    if (bases_to > 0) begin
      random_sequence(bases_to + 1, path);
      sequence_read(path, 100, 0, template_frames, complement_frames);
    end
    while (template_frames.size() < lengths[0]) template_frames.push_back(uniform_frame(8'd0));
    while (complement_frames.size() < lengths[1]) complement_frames.push_back(uniform_frame(8'd0));
    send_read(template_frames, complement_frames);
    if (bases_to == 0 && expect_queue[$].count != 16'd2)
      report_error($sformatf("read of stays (D = %0d) gives %0d bases in the model, the origin's 2 intended",
                             final_diagonal, expect_queue[$].count));
    if (bases_to > 0 && expect_queue[$].count < 16'd34)
      report_error($sformatf("read of D = %0d gives %0d bases in the model, at least the 34 that stall the base output intended",
                             final_diagonal, expect_queue[$].count));
  endtask

  // The first read after a core reset, with the output held from its start.
  // A long read behind it fills the frame buffers, so the inputs stop once
  // the array holds.
  task automatic held_case(int final_diagonal, int bases_to, int table_kind, bit needs_busy_unit);
    table_t words;
    frame_t template_frames[$];
    frame_t complement_frames[$];
    base_t path[$];
    int lengths[2];
    int traces;
    int accepted;
    string what;
    what = $sformatf("D = %0d, %s", final_diagonal,
                     (table_kind == 0) ? "workload table"
                     : (bases_to > 0) ? "stays after joint shifts" : "stays only");
    case (table_kind)
      0:       likelihood_table(words);
      1:       stay_table(words);
      default: held_shift_table(words);
    endcase
    bring_up(words);
    held_counts_clear();

    sink_stall = 1'b1;
    stall_expected = 1'b1;
    if (table_kind != 0) begin
      send_stay_read(final_diagonal, bases_to);
      traces = expect_queue[$].trace_start.size();
      random_sequence(HELD_FOLLOWING + 1, path);
      sequence_read(path, 100, 0, template_frames, complement_frames);
      send_read(template_frames, complement_frames);
    end else begin
      split_read(final_diagonal, lengths);
      send_derived_read(lengths[0], lengths[1]);
      traces = expect_queue[$].trace_start.size();
      send_derived_read(HELD_FOLLOWING, HELD_FOLLOWING);
    end
    traces += expect_queue[$].trace_start.size();

    wait_cycles(HELD_CYCLES - 2000);
    accepted = source_sent[0] + source_sent[1];
    wait_cycles(2000);
    if (source_sent[0] + source_sent[1] != accepted || source_queue[0].size() + source_queue[1].size() == 0)
      report_error($sformatf("%s: inputs still took frames at the end of %0d held cycles (%0d of them in the last 2000, %0d left)",
                             what, HELD_CYCLES, source_sent[0] + source_sent[1] - accepted,
                             source_queue[0].size() + source_queue[1].size()));
    sink_stall = 1'b0;
    stall_expected = 1'b0;
    wait_idle(60000);

    $display("held %s: %0d slot decisions held with the output stalled, %0d paired capture holds, %0d by a busy unit alone, %0d traces",
             what, held_by_output, held_paired, held_busy_unit, held_captures);
    held_check_traces(what, traces);
    if (PROBES && held_by_output == 0)
      report_error($sformatf("%s: the held output never held the array", what));
    if (PROBES && needs_busy_unit && held_busy_unit == 0)
      report_error($sformatf("%s: no capture was held for the busy unit of the capture before it", what));
  endtask

  bit held_stalls_on = 1'b0;
  bit held_stalls_running = 1'b0;

  task automatic held_random_stalls();
    held_stalls_running = 1'b1;
    while (held_stalls_on) begin
      wait_cycles(50 + int'($urandom_range(550)));
      stall_output(1000 + int'($urandom_range(5000)));
    end
    held_stalls_running = 1'b0;
  endtask

  task automatic test_held();
    table_t words;
    int finals[$];
    int traces;

    // The review's reads. The base output takes 33 bases before it stalls
    // traceback, so on these reads every unit is free at the last two
    // captures and no paired hold is expected.
    held_case(164, 0, 0, 1'b0);
    held_case(194, 0, 0, 1'b0);
    held_case(224, 0, 0, 1'b0);
    held_case(254, 0, 0, 1'b0);
    held_case(254, 0, 1, 1'b0);

    // Segments 0 to 2 give 45 or so bases, which stall unit 2 with segment
    // 2's bases. It then ends segment 5 with none and cannot take segment 8,
    // captured in the slot before the final capture.
    held_case(trace_start(8) + 1, 47, 2, 1'b1);

    // The last segment's capture and the final one in consecutive slots,
    // D = e(J-1) + 1, back to back under long random stalls
    repeat (3) begin
      int round[$];
      for (int segment = 0; segment < 8; segment++) round.push_back(trace_start(segment) + 1);
      round.shuffle();
      finals = {finals, round};
    end
    likelihood_table(words);
    bring_up(words);
    held_counts_clear();
    traces = 0;
    foreach (finals[r]) begin
      int lengths[2];
      split_read(finals[r], lengths);
      send_derived_read(lengths[0], lengths[1]);
      traces += expect_queue[$].trace_start.size();
    end
    held_stalls_on = 1'b1;
    fork
      held_random_stalls();
    join_none
    wait_idle(400000);
    held_stalls_on = 1'b0;
    wait (!held_stalls_running);
    $display("held D = %s back to back: %0d slot decisions held with the output stalled, %0d paired capture holds, %0d by a busy unit alone, %0d traces",
             number_list(finals), held_by_output, held_paired, held_busy_unit, held_captures);
    held_check_traces("reads of D = e(J-1) + 1", traces);
    if (PROBES && (held_by_output == 0 || held_busy_unit == 0))
      report_error("reads of D = e(J-1) + 1: the random stalls never held a capture for the busy unit of the capture before it");
    if (!PROBES)
      $display("note: built without DJD_TB_PROBES, so holds and trace requests were not observed");
  endtask

  // --------------------------------------------------------------------------
  // Run selection and watchdog
  // --------------------------------------------------------------------------

  // Each test runs in a process of its own. The simulator compiles a process
  // with every task that it calls in one function, and one process for all
  // tests took over 20 minutes to compile.
  string test_names[18] = '{"workload", "random", "short", "long", "stall", "reset_core", "reset_ahb",
                            "commit", "wrap", "review", "origin", "seam", "sequence", "lengths",
                            "bank", "held", "commit_core_reset", "commit_ahb_reset"};
  int    test_request   = -1;

  initial forever begin wait (test_request == 0); test_workload(); test_request = -1; end
  initial forever begin wait (test_request == 1); test_random(); test_request = -1; end
  initial forever begin wait (test_request == 2); test_short(); test_request = -1; end
  initial forever begin wait (test_request == 3); test_long(); test_request = -1; end
  initial forever begin wait (test_request == 4); test_stall(); test_request = -1; end
  initial forever begin wait (test_request == 5); test_reset_core(); test_request = -1; end
  initial forever begin wait (test_request == 6); test_reset_ahb(); test_request = -1; end
  initial forever begin wait (test_request == 7); test_commit(); test_request = -1; end
  initial forever begin wait (test_request == 8); test_wrap(); test_request = -1; end
  initial forever begin wait (test_request == 9); test_review(); test_request = -1; end
  initial forever begin wait (test_request == 10); test_origin(); test_request = -1; end
  initial forever begin wait (test_request == 11); test_seam(); test_request = -1; end
  initial forever begin wait (test_request == 12); test_sequence(); test_request = -1; end
  initial forever begin wait (test_request == 13); test_lengths(); test_request = -1; end
  initial forever begin wait (test_request == 14); test_bank(); test_request = -1; end
  initial forever begin wait (test_request == 15); test_held(); test_request = -1; end
  initial forever begin wait (test_request == 16); test_commit_core_reset(); test_request = -1; end
  initial forever begin wait (test_request == 17); test_commit_ahb_reset(); test_request = -1; end

  task automatic run_test(string name);
    int found[$];
    found = test_names.find_first_index(entry) with (entry == name);
    if (found.size() == 0) begin
      report_error($sformatf("unknown test %s", name));
      return;
    end
    test_request = found[0];
    wait (test_request < 0);
  endtask

  // A run may name several tests, separated by commas
  initial begin
    int seed;
    int timeout_cycles;
    string tests[$];
    int from;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reads=%d", sequence_reads));
    void'($value$plusargs("wrong_read=%d", wrong_read));
    void'($urandom(seed));

    from = 0;
    for (int c = 0; c <= test_name.len(); c++) begin
      if (c == test_name.len() || test_name[c] == ",") begin
        tests.push_back(test_name.substr(from, c - 1));
        from = c + 1;
      end
    end

    timeout_cycles = 0;
    foreach (tests[t])
      case (tests[t])
        "sequence": timeout_cycles += 40000 + 6000 * sequence_reads;
        "seam":     timeout_cycles += 250000;
        default:    timeout_cycles += 80000;
      endcase
    void'($value$plusargs("timeout_cycles=%d", timeout_cycles));
    fork
      begin
        wait_cycles(timeout_cycles);
        report_error($sformatf("watchdog: %0d cycles reached with %0d reads outstanding",
                               timeout_cycles, expect_queue.size()));
        finish_run();
      end
    join_none

    $display("test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
    foreach (tests[t]) run_test(tests[t]);
    wait_cycles(300);
    if (expect_queue.size() != 0)
      report_error($sformatf("%0d reads never came out", expect_queue.size()));
    check_scan_ports();
    $display("%0d reads checked, %0d beats, %0d cycles", reads_checked, beats_received, cycle);
    finish_run();
  end

endmodule
