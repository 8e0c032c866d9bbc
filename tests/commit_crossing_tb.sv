// ============================================================================
// commit_crossing_tb.sv  Table commit across a slow request crossing
// ============================================================================

`timescale 1ns/1ps

module commit_crossing_tb;

  import djd_pkg::*;

  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_TABLE  = 12'h100;

  localparam int CLK_LOW_PS   = 370;
  localparam int CLK_HIGH_PS  = 371;
  localparam int HCLK_HALF_PS = 1000;
  localparam int PHASE_STEP   = 250;
  localparam int LEAD_FIRST   = -700;
  localparam int LEAD_LAST    = 1300;
  localparam int LEAD_STEP    = 50;
  localparam int LAST_WORD    = TABLE_WORDS - 1;

  // Request delays on the way to the commit unit, in ps
  localparam int DELAYS       = 6;
  localparam int DELAY_PS [DELAYS] = '{0, 100, 200, 300, 500, 700};

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  initial forever begin
    #(CLK_LOW_PS * 1ps) clk = 1'b1;
    #(CLK_HIGH_PS * 1ps) clk = 1'b0;
  end

  // hclk can be brought to a chosen phase after a clk edge, or made to rise
  // at a chosen time. The low phase of one cycle is stretched to get there,
  // which the slave cannot tell from an asynchronous clock.
  bit      realign       = 1'b0;
  int      hclk_phase_ps = 0;
  realtime rise_at       = 0.0;

  initial begin
    #613ps;
    forever begin
      #(HCLK_HALF_PS * 1ps) hclk = 1'b1;
      #(HCLK_HALF_PS * 1ps) hclk = 1'b0;
      if (realign) begin
        @(posedge clk);
        #(hclk_phase_ps * 1ps);
        realign = 1'b0;
      end
      if (rise_at > 0.0 && rise_at - $realtime < 3 * HCLK_HALF_PS * 1ps) begin
        #(rise_at - $realtime - HCLK_HALF_PS * 1ps);
        rise_at = 0.0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slave and commit unit
  // --------------------------------------------------------------------------

  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  assign ahb_hready = ahb_hreadyout;

  logic                                commit_req;
  logic                                commit_req_delayed = 1'b0;
  logic                                commit_ack;
  logic                                commit_active;
  logic                                table_loaded;
  logic [TABLE_WORDS-1:0][31:0]        table_master;
  logic [TILES-1:0]                    trn_wr_en;
  logic [TILES-1:0][TABLE_ADDR_W-1:0]  trn_wr_addr;
  logic [TILES-1:0][31:0]              trn_wr_data;

  djd_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .commit_req    (commit_req),
    .commit_ack    (commit_ack),
    .table_loaded  (table_loaded),
    .core_rst_n    (rst_n),
    .table_master  (table_master)
  );

  // The request alone is delayed, while the master words arrive at once
  int request_delay_ps = 0;

  always @(commit_req) commit_req_delayed <= #(request_delay_ps * 1ps) commit_req;

  djd_table_commit u_table_commit (
    .clk           (clk),
    .rst_n         (rst_n),
    .commit_req    (commit_req_delayed),
    .table_master  (table_master),
    .array_idle    (1'b1),
    .commit_active (commit_active),
    .commit_ack    (commit_ack),
    .table_loaded  (table_loaded),
    .trn_wr_en     (trn_wr_en),
    .trn_wr_addr   (trn_wr_addr),
    .trn_wr_data   (trn_wr_data)
  );

  // --------------------------------------------------------------------------
  // Tile table model
  // --------------------------------------------------------------------------

  logic [31:0] tile_words [TABLE_WORDS];

  always @(posedge clk)
    if (trn_wr_en[0]) tile_words[trn_wr_addr[0]] <= trn_wr_data[0];

  // Edge that stages the last word
  realtime last_staged = 0.0;
  realtime last_clk    = 0.0;

  always @(posedge clk) begin
    last_clk = $realtime;
    if (u_table_commit.stage_load && u_table_commit.step == 6'(LAST_WORD)) last_staged = $realtime;
  end

  // --------------------------------------------------------------------------
  // AHB master
  // --------------------------------------------------------------------------

  int errors = 0;

  task automatic ahb_transfer(logic write, logic [11:0] address, logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(posedge hclk);
    #50ps;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    do @(posedge hclk); while (!ahb_hreadyout);
    #50ps;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do @(posedge hclk); while (!ahb_hreadyout);
    read_data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    ahb_transfer(1'b1, address, data, unused, error);
    if (error) begin
      errors++;
      $display("ERROR: write %h = %h refused", address, data);
    end
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    logic        error;
    int          polls;
    polls = 0;
    do begin
      ahb_transfer(1'b0, ADDR_STATUS, 32'h0, status, error);
      polls++;
    end while (status[0] && polls < 200);
    if (status[0]) begin
      errors++;
      $display("ERROR: BUSY still 1 after %0d reads", polls);
    end
  endtask

  // --------------------------------------------------------------------------
  // Rounds
  // --------------------------------------------------------------------------

  typedef logic [31:0] words_t [TABLE_WORDS];

  words_t committed;
  int     rounds      = 0;
  int     failed      = 0;
  int     near_rounds = 0;

  function automatic string describe(words_t words);
    int wrong;
    string text;
    wrong = 0;
    text = "";
    foreach (words[w])
      if (tile_words[w] !== words[w]) begin
        if (wrong < 4) text = {text, $sformatf(" word %0d is %h (%h)", w, tile_words[w], words[w])};
        wrong++;
      end
    return $sformatf("%0d words differ:%s", wrong, text);
  endfunction

  function automatic bit tiles_hold(words_t words);
    foreach (words[w]) if (tile_words[w] !== words[w]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic write_words(words_t words);
    for (int w = 0; w < TABLE_WORDS; w++) ahb_write(ADDR_TABLE + 12'(4 * w), words[w]);
  endtask

  // CTRL write at a fixed phase of hclk to clk. Returns the time of the hclk
  // edge that ends its data phase, and how long after a clk edge it came.
  task automatic aligned_commit(int phase_ps, output realtime data_end, output int after_clk_ps);
    hclk_phase_ps = phase_ps;
    realign = 1'b1;
    wait (!realign);
    ahb_write(ADDR_CTRL, 32'h1);
    data_end = $realtime;
    after_clk_ps = int'((data_end - last_clk) / 1ps);
  endtask

  // hresetn sampled low at an hclk edge placed at the given time
  task automatic reset_at(realtime at);
    rise_at = at;
    wait (rise_at == 0.0);
    hresetn = 1'b0;
    @(posedge hclk);
    #50ps;
    hresetn = 1'b1;
  endtask

  // A dry run at the phase finds when the last word is staged. The round
  // then repeats the commit at the same phase, with hresetn sampled at an
  // hclk edge lead_ps before that staging edge.
  task automatic round(int phase_ps, int lead_ps);
    words_t  fresh;
    words_t  previous;
    bit      held_previous;
    realtime data_end;
    int      after_clk_ps;
    int      dry_after_clk_ps;
    realtime staged;
    string   outcome;

    foreach (fresh[w]) fresh[w] = {$urandom} | 32'h0101_0101;
    write_words(fresh);
    aligned_commit(phase_ps, data_end, dry_after_clk_ps);
    wait_not_busy();
    staged = last_staged - data_end;
    if (!table_loaded || !tiles_hold(fresh)) begin
      errors++;
      $display("ERROR: commit without a reset at phase %0d ps: loaded %b, %s", phase_ps,
               table_loaded, describe(fresh));
    end
    committed = fresh;

    foreach (fresh[w]) fresh[w] = {$urandom} | 32'h0101_0101;
    write_words(fresh);
    previous = committed;
    held_previous = table_loaded && tiles_hold(previous);
    aligned_commit(phase_ps, data_end, after_clk_ps);
    if (after_clk_ps != dry_after_clk_ps) begin
      errors++;
      $display("ERROR: the repeated commit at phase %0d ps did not keep its timing", phase_ps);
    end
    reset_at(data_end + staged - lead_ps * 1ps);
    wait_not_busy();
    repeat (20) @(posedge clk);
    rounds++;
    if (lead_ps >= 0 && lead_ps <= 300) near_rounds++;

    // LOADED 1 must mean one whole committed table
    if (!table_loaded) outcome = "not loaded";
    else if (tiles_hold(fresh)) outcome = "new table";
    else if (held_previous && tiles_hold(previous)) outcome = "previous table";
    else outcome = "";
    if (outcome == "") begin
      failed++;
      $display("FAIL: delay %0d ps, phase %0d ps, hresetn edge %0d ps before the last word's staging: loaded with %s",
               request_delay_ps, phase_ps, lead_ps, describe(fresh));
    end
    if (table_loaded && tiles_hold(fresh)) committed = fresh;
    else if (table_loaded) committed = previous;
  endtask

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  initial begin
    repeat (8) @(posedge clk);
    #100ps;
    rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    #50ps;
    hresetn = 1'b1;
    wait_not_busy();

    for (int d = 0; d < DELAYS; d++) begin
      request_delay_ps = DELAY_PS[d];
      for (int phase = 0; phase < CLK_LOW_PS + CLK_HIGH_PS; phase += PHASE_STEP)
        for (int lead = LEAD_FIRST; lead <= LEAD_LAST; lead += LEAD_STEP) round(phase, lead);
    end

    $display("%0d rounds, %0d with hresetn 0 to 300 ps before the last word's staging, %0d failed",
             rounds, near_rounds, failed);
    if (errors == 0 && failed == 0 && near_rounds > 0) begin
      $display("COMMIT CROSSING PASS");
    end else begin
      $error("COMMIT CROSSING FAIL (%0d rounds failed, %0d other errors)", failed, errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("COMMIT CROSSING FAIL (watchdog)");
    $finish;
  end

endmodule
