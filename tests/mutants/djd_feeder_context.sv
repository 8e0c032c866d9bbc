// ============================================================================
// djd_feeder_context.sv  Template feeder with a read ending only once known
// ============================================================================

// The sequencer ends a read only after both feeders have reported its
// length. The context passes read_done on only while the feeder reports
// its length known; every other input is free.

module djd_feeder_context
  import djd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_n_sync,
  input  logic [FRAME_W-1:0] axis_tdata,
  input  logic               axis_tvalid,
  input  logic               axis_tlast,
  output logic               axis_tready,
  input  logic               read_start,
  input  logic               read_done_free,
  input  logic               inject,
  output logic               read_available,
  output logic               frame_ready,
  output logic               length_known,
  output logic [15:0]        length,
  output logic               at_end,
  output logic [FRAME_W-1:0] inj_frame,
  output logic               inj_valid
);

  djd_feeder #(.COMPLEMENT(1'b0)) u_feeder (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_n_sync     (rst_n_sync),
    .axis_tdata     (axis_tdata),
    .axis_tvalid    (axis_tvalid),
    .axis_tlast     (axis_tlast),
    .axis_tready    (axis_tready),
    .read_start     (read_start),
    .read_done      (read_done_free & length_known),
    .inject         (inject),
    .read_available (read_available),
    .frame_ready    (frame_ready),
    .length_known   (length_known),
    .length         (length),
    .at_end         (at_end),
    .inj_frame      (inj_frame),
    .inj_valid      (inj_valid)
  );

endmodule
