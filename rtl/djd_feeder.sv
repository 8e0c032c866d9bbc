// ============================================================================
// djd_feeder.sv         Emission frame buffer and band injection
// ============================================================================

module djd_feeder
  import djd_pkg::*;
#(
  parameter bit COMPLEMENT = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_n_sync,

  input  logic [FRAME_W-1:0] axis_tdata,
  input  logic               axis_tvalid,
  input  logic               axis_tlast,
  output logic               axis_tready,

  input  logic               read_start,
  input  logic               read_done,
  input  logic               inject,
  output logic               read_available,
  output logic               frame_ready,
  output logic               length_known,
  output logic [15:0]        length,
  output logic               at_end,
  output logic [FRAME_W-1:0] inj_frame,
  output logic               inj_valid
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int PTR_W       = 10;
  localparam int INDEX_W     = 17;
  localparam int BUFFER_SIZE = 512;
  localparam int STAGE_SIZE  = 2;
  localparam int QUEUE_SIZE  = 3;
  localparam int END_SIZE    = 4;

  // The first frame of a read travels to the far band end, where diagonal 0
  // has template frame -23 (p = 0) and complement frame -24 (p = 47).
  localparam logic signed [INDEX_W-1:0] START_INDEX    = COMPLEMENT ? 17'(-(BAND / 2)) : 17'(-(BAND / 2 - 1));
  localparam logic [PTR_W-1:0]          PRELOAD_FRAMES = COMPLEMENT ? 10'(BAND / 2 + 2) : 10'(BAND / 2 + 3);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic                               tready_reg;
  logic [STAGE_SIZE-1:0][FRAME_W-1:0] stage_frame;
  logic [1:0]                         stage_count;
  logic [PTR_W-1:0]                   in_ptr;
  logic [PTR_W-1:0]                   wr_ptr;
  logic [PTR_W-1:0]                   rd_ptr;
  logic [15:0]                        in_frames;
  logic                               last_taken;
  logic [PTR_W-1:0]                   last_ptr;
  logic [15:0]                        last_length;
  logic [15:0]                        last_final;

  logic [END_SIZE-1:0]                end_valid;
  logic [END_SIZE-1:0][PTR_W-1:0]     end_ptr;
  logic [END_SIZE-1:0][15:0]          end_length;
  logic [END_SIZE-1:0][15:0]          end_final;

  logic signed [INDEX_W-1:0]          fetch_index;
  logic                               fetch_past;
  logic                               arrival_pending;
  logic                               arrival_read;
  logic                               arrival_odd;

  logic [QUEUE_SIZE-1:0][FRAME_W-1:0] queue_frame;
  logic [FRAME_W-1:0]                 head_frame;
  logic [QUEUE_SIZE-1:1][FRAME_W-1:0] tail_frames;
  logic [QUEUE_SIZE-1:0]              queue_valid;
  logic [1:0]                         queue_count;

  logic signed [INDEX_W-1:0]          inject_index;
  logic                               active;

  // --------------------------------------------------------------------------
  // Intake
  // --------------------------------------------------------------------------

  logic accept;

  // Gated after the flop so that no beat is taken on the edge after reset is
  // asserted.
  assign axis_tready = tready_reg & rst_n_sync;
  assign accept      = axis_tvalid & axis_tready;

  // --------------------------------------------------------------------------
  // Length compares
  // --------------------------------------------------------------------------

  // A fetch index only counts up, and it is never past the strand length at
  // the cycle the length arrives, so reaching the length is an equality and
  // the flag then holds until the read ends. The same holds for the index of
  // the next injection. Each entry keeps N - 1 (the final frame) beside N, so
  // no adder lies between the index registers and the flags.
  logic [INDEX_W-1:0] head_length;
  logic [INDEX_W-1:0] head_final;
  logic [INDEX_W-1:0] taken_length;
  logic [INDEX_W-1:0] taken_final;
  logic               fetch_at_head;
  logic               fetch_before_head;
  logic               fetch_at_taken;
  logic               fetch_before_taken;
  logic               inject_at_head;
  logic               inject_before_head;
  logic               inject_at_taken;
  logic               inject_before_taken;
  logic               fetch_below_last;
  logic [INDEX_W-1:0] fetch_following;
  logic [INDEX_W-1:0] inject_following;

  assign head_length         = {1'b0, end_length[0]};
  assign head_final          = {1'b0, end_final[0]};
  assign taken_length        = {1'b0, last_length};
  assign taken_final         = {1'b0, last_final};

  assign fetch_at_head       = (fetch_index == head_length);
  assign fetch_before_head   = (fetch_index == head_final);
  assign fetch_at_taken      = (fetch_index == taken_length);
  assign fetch_before_taken  = (fetch_index == taken_final);

  assign inject_at_head      = (inject_index == head_length);
  assign inject_before_head  = (inject_index == head_final);
  assign inject_at_taken     = (inject_index == taken_length);
  assign inject_before_taken = (inject_index == taken_final);

  // The next fetch index is below zero for every index under -1.
  assign fetch_below_last    = fetch_index[INDEX_W-1] & ~(&fetch_index);
  assign fetch_following     = fetch_index + 17'd1;
  assign inject_following    = inject_index + 17'd1;

  // --------------------------------------------------------------------------
  // Fetch
  // --------------------------------------------------------------------------

  logic [PTR_W-1:0] stored;
  logic             stored_one;
  logic             stored_two;
  logic             fetch_negative;
  logic [1:0]       occupancy;
  logic             fetch;
  logic             fetch_read;

  // A frame index below zero or at or past the strand length has no buffer
  // entry and is passed on as an invalid frame.
  assign stored         = wr_ptr - rd_ptr;
  assign stored_one     = (wr_ptr != rd_ptr);
  assign stored_two     = stored_one & (wr_ptr != rd_ptr + 10'd1);
  assign fetch_negative = fetch_index[INDEX_W-1];
  assign occupancy      = queue_count + {1'b0, arrival_pending};
  assign fetch          = (occupancy != 2'(QUEUE_SIZE)) & (fetch_negative | fetch_past | stored_one);
  assign fetch_read     = fetch & ~fetch_negative & ~fetch_past;

  // --------------------------------------------------------------------------
  // Frame buffer macros
  // --------------------------------------------------------------------------

  // Frames alternate between the two macros, so that preload can read one
  // frame every cycle. A read takes the port and a pending write waits.
  logic                    write_frame;
  logic [1:0]              macro_read;
  logic [1:0]              macro_write;
  logic [1:0][FRAME_W-1:0] macro_data;

  assign write_frame = (stage_count != 2'd0) & ~(fetch_read & (rd_ptr[0] == wr_ptr[0]));

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign macro_read[bank]  = fetch_read & (rd_ptr[0] == 1'(bank));
    assign macro_write[bank] = write_frame & (wr_ptr[0] == 1'(bank));

    djd_sram_256x128 u_buffer (
      .clk          (clk),
      .chip_enable  (macro_read[bank] | macro_write[bank]),
      .write_enable (macro_write[bank]),
      .address      (macro_read[bank] ? rd_ptr[8:1] : wr_ptr[8:1]),
      .write_data   (stage_frame[0]),
      .read_data    (macro_data[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------

  logic                               flush;
  logic                               shift;
  logic                               pop;
  logic                               push;
  logic [FRAME_W-1:0]                 arrival_frame;
  logic [1:0]                         stage_slot;
  logic [1:0]                         queue_slot;
  logic [1:0]                         frame_slot;
  logic                               end_pop;
  logic [END_SIZE-1:0]                end_kept;

  logic [STAGE_SIZE-1:0][FRAME_W-1:0] stage_frame_next;
  logic [1:0]                         stage_count_next;
  logic [PTR_W-1:0]                   in_ptr_next;
  logic [PTR_W-1:0]                   wr_ptr_next;
  logic [PTR_W-1:0]                   rd_ptr_next;
  logic [15:0]                        in_frames_next;
  logic [END_SIZE-1:0]                end_valid_next;
  logic [END_SIZE-1:0][PTR_W-1:0]     end_ptr_next;
  logic [END_SIZE-1:0][15:0]          end_length_next;
  logic [END_SIZE-1:0][15:0]          end_final_next;
  logic signed [INDEX_W-1:0]          fetch_index_next;
  logic                               fetch_past_next;
  logic [QUEUE_SIZE-1:0][FRAME_W-1:0] queue_frame_next;
  logic [QUEUE_SIZE-1:0]              queue_valid_next;
  logic [1:0]                         queue_count_next;
  logic signed [INDEX_W-1:0]          inject_index_next;
  logic                               active_next;
  logic                               tready_next;

  assign flush         = read_done;
  assign shift         = inject & (queue_count != 2'd0);
  assign pop           = shift & ~flush;
  assign push          = arrival_pending & ~flush;
  assign arrival_frame = arrival_read ? macro_data[arrival_odd] : '0;
  assign stage_slot    = stage_count - {1'b0, write_frame};
  assign queue_slot    = queue_count - {1'b0, pop};
  assign frame_slot    = queue_count - {1'b0, shift};
  assign end_pop       = flush & end_valid[0];

  // Staged beats and buffer pointers
  always_comb begin
    stage_frame_next = stage_frame;
    if (write_frame) begin
      stage_frame_next[0] = stage_frame[1];
    end
    if (accept) begin
      stage_frame_next[stage_slot[0]] = axis_tdata;
    end

    stage_count_next = stage_slot + {1'b0, accept};
    in_ptr_next      = in_ptr + PTR_W'(accept);
    wr_ptr_next      = wr_ptr + PTR_W'(write_frame);

    if (flush) begin
      rd_ptr_next = end_valid[0] ? end_ptr[0] : rd_ptr;
    end else begin
      rd_ptr_next = rd_ptr + PTR_W'(fetch_read);
    end

    if (accept && axis_tlast) begin
      in_frames_next = '0;
    end else begin
      in_frames_next = in_frames + 16'(accept);
    end
  end

  // Read ends, oldest first. The valid bits stay packed from entry 0, so the
  // new end goes to the first entry that is free after the pop.
  always_comb begin
    end_valid_next  = end_valid;
    end_ptr_next    = end_ptr;
    end_length_next = end_length;
    end_final_next  = end_final;
    if (end_pop) begin
      for (int entry = 0; entry < END_SIZE - 1; entry++) begin
        end_valid_next[entry]  = end_valid[entry + 1];
        end_ptr_next[entry]    = end_ptr[entry + 1];
        end_length_next[entry] = end_length[entry + 1];
        end_final_next[entry]  = end_final[entry + 1];
      end
      end_valid_next[END_SIZE-1] = 1'b0;
    end
    end_kept = end_valid_next;
    for (int entry = 0; entry < END_SIZE; entry++) begin
      if (last_taken && !end_kept[entry] && (entry == 0 || end_kept[entry - 1])) begin
        end_valid_next[entry]  = 1'b1;
        end_ptr_next[entry]    = last_ptr;
        end_length_next[entry] = last_length;
        end_final_next[entry]  = last_final;
      end
    end
  end

  // Fetch position and injection queue
  always_comb begin
    if (flush) begin
      fetch_index_next = START_INDEX;
      fetch_past_next  = 1'b0;
    end else if (end_valid[0]) begin
      fetch_index_next = fetch ? fetch_following : fetch_index;
      fetch_past_next  = fetch_past | (fetch ? fetch_before_head : fetch_at_head);
    end else begin
      fetch_index_next = fetch ? fetch_following : fetch_index;
      fetch_past_next  = last_taken & (fetch ? fetch_before_taken : fetch_at_taken);
    end

    // The frame data move without regard to the end of a read, which keeps
    // read_done off the wide selects. The valid bits and counts follow pop.
    queue_frame_next = queue_frame;
    queue_valid_next = queue_valid;
    if (shift) begin
      for (int entry = 0; entry < QUEUE_SIZE - 1; entry++) begin
        queue_frame_next[entry] = queue_frame[entry + 1];
      end
    end
    if (pop) begin
      for (int entry = 0; entry < QUEUE_SIZE - 1; entry++) begin
        queue_valid_next[entry] = queue_valid[entry + 1] & (2'(entry + 1) < queue_count);
      end
      queue_valid_next[QUEUE_SIZE-1] = 1'b0;
    end
    if (arrival_pending) begin
      queue_frame_next[frame_slot] = arrival_frame;
    end
    if (push) begin
      queue_valid_next[queue_slot] = arrival_read;
    end
    if (flush) begin
      queue_valid_next = '0;
    end

    if (flush) begin
      queue_count_next = '0;
    end else begin
      queue_count_next = queue_slot + {1'b0, push};
    end

    if (flush) begin
      inject_index_next = START_INDEX;
    end else begin
      inject_index_next = pop ? inject_following : inject_index;
    end

    if (read_start) begin
      active_next = 1'b1;
    end else if (flush) begin
      active_next = 1'b0;
    end else begin
      active_next = active;
    end
  end

  // Ready counts a beat in every cycle that tready is high, taken or not, so
  // that it never depends on tvalid in the same cycle. A read end enters the
  // queue one cycle after its last beat, which keeps tlast off the flag logic.
  logic [PTR_W-1:0] held;
  logic [1:0]       stage_worst;
  logic             ends_room;

  assign held        = in_ptr - rd_ptr;
  assign stage_worst = stage_slot + {1'b0, tready_reg};

  always_comb begin
    case ({last_taken, tready_reg})
      2'b00:   ends_room = ~end_valid[3];
      2'b11:   ends_room = ~end_valid[1];
      default: ends_room = ~end_valid[2];
    endcase
  end

  assign tready_next = (stage_worst < 2'(STAGE_SIZE))
                     & (held + PTR_W'(tready_reg) < PTR_W'(BUFFER_SIZE))
                     & ends_room;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_reg      <= 1'b0;
      stage_count     <= '0;
      in_ptr          <= '0;
      wr_ptr          <= '0;
      rd_ptr          <= '0;
      in_frames       <= '0;
      last_taken      <= 1'b0;
      end_valid       <= '0;
      fetch_index     <= START_INDEX;
      fetch_past      <= 1'b0;
      arrival_pending <= 1'b0;
      arrival_read    <= 1'b0;
      arrival_odd     <= 1'b0;
      queue_valid     <= '0;
      queue_count     <= '0;
      inject_index    <= START_INDEX;
      active          <= 1'b0;
    end else begin
      tready_reg      <= tready_next;
      stage_count     <= stage_count_next;
      in_ptr          <= in_ptr_next;
      wr_ptr          <= wr_ptr_next;
      rd_ptr          <= rd_ptr_next;
      in_frames       <= in_frames_next;
      last_taken      <= accept & axis_tlast;
      end_valid       <= end_valid_next;
      fetch_index     <= fetch_index_next;
      fetch_past      <= fetch_past_next;
      arrival_pending <= fetch & ~flush;
      arrival_read    <= fetch_read;
      arrival_odd     <= rd_ptr[0];
      queue_valid     <= queue_valid_next;
      queue_count     <= queue_count_next;
      inject_index    <= inject_index_next;
      active          <= active_next;
    end
  end

  always_ff @(posedge clk) begin
    last_ptr    <= in_ptr_next;
    last_length <= in_frames + 16'd1;
    last_final  <= in_frames;
    stage_frame <= stage_frame_next;
    end_ptr     <= end_ptr_next;
    end_length  <= end_length_next;
    end_final   <= end_final_next;
  end

  // The injection register is cleared so that the band never sees unknown
  // frame data after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_frame <= '0;
    end else begin
      head_frame <= queue_frame_next[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 1; entry < QUEUE_SIZE; entry++) begin
      tail_frames[entry] <= queue_frame_next[entry];
    end
  end

  assign queue_frame = {tail_frames, head_frame};

  assign inj_frame    = queue_frame[0];
  assign inj_valid    = queue_valid[0];
  assign length_known = end_valid[0];
  assign length       = end_length[0];

  // --------------------------------------------------------------------------
  // Status flags
  // --------------------------------------------------------------------------

  // Frame and read readiness are taken from this cycle's registers, less a
  // frame that is injected now. A fetch, a write or a new read end in the
  // same cycle only adds frames, so the flags can lag by a cycle but never
  // claim a frame that is missing.
  logic       first_ready;
  logic       second_ready;
  logic       ready_after_pop;
  logic       ready_now;
  logic       read_available_next;
  logic       frame_ready_next;
  logic       at_end_next;

  assign first_ready  = fetch_negative
                      | fetch_past
                      | stored_one;
  assign second_ready = fetch_below_last
                      | fetch_past
                      | end_valid[0] & fetch_before_head
                      | (fetch_negative ? stored_one : stored_two);

  assign ready_now       = (occupancy >= 2'd2)
                         | (occupancy == 2'd1) & first_ready
                         | (occupancy == 2'd0) & first_ready & second_ready;
  assign ready_after_pop = (occupancy == 2'd3)
                         | (occupancy == 2'd2) & first_ready
                         | (occupancy == 2'd1) & first_ready & second_ready;

  assign frame_ready_next = ~flush & (pop ? ready_after_pop : ready_now);

  // Preload takes one frame every cycle, so it starts with a full queue and
  // enough frames stored to reach two injections past its end.
  assign read_available_next = ~flush
                             & ~read_start
                             & ~active
                             & (queue_count == 2'(QUEUE_SIZE))
                             & ((stored >= PRELOAD_FRAMES)
                               | end_valid[0] & ({6'b0, stored} >= end_length[0]));

  always_comb begin
    if (flush) begin
      at_end_next = 1'b0;
    end else if (end_valid[0]) begin
      at_end_next = at_end | (pop ? inject_before_head : inject_at_head);
    end else begin
      at_end_next = last_taken & (pop ? inject_before_taken : inject_at_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_available <= 1'b0;
      frame_ready    <= 1'b0;
      at_end         <= 1'b0;
    end else begin
      read_available <= read_available_next;
      frame_ready    <= frame_ready_next;
      at_end         <= at_end_next;
    end
  end

endmodule
