// ============================================================================
// djd_ahb_slave.sv      AHB-Lite registers and transition table master
// ============================================================================

module djd_ahb_slave
  import djd_pkg::*;
(
  input  logic                         hclk,
  input  logic                         hresetn,

  input  logic                         ahb_hsel,
  input  logic [11:0]                  ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                   ahb_htrans,
  input  logic                         ahb_hwrite,
  input  logic [2:0]                   ahb_hsize,
  input  logic [2:0]                   ahb_hburst,
  input  logic [3:0]                   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                  ahb_hwdata,
  input  logic                         ahb_hready,
  output logic [31:0]                  ahb_hrdata,
  output logic                         ahb_hreadyout,
  output logic                         ahb_hresp,

  output logic                         commit_req,
  input  logic                         commit_ack,
  input  logic                         table_loaded,
  input  logic                         core_rst_n,
  output logic [TABLE_WORDS-1:0][31:0] table_master
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE    = 32'h444A_4401;
  localparam logic [9:0]  WORD_ID     = 10'h000;
  localparam logic [9:0]  WORD_CTRL   = 10'h001;
  localparam logic [9:0]  WORD_STATUS = 10'h002;
  localparam logic [4:0]  TABLE_PAGE  = 5'b00010;

  // --------------------------------------------------------------------------
  // Core status synchronizers
  // --------------------------------------------------------------------------

  logic ack_seen;
  logic loaded_seen;
  logic core_running;

  // These follow the core domain alone, so an AHB reset must not clear them:
  // a cleared acknowledge would unlock the table while the core still holds it.
  djd_sync u_sync_ack (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (commit_ack),
    .q     (ack_seen)
  );

  djd_sync u_sync_loaded (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (table_loaded),
    .q     (loaded_seen)
  );

  djd_sync u_sync_core_reset (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // --------------------------------------------------------------------------
  // Address phase decode
  // --------------------------------------------------------------------------

  logic       access;
  logic [9:0] word;
  logic       table_hit;
  logic       ctrl_hit;
  logic [3:0] lanes;

  assign access    = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word      = ahb_haddr[11:2];
  assign table_hit = (word[9:5] == TABLE_PAGE) & (word[4:0] < 5'(TABLE_WORDS));
  assign ctrl_hit  = (word == WORD_CTRL);

  always_comb begin
    case (ahb_hsize)
      3'd0:    lanes = 4'b0001 << ahb_haddr[1:0];
      3'd1:    lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
  end

  // --------------------------------------------------------------------------
  // Data phase state
  // --------------------------------------------------------------------------

  logic       data_write;
  logic       data_table;
  logic       data_ctrl;
  logic [4:0] data_index;
  logic [3:0] data_lanes;
  logic       commit_set;
  logic       locked;
  logic       reject;
  logic       check_start;
  logic       check_wait;
  logic       check_refuse;
  logic       error_first;

  // A commit written in the current data phase locks the transfer whose
  // address phase runs beside it. Table writes are refused while a commit is
  // outstanding. A CTRL write in that time takes one wait state, because its
  // data arrive too late in the address phase to choose the response, and is
  // refused only when it asks for another commit.
  assign commit_set   = data_write & data_ctrl & data_lanes[0] & ahb_hwdata[0];
  assign reject       = access & ahb_hwrite & table_hit & locked;
  assign check_start  = access & ahb_hwrite & ctrl_hit & lanes[0] & locked;
  assign check_refuse = check_wait & ahb_hwdata[0];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_write <= 1'b0;
      data_table <= 1'b0;
      data_ctrl  <= 1'b0;
      data_index <= '0;
      data_lanes <= '0;
    end else begin
      data_write <= access & ahb_hwrite & ~reject & ~check_start;
      data_table <= table_hit;
      data_ctrl  <= ctrl_hit;
      data_index <= word[4:0];
      data_lanes <= lanes;
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  // The error takes two cycles: ready low with ERROR, then ready high with ERROR.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      check_wait    <= 1'b0;
      error_first   <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      check_wait    <= check_start;
      error_first   <= reject | check_refuse;
      ahb_hreadyout <= ~(reject | check_start | check_refuse);
      ahb_hresp     <= reject | check_refuse | error_first;
    end
  end

  // --------------------------------------------------------------------------
  // Commit handshake
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    SETTLE,
    IDLE,
    REQUEST,
    RELEASE,
    CLOSE
  } handshake_t;

  // The core may still finish or abandon a copy of a request that an AHB
  // reset dropped, and its acknowledge then takes two synchronizers to settle.
  // Ten cycles cover that with margin while clk is no slower than hclk, so a
  // new request is raised only once no stale acknowledge can be seen.
  localparam logic [3:0] SETTLE_CYCLES = 4'd10;

  // A core reset clears the acknowledge one or two clk edges after the reset
  // status falls, and that status can reach this domain one edge after the
  // acknowledge. The close waits for it.
  localparam logic [1:0] CLOSE_CYCLES = 2'd2;

  handshake_t handshake;
  handshake_t handshake_next;
  logic [3:0] settle_count;
  logic [1:0] close_count;
  logic       deferred;
  logic       deferred_next;
  logic       restart;
  logic       restart_next;
  logic       busy_next;

  always_comb begin
    handshake_next = handshake;
    deferred_next  = 1'b0;
    restart_next   = 1'b0;
    case (handshake)
      SETTLE: begin
        deferred_next = deferred | commit_set;
        if (settle_count == '0 && !ack_seen) begin
          handshake_next = deferred_next ? REQUEST : IDLE;
          deferred_next  = 1'b0;
        end
      end
      IDLE: begin
        if (commit_set) begin
          handshake_next = REQUEST;
        end
      end
      REQUEST: begin
        if (ack_seen && core_running) begin
          handshake_next = RELEASE;
        end
      end
      RELEASE: begin
        restart_next = restart | ~core_running;
        if (!ack_seen) begin
          handshake_next = restart_next ? REQUEST : CLOSE;
          restart_next   = 1'b0;
        end
      end
      CLOSE: begin
        if (!core_running) begin
          handshake_next = REQUEST;
        end else if (close_count == CLOSE_CYCLES - 2'd1) begin
          handshake_next = IDLE;
        end
      end
      default: begin
        handshake_next = IDLE;
      end
    endcase
  end

  // A commit deferred through the settling time holds the lock as well.
  assign locked    = (handshake_next == REQUEST) | (handshake_next == RELEASE) |
                     (handshake_next == CLOSE) | deferred_next;
  assign busy_next = (handshake_next != IDLE);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      handshake    <= SETTLE;
      settle_count <= SETTLE_CYCLES;
      close_count  <= '0;
      deferred     <= 1'b0;
      restart      <= 1'b0;
      commit_req   <= 1'b0;
    end else begin
      handshake    <= handshake_next;
      deferred     <= deferred_next;
      restart      <= restart_next;
      commit_req   <= (handshake_next == REQUEST);

      if (settle_count != '0) begin
        settle_count <= settle_count - 4'd1;
      end

      if (handshake != CLOSE) begin
        close_count <= '0;
      end else begin
        close_count <= close_count + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table master
  // --------------------------------------------------------------------------

  logic [TABLE_WORDS-1:0][31:0] table_next;

  always_comb begin
    table_next = table_master;
    if (data_write && data_table) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (data_lanes[lane]) begin
          table_next[data_index][8*lane +: 8] = ahb_hwdata[8*lane +: 8];
        end
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      table_master <= '0;
    end else begin
      table_master <= table_next;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // Read data is registered in the address phase. It is taken from the
  // register inputs, so a read right behind a write returns the new value.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (word == WORD_ID) begin
      read_value = ID_VALUE;
    end
    if (word == WORD_STATUS) begin
      read_value[0] = busy_next;
      read_value[1] = loaded_seen;
      read_value[2] = ~core_running;
    end
    for (int entry = 0; entry < TABLE_WORDS; entry++) begin
      if (table_hit && word[4:0] == 5'(entry)) begin
        read_value = table_next[entry];
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= '0;
    end else if (access && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
