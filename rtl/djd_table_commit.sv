// ============================================================================
// djd_table_commit.sv   Transition table copy into the tiles
// ============================================================================

module djd_table_commit
  import djd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                commit_req,
  input  logic [TABLE_WORDS-1:0][31:0]        table_master,
  input  logic                                array_idle,
  output logic                                commit_active,
  output logic                                commit_ack,
  output logic                                table_loaded,

  output logic [TILES-1:0]                    trn_wr_en,
  output logic [TILES-1:0][TABLE_ADDR_W-1:0]  trn_wr_addr,
  output logic [TILES-1:0][31:0]              trn_wr_data
);

  typedef enum logic [1:0] {
    IDLE,
    CLAIM,
    COPY,
    DONE
  } commit_state_t;

  // An AHB reset clears the master words and drops the request at one hclk
  // edge, and either change may take up to one clk period to arrive. The copy
  // ends only when the request is still seen three edges after the last word
  // was staged, because a request that fell before that staging is then seen
  // low. The last word reaches the tile copies two edges after staging.
  localparam logic [5:0] LAST_STEP = 6'(TABLE_WORDS + 3);

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------

  logic request_seen;

  djd_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_req),
    .q     (request_seen)
  );

  // --------------------------------------------------------------------------
  // Commit sequence
  // --------------------------------------------------------------------------

  commit_state_t state;
  commit_state_t state_next;
  logic [1:0]    claim_wait;
  logic [5:0]    step;
  logic          claim_settled;
  logic          copy_start;
  logic          copy_end;

  // The sequencer may have started a read in the cycle that the claim was
  // raised, so array_idle is trusted only once the claim has been seen.
  assign claim_settled = (claim_wait == 2'd2);
  assign copy_start    = (state == CLAIM) & request_seen & claim_settled & array_idle;
  assign copy_end      = (state == COPY) & request_seen & (step == LAST_STEP);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request_seen) begin
          state_next = CLAIM;
        end
      end
      CLAIM: begin
        if (!request_seen) begin
          state_next = IDLE;
        end else if (copy_start) begin
          state_next = COPY;
        end
      end
      COPY: begin
        if (!request_seen) begin
          state_next = IDLE;
        end else if (copy_end) begin
          state_next = DONE;
        end
      end
      default: begin
        if (!request_seen) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      claim_wait    <= '0;
      step          <= '0;
      commit_active <= 1'b0;
      commit_ack    <= 1'b0;
      table_loaded  <= 1'b0;
    end else begin
      state         <= state_next;
      commit_active <= (state_next == CLAIM) | (state_next == COPY);
      commit_ack    <= (state_next == DONE);

      if (state != CLAIM) begin
        claim_wait <= '0;
      end else if (!claim_settled) begin
        claim_wait <= claim_wait + 2'd1;
      end

      if (state != COPY) begin
        step <= '0;
      end else begin
        step <= step + 6'd1;
      end

      // An interrupted copy leaves a partial table in the tiles.
      if (copy_start) begin
        table_loaded <= 1'b0;
      end else if (copy_end) begin
        table_loaded <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word staging
  // --------------------------------------------------------------------------

  // The register bus lock holds the master still while the request is high,
  // and the end of the copy checks that it was, so the selected word is
  // sampled here without a synchronizer.
  logic                    stage_valid;
  logic [TABLE_ADDR_W-1:0] stage_addr;
  logic [31:0]             stage_data;
  logic                    stage_load;

  assign stage_load = (state == COPY) & request_seen & (step < 6'(TABLE_WORDS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  logic [31:0] selected_word;

  always_comb begin
    selected_word = '0;
    for (int entry = 0; entry < TABLE_WORDS; entry++) begin
      if (step == 6'(entry)) begin
        selected_word = table_master[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_addr <= step[TABLE_ADDR_W-1:0];
      stage_data <= selected_word;
    end
  end

  // --------------------------------------------------------------------------
  // Tile copies
  // --------------------------------------------------------------------------

  // Each tile gets its own register, because every data bit of a tile input
  // fans out to one table word register per entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trn_wr_en <= '0;
    end else begin
      trn_wr_en <= {TILES{stage_valid}};
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      trn_wr_addr[tile] <= stage_addr;
      trn_wr_data[tile] <= stage_data;
    end
  end

endmodule
