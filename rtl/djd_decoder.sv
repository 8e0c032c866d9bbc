// ============================================================================
// djd_decoder.sv        Duplex joint decoder top
// ============================================================================

module djd_decoder
  import djd_pkg::*;
(
  input  logic                   clk,
  input  logic                   hclk,
  input  logic                   rst_n,
  input  logic                   hresetn,
  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic [127:0]           tpl_axis_tdata,
  input  logic                   tpl_axis_tvalid,
  input  logic                   tpl_axis_tlast,
  output logic                   tpl_axis_tready,

  input  logic [127:0]           cpl_axis_tdata,
  input  logic                   cpl_axis_tvalid,
  input  logic                   cpl_axis_tlast,
  output logic                   cpl_axis_tready,

  output logic [31:0]            base_axis_tdata,
  output logic                   base_axis_tvalid,
  output logic                   base_axis_tlast,
  output logic                   base_axis_tuser,
  input  logic                   base_axis_tready,

  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp
);

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic rst_n_synced;
  logic core_rst_n;

  djd_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (rst_n_synced)
  );

  // Scan controls the reset directly in test mode.
  assign core_rst_n = test_mode ? rst_n : rst_n_synced;

  // Registered copies add one cycle, well inside the minimum reset width.
  logic [TILES-1:0] tile_rst_n;
  logic             sequencer_rst_n;
  logic             steering_rst_n;
  logic             writer_rst_n;
  logic             traceback_rst_n;
  logic             tpl_feeder_rst_n;
  logic             cpl_feeder_rst_n;
  logic             output_rst_n;
  logic             commit_rst_n;

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      tile_rst_n[tile] <= core_rst_n;
    end
    sequencer_rst_n  <= core_rst_n;
    steering_rst_n   <= core_rst_n;
    writer_rst_n     <= core_rst_n;
    traceback_rst_n  <= core_rst_n;
    tpl_feeder_rst_n <= core_rst_n;
    cpl_feeder_rst_n <= core_rst_n;
    output_rst_n     <= core_rst_n;
    commit_rst_n     <= core_rst_n;
  end

  // --------------------------------------------------------------------------
  // Register bus and table
  // --------------------------------------------------------------------------

  logic                         commit_req;
  logic                         commit_ack;
  logic                         commit_active;
  logic                         table_loaded;
  logic                         array_idle;
  logic [TABLE_WORDS-1:0][31:0] table_master;
  logic [TILES-1:0]             trn_wr_en;
  logic [TILES-1:0][TABLE_ADDR_W-1:0] trn_wr_addr;
  logic [TILES-1:0][31:0]       trn_wr_data;

  djd_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .commit_req    (commit_req),
    .commit_ack    (commit_ack),
    .table_loaded  (table_loaded),
    .core_rst_n    (core_rst_n),
    .table_master  (table_master)
  );

  djd_table_commit u_table_commit (
    .clk           (clk),
    .rst_n         (commit_rst_n),
    .commit_req    (commit_req),
    .table_master  (table_master),
    .array_idle    (array_idle),
    .commit_active (commit_active),
    .commit_ack    (commit_ack),
    .table_loaded  (table_loaded),
    .trn_wr_en     (trn_wr_en),
    .trn_wr_addr   (trn_wr_addr),
    .trn_wr_data   (trn_wr_data)
  );

  // --------------------------------------------------------------------------
  // Emission feeders
  // --------------------------------------------------------------------------

  logic               read_start;
  logic               read_done;
  logic               tpl_inject;
  logic               cpl_inject;
  logic               tpl_read_available;
  logic               cpl_read_available;
  logic               tpl_frame_ready;
  logic               cpl_frame_ready;
  logic               tpl_length_known;
  logic               cpl_length_known;
  logic [15:0]        tpl_length;
  logic [15:0]        cpl_length;
  logic [FRAME_W-1:0] tpl_inj_frame;
  logic [FRAME_W-1:0] cpl_inj_frame;
  logic               tpl_inj_valid;
  logic               cpl_inj_valid;
  logic               tpl_at_end;
  logic               cpl_at_end;

  djd_feeder #(
    .COMPLEMENT (1'b0)
  ) u_tpl_feeder (
    .clk            (clk),
    .rst_n          (tpl_feeder_rst_n),
    .rst_n_sync     (core_rst_n),
    .axis_tdata     (tpl_axis_tdata),
    .axis_tvalid    (tpl_axis_tvalid),
    .axis_tlast     (tpl_axis_tlast),
    .axis_tready    (tpl_axis_tready),
    .read_start     (read_start),
    .read_done      (read_done),
    .inject         (tpl_inject),
    .read_available (tpl_read_available),
    .frame_ready    (tpl_frame_ready),
    .length_known   (tpl_length_known),
    .length         (tpl_length),
    .at_end         (tpl_at_end),
    .inj_frame      (tpl_inj_frame),
    .inj_valid      (tpl_inj_valid)
  );

  djd_feeder #(
    .COMPLEMENT (1'b1)
  ) u_cpl_feeder (
    .clk            (clk),
    .rst_n          (cpl_feeder_rst_n),
    .rst_n_sync     (core_rst_n),
    .axis_tdata     (cpl_axis_tdata),
    .axis_tvalid    (cpl_axis_tvalid),
    .axis_tlast     (cpl_axis_tlast),
    .axis_tready    (cpl_axis_tready),
    .read_start     (read_start),
    .read_done      (read_done),
    .inject         (cpl_inject),
    .read_available (cpl_read_available),
    .frame_ready    (cpl_frame_ready),
    .length_known   (cpl_length_known),
    .length         (cpl_length),
    .at_end         (cpl_at_end),
    .inj_frame      (cpl_inj_frame),
    .inj_valid      (cpl_inj_valid)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic [TILES-1:0]   tile_advance;
  logic [2*TILES-1:0] tile_phase;
  logic [TILES-1:0]   tile_first;
  logic [TILES-1:0]   tile_preload;
  logic [3*TILES-1:0] tile_shift;
  logic               inject_shift;
  logic               store_hold;
  logic               request_blocked;
  logic               next_unit_busy;
  logic [NUMBER_W-1:0] next_diagonal;
  logic               steer_advance;
  logic               steer_run;
  logic               steer_preload;
  logic [STORE_INDEX_W-1:0] steer_index;
  logic               writer_advance;
  logic               writer_run;
  logic [STORE_INDEX_W-1:0] writer_index;
  logic               trace_advance;
  logic               trace_run;
  logic               trace_last;
  logic               trace_segment_end;
  logic [NUMBER_W-1:0] trace_index;
  logic [STORE_INDEX_W-1:0] trace_store;

  djd_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (sequencer_rst_n),
    .scan_en            (scan_en),
    .tpl_read_available (tpl_read_available),
    .cpl_read_available (cpl_read_available),
    .tpl_frame_ready    (tpl_frame_ready),
    .cpl_frame_ready    (cpl_frame_ready),
    .tpl_length_known   (tpl_length_known),
    .tpl_length         (tpl_length),
    .cpl_length_known   (cpl_length_known),
    .cpl_length         (cpl_length),
    .inject_shift       (inject_shift),
    .read_start         (read_start),
    .read_done          (read_done),
    .tpl_inject         (tpl_inject),
    .cpl_inject         (cpl_inject),
    .table_loaded       (table_loaded),
    .commit_active      (commit_active),
    .array_idle         (array_idle),
    .store_hold         (store_hold),
    .request_blocked    (request_blocked),
    .next_unit_busy     (next_unit_busy),
    .next_diagonal      (next_diagonal),
    .tile_advance       (tile_advance),
    .tile_phase         (tile_phase),
    .tile_first         (tile_first),
    .tile_preload       (tile_preload),
    .steer_advance      (steer_advance),
    .steer_run          (steer_run),
    .steer_preload      (steer_preload),
    .steer_index        (steer_index),
    .writer_advance     (writer_advance),
    .writer_run         (writer_run),
    .writer_index       (writer_index),
    .trace_advance      (trace_advance),
    .trace_run          (trace_run),
    .trace_last         (trace_last),
    .trace_segment_end  (trace_segment_end),
    .trace_index        (trace_index),
    .trace_store        (trace_store)
  );

  // --------------------------------------------------------------------------
  // Band chain
  // --------------------------------------------------------------------------

  logic [4*METRIC_W-1:0] lo_metric_in        [TILES];
  logic                  lo_metric_valid_in  [TILES];
  logic [4*METRIC_W-1:0] hi_metric_in        [TILES];
  logic                  hi_metric_valid_in  [TILES];
  logic [4*METRIC_W-1:0] lo_metric_out       [TILES];
  logic                  lo_metric_valid_out [TILES];
  logic [4*METRIC_W-1:0] hi_metric_out       [TILES];
  logic                  hi_metric_valid_out [TILES];
  logic [FRAME_W-1:0]    lo_cpl_in           [TILES];
  logic                  lo_cpl_valid_in     [TILES];
  logic [FRAME_W-1:0]    hi_tpl_in           [TILES];
  logic                  hi_tpl_valid_in     [TILES];
  logic [FRAME_W-1:0]    lo_tpl_out          [TILES];
  logic                  lo_tpl_valid_out    [TILES];
  logic [FRAME_W-1:0]    hi_cpl_out          [TILES];
  logic                  hi_cpl_valid_out    [TILES];

  // The band ends have no metric neighbour and take the feeders' frames.
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile == 0) begin
        lo_metric_in[tile]       = '0;
        lo_metric_valid_in[tile] = 1'b0;
        lo_cpl_in[tile]          = cpl_inj_frame;
        lo_cpl_valid_in[tile]    = cpl_inj_valid;
      end else begin
        lo_metric_in[tile]       = hi_metric_out[tile-1];
        lo_metric_valid_in[tile] = hi_metric_valid_out[tile-1];
        lo_cpl_in[tile]          = hi_cpl_out[tile-1];
        lo_cpl_valid_in[tile]    = hi_cpl_valid_out[tile-1];
      end
      if (tile == TILES - 1) begin
        hi_metric_in[tile]       = '0;
        hi_metric_valid_in[tile] = 1'b0;
        hi_tpl_in[tile]          = tpl_inj_frame;
        hi_tpl_valid_in[tile]    = tpl_inj_valid;
      end else begin
        hi_metric_in[tile]       = lo_metric_out[tile+1];
        hi_metric_valid_in[tile] = lo_metric_valid_out[tile+1];
        hi_tpl_in[tile]          = lo_tpl_out[tile+1];
        hi_tpl_valid_in[tile]    = lo_tpl_valid_out[tile+1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tiles
  // --------------------------------------------------------------------------

  localparam int TILE_CODE_W = CODE_W * LANES;

  logic [DECISION_W-1:0]  dec_code;
  logic [16*TILES-1:0]    best_metric;
  logic [6*TILES-1:0]     best_index;
  logic [TILES-1:0]       best_valid;

  djd_tile u_tile_0 (
    .clk                 (clk),
    .rst_n               (tile_rst_n[0]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[0+:TILE_CHAINS]),
    .scan_out            (scan_out[0+:TILE_CHAINS]),
    .ctl_advance         (tile_advance[0]),
    .ctl_phase           (tile_phase[1:0]),
    .ctl_first           (tile_first[0]),
    .ctl_preload         (tile_preload[0]),
    .ctl_shift           (tile_shift[2:0]),
    .trn_wr_en           (trn_wr_en[0]),
    .trn_wr_addr         (trn_wr_addr[0]),
    .trn_wr_data         (trn_wr_data[0]),
    .lo_metric_in        (lo_metric_in[0]),
    .lo_metric_valid_in  (lo_metric_valid_in[0]),
    .hi_metric_in        (hi_metric_in[0]),
    .hi_metric_valid_in  (hi_metric_valid_in[0]),
    .lo_metric_out       (lo_metric_out[0]),
    .lo_metric_valid_out (lo_metric_valid_out[0]),
    .hi_metric_out       (hi_metric_out[0]),
    .hi_metric_valid_out (hi_metric_valid_out[0]),
    .lo_cpl_in           (lo_cpl_in[0]),
    .lo_cpl_valid_in     (lo_cpl_valid_in[0]),
    .hi_tpl_in           (hi_tpl_in[0]),
    .hi_tpl_valid_in     (hi_tpl_valid_in[0]),
    .lo_tpl_out          (lo_tpl_out[0]),
    .lo_tpl_valid_out    (lo_tpl_valid_out[0]),
    .hi_cpl_out          (hi_cpl_out[0]),
    .hi_cpl_valid_out    (hi_cpl_valid_out[0]),
    .dec_code            (dec_code[0+:TILE_CODE_W]),
    .best_metric         (best_metric[0+:METRIC_W]),
    .best_index          (best_index[0+:CELL_INDEX_W]),
    .best_valid          (best_valid[0])
  );

  djd_tile u_tile_1 (
    .clk                 (clk),
    .rst_n               (tile_rst_n[1]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[1*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out            (scan_out[1*TILE_CHAINS+:TILE_CHAINS]),
    .ctl_advance         (tile_advance[1]),
    .ctl_phase           (tile_phase[3:2]),
    .ctl_first           (tile_first[1]),
    .ctl_preload         (tile_preload[1]),
    .ctl_shift           (tile_shift[5:3]),
    .trn_wr_en           (trn_wr_en[1]),
    .trn_wr_addr         (trn_wr_addr[1]),
    .trn_wr_data         (trn_wr_data[1]),
    .lo_metric_in        (lo_metric_in[1]),
    .lo_metric_valid_in  (lo_metric_valid_in[1]),
    .hi_metric_in        (hi_metric_in[1]),
    .hi_metric_valid_in  (hi_metric_valid_in[1]),
    .lo_metric_out       (lo_metric_out[1]),
    .lo_metric_valid_out (lo_metric_valid_out[1]),
    .hi_metric_out       (hi_metric_out[1]),
    .hi_metric_valid_out (hi_metric_valid_out[1]),
    .lo_cpl_in           (lo_cpl_in[1]),
    .lo_cpl_valid_in     (lo_cpl_valid_in[1]),
    .hi_tpl_in           (hi_tpl_in[1]),
    .hi_tpl_valid_in     (hi_tpl_valid_in[1]),
    .lo_tpl_out          (lo_tpl_out[1]),
    .lo_tpl_valid_out    (lo_tpl_valid_out[1]),
    .hi_cpl_out          (hi_cpl_out[1]),
    .hi_cpl_valid_out    (hi_cpl_valid_out[1]),
    .dec_code            (dec_code[1*TILE_CODE_W+:TILE_CODE_W]),
    .best_metric         (best_metric[1*METRIC_W+:METRIC_W]),
    .best_index          (best_index[1*CELL_INDEX_W+:CELL_INDEX_W]),
    .best_valid          (best_valid[1])
  );

  djd_tile u_tile_2 (
    .clk                 (clk),
    .rst_n               (tile_rst_n[2]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[2*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out            (scan_out[2*TILE_CHAINS+:TILE_CHAINS]),
    .ctl_advance         (tile_advance[2]),
    .ctl_phase           (tile_phase[5:4]),
    .ctl_first           (tile_first[2]),
    .ctl_preload         (tile_preload[2]),
    .ctl_shift           (tile_shift[8:6]),
    .trn_wr_en           (trn_wr_en[2]),
    .trn_wr_addr         (trn_wr_addr[2]),
    .trn_wr_data         (trn_wr_data[2]),
    .lo_metric_in        (lo_metric_in[2]),
    .lo_metric_valid_in  (lo_metric_valid_in[2]),
    .hi_metric_in        (hi_metric_in[2]),
    .hi_metric_valid_in  (hi_metric_valid_in[2]),
    .lo_metric_out       (lo_metric_out[2]),
    .lo_metric_valid_out (lo_metric_valid_out[2]),
    .hi_metric_out       (hi_metric_out[2]),
    .hi_metric_valid_out (hi_metric_valid_out[2]),
    .lo_cpl_in           (lo_cpl_in[2]),
    .lo_cpl_valid_in     (lo_cpl_valid_in[2]),
    .hi_tpl_in           (hi_tpl_in[2]),
    .hi_tpl_valid_in     (hi_tpl_valid_in[2]),
    .lo_tpl_out          (lo_tpl_out[2]),
    .lo_tpl_valid_out    (lo_tpl_valid_out[2]),
    .hi_cpl_out          (hi_cpl_out[2]),
    .hi_cpl_valid_out    (hi_cpl_valid_out[2]),
    .dec_code            (dec_code[2*TILE_CODE_W+:TILE_CODE_W]),
    .best_metric         (best_metric[2*METRIC_W+:METRIC_W]),
    .best_index          (best_index[2*CELL_INDEX_W+:CELL_INDEX_W]),
    .best_valid          (best_valid[2])
  );

  djd_tile u_tile_3 (
    .clk                 (clk),
    .rst_n               (tile_rst_n[3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[3*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out            (scan_out[3*TILE_CHAINS+:TILE_CHAINS]),
    .ctl_advance         (tile_advance[3]),
    .ctl_phase           (tile_phase[7:6]),
    .ctl_first           (tile_first[3]),
    .ctl_preload         (tile_preload[3]),
    .ctl_shift           (tile_shift[11:9]),
    .trn_wr_en           (trn_wr_en[3]),
    .trn_wr_addr         (trn_wr_addr[3]),
    .trn_wr_data         (trn_wr_data[3]),
    .lo_metric_in        (lo_metric_in[3]),
    .lo_metric_valid_in  (lo_metric_valid_in[3]),
    .hi_metric_in        (hi_metric_in[3]),
    .hi_metric_valid_in  (hi_metric_valid_in[3]),
    .lo_metric_out       (lo_metric_out[3]),
    .lo_metric_valid_out (lo_metric_valid_out[3]),
    .hi_metric_out       (hi_metric_out[3]),
    .hi_metric_valid_out (hi_metric_valid_out[3]),
    .lo_cpl_in           (lo_cpl_in[3]),
    .lo_cpl_valid_in     (lo_cpl_valid_in[3]),
    .hi_tpl_in           (hi_tpl_in[3]),
    .hi_tpl_valid_in     (hi_tpl_valid_in[3]),
    .lo_tpl_out          (lo_tpl_out[3]),
    .lo_tpl_valid_out    (lo_tpl_valid_out[3]),
    .hi_cpl_out          (hi_cpl_out[3]),
    .hi_cpl_valid_out    (hi_cpl_valid_out[3]),
    .dec_code            (dec_code[3*TILE_CODE_W+:TILE_CODE_W]),
    .best_metric         (best_metric[3*METRIC_W+:METRIC_W]),
    .best_index          (best_index[3*CELL_INDEX_W+:CELL_INDEX_W]),
    .best_valid          (best_valid[3])
  );

  djd_tile u_tile_4 (
    .clk                 (clk),
    .rst_n               (tile_rst_n[4]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[4*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out            (scan_out[4*TILE_CHAINS+:TILE_CHAINS]),
    .ctl_advance         (tile_advance[4]),
    .ctl_phase           (tile_phase[9:8]),
    .ctl_first           (tile_first[4]),
    .ctl_preload         (tile_preload[4]),
    .ctl_shift           (tile_shift[14:12]),
    .trn_wr_en           (trn_wr_en[4]),
    .trn_wr_addr         (trn_wr_addr[4]),
    .trn_wr_data         (trn_wr_data[4]),
    .lo_metric_in        (lo_metric_in[4]),
    .lo_metric_valid_in  (lo_metric_valid_in[4]),
    .hi_metric_in        (hi_metric_in[4]),
    .hi_metric_valid_in  (hi_metric_valid_in[4]),
    .lo_metric_out       (lo_metric_out[4]),
    .lo_metric_valid_out (lo_metric_valid_out[4]),
    .hi_metric_out       (hi_metric_out[4]),
    .hi_metric_valid_out (hi_metric_valid_out[4]),
    .lo_cpl_in           (lo_cpl_in[4]),
    .lo_cpl_valid_in     (lo_cpl_valid_in[4]),
    .hi_tpl_in           (hi_tpl_in[4]),
    .hi_tpl_valid_in     (hi_tpl_valid_in[4]),
    .lo_tpl_out          (lo_tpl_out[4]),
    .lo_tpl_valid_out    (lo_tpl_valid_out[4]),
    .hi_cpl_out          (hi_cpl_out[4]),
    .hi_cpl_valid_out    (hi_cpl_valid_out[4]),
    .dec_code            (dec_code[4*TILE_CODE_W+:TILE_CODE_W]),
    .best_metric         (best_metric[4*METRIC_W+:METRIC_W]),
    .best_index          (best_index[4*CELL_INDEX_W+:CELL_INDEX_W]),
    .best_valid          (best_valid[4])
  );

  djd_tile u_tile_5 (
    .clk                 (clk),
    .rst_n               (tile_rst_n[5]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[5*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out            (scan_out[5*TILE_CHAINS+:TILE_CHAINS]),
    .ctl_advance         (tile_advance[5]),
    .ctl_phase           (tile_phase[11:10]),
    .ctl_first           (tile_first[5]),
    .ctl_preload         (tile_preload[5]),
    .ctl_shift           (tile_shift[17:15]),
    .trn_wr_en           (trn_wr_en[5]),
    .trn_wr_addr         (trn_wr_addr[5]),
    .trn_wr_data         (trn_wr_data[5]),
    .lo_metric_in        (lo_metric_in[5]),
    .lo_metric_valid_in  (lo_metric_valid_in[5]),
    .hi_metric_in        (hi_metric_in[5]),
    .hi_metric_valid_in  (hi_metric_valid_in[5]),
    .lo_metric_out       (lo_metric_out[5]),
    .lo_metric_valid_out (lo_metric_valid_out[5]),
    .hi_metric_out       (hi_metric_out[5]),
    .hi_metric_valid_out (hi_metric_valid_out[5]),
    .lo_cpl_in           (lo_cpl_in[5]),
    .lo_cpl_valid_in     (lo_cpl_valid_in[5]),
    .hi_tpl_in           (hi_tpl_in[5]),
    .hi_tpl_valid_in     (hi_tpl_valid_in[5]),
    .lo_tpl_out          (lo_tpl_out[5]),
    .lo_tpl_valid_out    (lo_tpl_valid_out[5]),
    .hi_cpl_out          (hi_cpl_out[5]),
    .hi_cpl_valid_out    (hi_cpl_valid_out[5]),
    .dec_code            (dec_code[5*TILE_CODE_W+:TILE_CODE_W]),
    .best_metric         (best_metric[5*METRIC_W+:METRIC_W]),
    .best_index          (best_index[5*CELL_INDEX_W+:CELL_INDEX_W]),
    .best_valid          (best_valid[5])
  );

  djd_tile u_tile_6 (
    .clk                 (clk),
    .rst_n               (tile_rst_n[6]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[6*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out            (scan_out[6*TILE_CHAINS+:TILE_CHAINS]),
    .ctl_advance         (tile_advance[6]),
    .ctl_phase           (tile_phase[13:12]),
    .ctl_first           (tile_first[6]),
    .ctl_preload         (tile_preload[6]),
    .ctl_shift           (tile_shift[20:18]),
    .trn_wr_en           (trn_wr_en[6]),
    .trn_wr_addr         (trn_wr_addr[6]),
    .trn_wr_data         (trn_wr_data[6]),
    .lo_metric_in        (lo_metric_in[6]),
    .lo_metric_valid_in  (lo_metric_valid_in[6]),
    .hi_metric_in        (hi_metric_in[6]),
    .hi_metric_valid_in  (hi_metric_valid_in[6]),
    .lo_metric_out       (lo_metric_out[6]),
    .lo_metric_valid_out (lo_metric_valid_out[6]),
    .hi_metric_out       (hi_metric_out[6]),
    .hi_metric_valid_out (hi_metric_valid_out[6]),
    .lo_cpl_in           (lo_cpl_in[6]),
    .lo_cpl_valid_in     (lo_cpl_valid_in[6]),
    .hi_tpl_in           (hi_tpl_in[6]),
    .hi_tpl_valid_in     (hi_tpl_valid_in[6]),
    .lo_tpl_out          (lo_tpl_out[6]),
    .lo_tpl_valid_out    (lo_tpl_valid_out[6]),
    .hi_cpl_out          (hi_cpl_out[6]),
    .hi_cpl_valid_out    (hi_cpl_valid_out[6]),
    .dec_code            (dec_code[6*TILE_CODE_W+:TILE_CODE_W]),
    .best_metric         (best_metric[6*METRIC_W+:METRIC_W]),
    .best_index          (best_index[6*CELL_INDEX_W+:CELL_INDEX_W]),
    .best_valid          (best_valid[6])
  );

  djd_tile u_tile_7 (
    .clk                 (clk),
    .rst_n               (tile_rst_n[7]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[7*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out            (scan_out[7*TILE_CHAINS+:TILE_CHAINS]),
    .ctl_advance         (tile_advance[7]),
    .ctl_phase           (tile_phase[15:14]),
    .ctl_first           (tile_first[7]),
    .ctl_preload         (tile_preload[7]),
    .ctl_shift           (tile_shift[23:21]),
    .trn_wr_en           (trn_wr_en[7]),
    .trn_wr_addr         (trn_wr_addr[7]),
    .trn_wr_data         (trn_wr_data[7]),
    .lo_metric_in        (lo_metric_in[7]),
    .lo_metric_valid_in  (lo_metric_valid_in[7]),
    .hi_metric_in        (hi_metric_in[7]),
    .hi_metric_valid_in  (hi_metric_valid_in[7]),
    .lo_metric_out       (lo_metric_out[7]),
    .lo_metric_valid_out (lo_metric_valid_out[7]),
    .hi_metric_out       (hi_metric_out[7]),
    .hi_metric_valid_out (hi_metric_valid_out[7]),
    .lo_cpl_in           (lo_cpl_in[7]),
    .lo_cpl_valid_in     (lo_cpl_valid_in[7]),
    .hi_tpl_in           (hi_tpl_in[7]),
    .hi_tpl_valid_in     (hi_tpl_valid_in[7]),
    .lo_tpl_out          (lo_tpl_out[7]),
    .lo_tpl_valid_out    (lo_tpl_valid_out[7]),
    .hi_cpl_out          (hi_cpl_out[7]),
    .hi_cpl_valid_out    (hi_cpl_valid_out[7]),
    .dec_code            (dec_code[7*TILE_CODE_W+:TILE_CODE_W]),
    .best_metric         (best_metric[7*METRIC_W+:METRIC_W]),
    .best_index          (best_index[7*CELL_INDEX_W+:CELL_INDEX_W]),
    .best_valid          (best_valid[7])
  );

  djd_tile u_tile_8 (
    .clk                 (clk),
    .rst_n               (tile_rst_n[8]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[8*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out            (scan_out[8*TILE_CHAINS+:TILE_CHAINS]),
    .ctl_advance         (tile_advance[8]),
    .ctl_phase           (tile_phase[17:16]),
    .ctl_first           (tile_first[8]),
    .ctl_preload         (tile_preload[8]),
    .ctl_shift           (tile_shift[26:24]),
    .trn_wr_en           (trn_wr_en[8]),
    .trn_wr_addr         (trn_wr_addr[8]),
    .trn_wr_data         (trn_wr_data[8]),
    .lo_metric_in        (lo_metric_in[8]),
    .lo_metric_valid_in  (lo_metric_valid_in[8]),
    .hi_metric_in        (hi_metric_in[8]),
    .hi_metric_valid_in  (hi_metric_valid_in[8]),
    .lo_metric_out       (lo_metric_out[8]),
    .lo_metric_valid_out (lo_metric_valid_out[8]),
    .hi_metric_out       (hi_metric_out[8]),
    .hi_metric_valid_out (hi_metric_valid_out[8]),
    .lo_cpl_in           (lo_cpl_in[8]),
    .lo_cpl_valid_in     (lo_cpl_valid_in[8]),
    .hi_tpl_in           (hi_tpl_in[8]),
    .hi_tpl_valid_in     (hi_tpl_valid_in[8]),
    .lo_tpl_out          (lo_tpl_out[8]),
    .lo_tpl_valid_out    (lo_tpl_valid_out[8]),
    .hi_cpl_out          (hi_cpl_out[8]),
    .hi_cpl_valid_out    (hi_cpl_valid_out[8]),
    .dec_code            (dec_code[8*TILE_CODE_W+:TILE_CODE_W]),
    .best_metric         (best_metric[8*METRIC_W+:METRIC_W]),
    .best_index          (best_index[8*CELL_INDEX_W+:CELL_INDEX_W]),
    .best_valid          (best_valid[8])
  );

  djd_tile u_tile_9 (
    .clk                 (clk),
    .rst_n               (tile_rst_n[9]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[9*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out            (scan_out[9*TILE_CHAINS+:TILE_CHAINS]),
    .ctl_advance         (tile_advance[9]),
    .ctl_phase           (tile_phase[19:18]),
    .ctl_first           (tile_first[9]),
    .ctl_preload         (tile_preload[9]),
    .ctl_shift           (tile_shift[29:27]),
    .trn_wr_en           (trn_wr_en[9]),
    .trn_wr_addr         (trn_wr_addr[9]),
    .trn_wr_data         (trn_wr_data[9]),
    .lo_metric_in        (lo_metric_in[9]),
    .lo_metric_valid_in  (lo_metric_valid_in[9]),
    .hi_metric_in        (hi_metric_in[9]),
    .hi_metric_valid_in  (hi_metric_valid_in[9]),
    .lo_metric_out       (lo_metric_out[9]),
    .lo_metric_valid_out (lo_metric_valid_out[9]),
    .hi_metric_out       (hi_metric_out[9]),
    .hi_metric_valid_out (hi_metric_valid_out[9]),
    .lo_cpl_in           (lo_cpl_in[9]),
    .lo_cpl_valid_in     (lo_cpl_valid_in[9]),
    .hi_tpl_in           (hi_tpl_in[9]),
    .hi_tpl_valid_in     (hi_tpl_valid_in[9]),
    .lo_tpl_out          (lo_tpl_out[9]),
    .lo_tpl_valid_out    (lo_tpl_valid_out[9]),
    .hi_cpl_out          (hi_cpl_out[9]),
    .hi_cpl_valid_out    (hi_cpl_valid_out[9]),
    .dec_code            (dec_code[9*TILE_CODE_W+:TILE_CODE_W]),
    .best_metric         (best_metric[9*METRIC_W+:METRIC_W]),
    .best_index          (best_index[9*CELL_INDEX_W+:CELL_INDEX_W]),
    .best_valid          (best_valid[9])
  );

  djd_tile u_tile_10 (
    .clk                 (clk),
    .rst_n               (tile_rst_n[10]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[10*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out            (scan_out[10*TILE_CHAINS+:TILE_CHAINS]),
    .ctl_advance         (tile_advance[10]),
    .ctl_phase           (tile_phase[21:20]),
    .ctl_first           (tile_first[10]),
    .ctl_preload         (tile_preload[10]),
    .ctl_shift           (tile_shift[32:30]),
    .trn_wr_en           (trn_wr_en[10]),
    .trn_wr_addr         (trn_wr_addr[10]),
    .trn_wr_data         (trn_wr_data[10]),
    .lo_metric_in        (lo_metric_in[10]),
    .lo_metric_valid_in  (lo_metric_valid_in[10]),
    .hi_metric_in        (hi_metric_in[10]),
    .hi_metric_valid_in  (hi_metric_valid_in[10]),
    .lo_metric_out       (lo_metric_out[10]),
    .lo_metric_valid_out (lo_metric_valid_out[10]),
    .hi_metric_out       (hi_metric_out[10]),
    .hi_metric_valid_out (hi_metric_valid_out[10]),
    .lo_cpl_in           (lo_cpl_in[10]),
    .lo_cpl_valid_in     (lo_cpl_valid_in[10]),
    .hi_tpl_in           (hi_tpl_in[10]),
    .hi_tpl_valid_in     (hi_tpl_valid_in[10]),
    .lo_tpl_out          (lo_tpl_out[10]),
    .lo_tpl_valid_out    (lo_tpl_valid_out[10]),
    .hi_cpl_out          (hi_cpl_out[10]),
    .hi_cpl_valid_out    (hi_cpl_valid_out[10]),
    .dec_code            (dec_code[10*TILE_CODE_W+:TILE_CODE_W]),
    .best_metric         (best_metric[10*METRIC_W+:METRIC_W]),
    .best_index          (best_index[10*CELL_INDEX_W+:CELL_INDEX_W]),
    .best_valid          (best_valid[10])
  );

  djd_tile u_tile_11 (
    .clk                 (clk),
    .rst_n               (tile_rst_n[11]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[11*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out            (scan_out[11*TILE_CHAINS+:TILE_CHAINS]),
    .ctl_advance         (tile_advance[11]),
    .ctl_phase           (tile_phase[23:22]),
    .ctl_first           (tile_first[11]),
    .ctl_preload         (tile_preload[11]),
    .ctl_shift           (tile_shift[35:33]),
    .trn_wr_en           (trn_wr_en[11]),
    .trn_wr_addr         (trn_wr_addr[11]),
    .trn_wr_data         (trn_wr_data[11]),
    .lo_metric_in        (lo_metric_in[11]),
    .lo_metric_valid_in  (lo_metric_valid_in[11]),
    .hi_metric_in        (hi_metric_in[11]),
    .hi_metric_valid_in  (hi_metric_valid_in[11]),
    .lo_metric_out       (lo_metric_out[11]),
    .lo_metric_valid_out (lo_metric_valid_out[11]),
    .hi_metric_out       (hi_metric_out[11]),
    .hi_metric_valid_out (hi_metric_valid_out[11]),
    .lo_cpl_in           (lo_cpl_in[11]),
    .lo_cpl_valid_in     (lo_cpl_valid_in[11]),
    .hi_tpl_in           (hi_tpl_in[11]),
    .hi_tpl_valid_in     (hi_tpl_valid_in[11]),
    .lo_tpl_out          (lo_tpl_out[11]),
    .lo_tpl_valid_out    (lo_tpl_valid_out[11]),
    .hi_cpl_out          (hi_cpl_out[11]),
    .hi_cpl_valid_out    (hi_cpl_valid_out[11]),
    .dec_code            (dec_code[11*TILE_CODE_W+:TILE_CODE_W]),
    .best_metric         (best_metric[11*METRIC_W+:METRIC_W]),
    .best_index          (best_index[11*CELL_INDEX_W+:CELL_INDEX_W]),
    .best_valid          (best_valid[11])
  );

  // --------------------------------------------------------------------------
  // Steering
  // --------------------------------------------------------------------------

  logic [STORE_DEPTH-1:0] shift_history;

  djd_steering u_steering (
    .clk              (clk),
    .rst_n            (steering_rst_n),
    .scan_en          (scan_en),
    .advance          (steer_advance),
    .slot_run         (steer_run),
    .slot_preload     (steer_preload),
    .slot_index       (steer_index),
    .lo_end_metric    (lo_metric_out[0]),
    .lo_end_valid     (lo_metric_valid_out[0]),
    .hi_end_metric    (hi_metric_out[TILES-1]),
    .hi_end_valid     (hi_metric_valid_out[TILES-1]),
    .tpl_at_end       (tpl_at_end),
    .cpl_at_end       (cpl_at_end),
    .tile_shift       (tile_shift),
    .inject_shift     (inject_shift),
    .shift_history    (shift_history)
  );

  // --------------------------------------------------------------------------
  // Decision banks and traceback
  // --------------------------------------------------------------------------

  logic                  read_enable;
  logic                  read_bank;
  logic [7:0]            read_address;
  logic [STORE_WORD_W-1:0] read_data;
  logic                  write_next;
  logic                  write_next_bank;
  logic                  base_valid;
  logic                  base_ready;
  logic [1:0]            base;
  logic                  end_valid;
  logic                  end_ready;
  logic [15:0]           score;

  djd_decision_writer u_decision_writer (
    .clk             (clk),
    .rst_n           (writer_rst_n),
    .scan_en         (scan_en),
    .advance         (writer_advance),
    .slot_run        (writer_run),
    .slot_index      (writer_index),
    .dec_code        (dec_code),
    .write_next      (write_next),
    .write_next_bank (write_next_bank),
    .read_enable     (read_enable),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .read_data       (read_data)
  );

  djd_traceback u_traceback (
    .clk              (clk),
    .rst_n            (traceback_rst_n),
    .scan_en          (scan_en),
    .advance          (trace_advance),
    .slot_run         (trace_run),
    .slot_last        (trace_last),
    .slot_segment_end (trace_segment_end),
    .slot_index       (trace_index),
    .slot_store       (trace_store),
    .next_diagonal    (next_diagonal),
    .best_metric      (best_metric),
    .best_index       (best_index),
    .best_valid       (best_valid),
    .write_next       (write_next),
    .write_next_bank  (write_next_bank),
    .read_enable      (read_enable),
    .read_bank        (read_bank),
    .read_address     (read_address),
    .read_data        (read_data),
    .shift_history    (shift_history),
    .store_hold       (store_hold),
    .request_blocked  (request_blocked),
    .next_unit_busy   (next_unit_busy),
    .base_valid       (base_valid),
    .base_ready       (base_ready),
    .base             (base),
    .end_valid        (end_valid),
    .end_ready        (end_ready),
    .score            (score)
  );

  // --------------------------------------------------------------------------
  // Base output
  // --------------------------------------------------------------------------

  djd_base_output u_base_output (
    .clk              (clk),
    .rst_n            (output_rst_n),
    .rst_n_sync       (core_rst_n),
    .base_valid       (base_valid),
    .base             (base),
    .base_ready       (base_ready),
    .end_valid        (end_valid),
    .score            (score),
    .end_ready        (end_ready),
    .base_axis_tdata  (base_axis_tdata),
    .base_axis_tvalid (base_axis_tvalid),
    .base_axis_tlast  (base_axis_tlast),
    .base_axis_tuser  (base_axis_tuser),
    .base_axis_tready (base_axis_tready)
  );

  // --------------------------------------------------------------------------
  // Top scan chains
  // --------------------------------------------------------------------------

  // The top's own chains are stitched in the flow.
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

endmodule
